// JESD204C lane transmitters and SYSREF

  // Transmitter state
  longint link_cycle [LINKS] = '{default: 0};
  logic [57:0] tx_scrambler [LANES];
  logic [11:0] tx_crc_running [LANES];
  logic [11:0] tx_crc_sent [LANES];
  logic [65:0] tx_history [LANES][64];
  int lane_delay [LANES] = '{default: 0};
  int tx_crc_faults [LANES] = '{default: 0};
  int tx_lost_blocks [LANES] = '{default: 0};
  int tx_bad_headers [LANES] = '{default: 0};
  longint tx_fault_cycle [LANES] = '{default: 0};
  int tx_pilot_drops [LANES] = '{default: 0};
  int sysref_phase [LINKS] = '{default: SYSREF_PHASE};
  bit sysref_enable [LINKS] = '{default: 1'b1};
  logic [STREAMS-1:0] stream_smooth [LINKS] = '{default: '0};
  int smooth_table_i [SMOOTH_PERIOD];
  int smooth_table_q [SMOOTH_PERIOD];

  // Transmitter self-check against the reference model's lane blocks of link 0
  logic [131:0] case_lanes [288];
  bit case_lanes_active = 1'b0;
  int case_lanes_checked = 0;

  initial begin : tx_start
    for (int lane = 0; lane < LANES; lane++) begin
      tx_scrambler[lane] = '1;
      tx_crc_running[lane] = '0;
      tx_crc_sent[lane] = '0;
      for (int i = 0; i < 64; i++) tx_history[lane][i] = {2'b01, 64'h0};
      lane_data[lane] = {2'b01, 64'h0};
    end
    for (int l = 0; l < LINKS; l++) sysref[l] = 1'b0;
    for (int g = 0; g < SMOOTH_PERIOD; g++) begin
      smooth_table_i[g] = $rtoi($floor(SMOOTH_AMPLITUDE * $sin(2.0 * PI * g / SMOOTH_PERIOD) + 0.5));
      smooth_table_q[g] = $rtoi($floor(SMOOTH_AMPLITUDE * $cos(2.0 * PI * g / SMOOTH_PERIOD) + 0.5));
    end
    $readmemh("tests/cases/lanes_link0.hex", case_lanes);
  end

  // Sample patterns
  // Every stream carries the reference model's pattern of link, stream and absolute frame number
  // F = 64 * multiblock + frame index, counted from the first block sent. A smooth stream carries a tone at one
  // turn per SMOOTH_PERIOD frames instead, where a check needs the resampler to interpolate a smooth signal.
  function automatic logic [31:0] model_sample(int link, int stream, longint frame);
    logic [15:0] i = 16'(frame * 40503 + link * 9973 + stream * 4099);
    return {i, ~i};
  endfunction

  function automatic logic [31:0] smooth_sample(longint frame);
    int phase = int'(frame % SMOOTH_PERIOD);
    return {16'(smooth_table_i[phase]), 16'(smooth_table_q[phase])};
  endfunction

  // Full-scale samples
  // From the fourth extended multiblock on, which the model's lane blocks do not reach, every pattern stream
  // carries the largest values and their neighbours at a few frame indices, both even and odd, so that the
  // rounding to 15 bits saturates on every carrier and in both halves of a memory word.
  function automatic logic [15:0] full_scale_value(int index);
    case (index)
      10, 11: return 16'h7FFF;
      26, 27: return 16'h7EFF;
      42, 43: return 16'h8000;
      58, 59: return 16'h80FF;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic logic [31:0] stream_sample(int link, int stream, longint frame);
    logic [15:0] peak = full_scale_value(int'(frame % EMB_FRAMES));
    if (frame < 0) return '0;
    if (stream_smooth[link][stream]) return smooth_sample(frame);
    if (frame >= 3 * EMB_FRAMES && peak != 0) return {peak, ~peak};
    return model_sample(link, stream, frame);
  endfunction

  // Map samples to lane octets
  // Lane octet n = 8 * block + o belongs to frame n / 12. Converter c of the lane sits at frame octets 2c and
  // 2c + 1, and stream 3 * lane + c / 2 takes converter pairs (I even, Q odd).
  function automatic logic [63:0] lane_payload(int link, int lane, longint emb, int block);
    logic [63:0] payload;
    for (int o = 0; o < 8; o++) begin
      int octet = 8 * block + o;
      int frame = octet / 12;
      int position = octet % 12;
      int converter = position / 2;
      logic [31:0] sample = stream_sample(link, 3 * lane + converter / 2, EMB_FRAMES * emb + frame);
      logic [15:0] value = (converter % 2 == 0) ? sample[31:16] : sample[15:0];
      payload[63 - 8 * o -: 8] = (position % 2 == 0) ? value[15:8] : value[7:0];
    end
    return payload;
  endfunction

  // Scramble and descramble with 1 + x^39 + x^58, bit 63 first
  function automatic logic [63:0] scramble(logic [63:0] data, inout logic [57:0] state);
    logic [63:0] result;
    for (int i = 63; i >= 0; i--) begin
      result[i] = data[i] ^ state[38] ^ state[57];
      state = {state[56:0], result[i]};
    end
    return result;
  endfunction

  function automatic logic [63:0] descramble(logic [63:0] data, inout logic [57:0] state);
    logic [63:0] result;
    for (int i = 63; i >= 0; i--) begin
      result[i] = data[i] ^ state[38] ^ state[57];
      state = {state[56:0], data[i]};
    end
    return result;
  endfunction

  // JESD204C's CRC-12, x^12 + x^9 + x^8 + x^3 + x^2 + x + 1, bit 63 first
  function automatic logic [11:0] crc12(logic [11:0] crc, logic [63:0] data);
    for (int i = 63; i >= 0; i--) begin
      logic feedback = crc[11] ^ data[i];
      crc = {crc[10:0], 1'b0};
      if (feedback) crc ^= 12'h30F;
    end
    return crc;
  endfunction

  // Sync word bit of multiblock position 0 to 31 (command field sent as 0)
  function automatic logic sync_bit(int position, logic [11:0] crc, logic end_of_emb);
    case (position)
      0: return crc[11];
      1: return crc[10];
      2: return crc[9];
      4: return crc[8];
      5: return crc[7];
      6: return crc[6];
      8: return crc[5];
      9: return crc[4];
      10: return crc[3];
      12: return crc[2];
      13: return crc[1];
      14: return crc[0];
      3, 7, 11, 15, 19, 21, 23, 31: return 1'b1;
      22: return end_of_emb;
      default: return 1'b0;
    endcase
  endfunction

  // Build one block of a lane
  // The CRC of multiblock m is sent in the sync word of multiblock m + 1. A pending CRC fault flips its
  // lowest bit, so the data stays intact and only the check fails.
  function automatic logic [65:0] lane_block(int lane, longint cycle);
    int link = lane / 2;
    longint emb = cycle / EMB_CYCLES;
    int block = int'(cycle % EMB_CYCLES);
    int position = block % 32;
    logic [63:0] payload = lane_payload(link, lane % 2, emb, block);
    logic header_bit;
    logic [57:0] state;

    if (position == 0) begin
      tx_crc_sent[lane] = tx_crc_running[lane];
      tx_crc_running[lane] = '0;
      if (tx_crc_faults[lane] > 0) begin
        tx_crc_sent[lane] ^= 12'h001;
        tx_crc_faults[lane]--;
      end
    end

    // Pass the scrambler state through a local variable. Verilator 5.046 loses the update of an array element
    // given directly as an inout argument here. The CRC runs over the scrambled payload, as in JESD204C.
    header_bit = sync_bit(position, tx_crc_sent[lane], block / 32 == 2);
    state = tx_scrambler[lane];
    payload = scramble(payload, state);
    tx_scrambler[lane] = state;
    tx_crc_running[lane] = crc12(tx_crc_running[lane], payload);
    return {header_bit ? 2'b10 : 2'b01, payload};
  endfunction

  // Drive both lanes and SYSREF of a link for one cycle
  // A pending pilot drop sends the next pilot bit as 0, which is still a valid header. Each lane then passes
  // through its own delay line, which sets the lane skew. From cycle tx_fault_cycle on, a lost block carries an
  // invalid header and no data. A bad header is invalid too, but keeps the sync bit in bit 65 and the payload,
  // so only the header check sees it.
  task automatic send_link_cycle(int l);
    longint cycle = link_cycle[l];
    for (int i = 0; i < 2; i++) begin
      int lane = 2 * l + i;
      logic [65:0] block = lane_block(lane, cycle);
      if (cycle % 32 == 31 && tx_pilot_drops[lane] > 0) begin
        block[65:64] = 2'b01;
        tx_pilot_drops[lane]--;
      end
      tx_history[lane][cycle % 64] = block;
      block = tx_history[lane][(cycle + 64 - lane_delay[lane]) % 64];
      if (cycle >= tx_fault_cycle[lane] && tx_lost_blocks[lane] > 0) begin
        block = {2'b00, 64'h0};
        tx_lost_blocks[lane]--;
      end else if (cycle >= tx_fault_cycle[lane] && tx_bad_headers[lane] > 0) begin
        block[64] = block[65];
        tx_bad_headers[lane]--;
      end
      lane_data[lane] <= block;
      if (l == 0 && case_lanes_active && cycle < 288) begin
        if (block != case_lanes[cycle][66 * i +: 66])
          fail($sformatf("lane %0d block %0d is %017h, the model's is %017h", i, cycle, block,
                         case_lanes[cycle][66 * i +: 66]));
        case_lanes_checked++;
      end
    end
    sysref[l] <= sysref_enable[l] && (cycle % EMB_CYCLES == sysref_phase[l]);
    link_cycle[l] = cycle + 1;
  endtask

  for (genvar l = 0; l < LINKS; l++) begin : g_link_tx
    always @(posedge jlink_clk[l]) send_link_cycle(l);
  end

  // Source multiblock now being sent by a link
  function automatic longint link_emb(int link);
    return link_cycle[link] / EMB_CYCLES;
  endfunction

  // Wait for a number of link cycles
  task automatic wait_link_cycles(int link, int cycles);
    repeat (cycles) @(posedge jlink_clk[link]);
  endtask

  // Wait until a link has sent a cycle
  task automatic wait_link_cycle(int link, longint cycle);
    while (link_cycle[link] <= cycle) @(posedge jlink_clk[link]);
  endtask

  // First cycle at a multiblock position that a link sends at least `lead` cycles from now
  function automatic longint next_position(int link, int position, int lead);
    longint cycle = link_cycle[link] + lead;
    return cycle + (position - cycle % 32 + 32) % 32;
  endfunction
