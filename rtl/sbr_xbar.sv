// Sample crossbar

module sbr_xbar (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [3:0]        smp_valid,
  output logic [3:0]        smp_ready,
  input  logic [3:0][191:0] smp_data,
  input  logic [3:0][5:0]   smp_index,
  input  logic [3:0]        link_released,
  input  logic [23:0][8:0]  route,
  output logic              rs_in_valid,
  output logic [1:0]        rs_in_channel,
  output logic [5:0]        rs_in_index,
  output logic [31:0]       rs_in_data,
  input  logic              rs_out_valid,
  output logic              rs_out_ready,
  input  logic [1:0]        rs_out_port,
  input  logic [2:0]        rs_out_carrier,
  input  logic [5:0]        rs_out_index,
  input  logic [31:0]       rs_out_data,
  output logic [3:0]        rs_restart,
  output logic [7:0]        mem_wr_enable,
  output logic [7:0][6:0]   mem_wr_address,
  output logic [7:0][63:0]  mem_wr_data,
  output logic [7:0][63:0]  mem_wr_mask
);

  localparam int RESAMPLER = 8;

  // Memory one-hot of a (port, carrier) slot, memory A for carriers 0 to 2
  function automatic logic [7:0] memory_of(input logic [1:0] port, input logic [2:0] carrier);
    logic [7:0] onehot;
    onehot = '0;
    onehot[{port, carrier >= 3'd3}] = 1'b1;
    return onehot;
  endfunction

  // Carrier ring within its memory
  function automatic logic [1:0] ring_of(input logic [2:0] carrier);
    logic [1:0] ring;
    case (carrier)
      3'd1, 3'd4: ring = 2'd1;
      3'd2, 3'd5: ring = 2'd2;
      default: ring = 2'd0;
    endcase
    return ring;
  endfunction

  // Round robin over four requesters, starting after the last grant
  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [1:0] last);
    logic [3:0] grant;
    logic [1:0] candidate;
    grant = '0;
    for (int k = 4; k >= 1; k--) begin
      candidate = last + 2'(k);
      if (request[candidate]) begin
        grant = '0;
        grant[candidate] = 1'b1;
      end
    end
    return grant;
  endfunction

  // One-hot to index
  function automatic logic [1:0] index_of(input logic [3:0] onehot);
    return {onehot[3] | onehot[2], onehot[3] | onehot[1]};
  endfunction

  // Decode the route table
  // The table changes only by configuration packets, so one cycle of lag is harmless.
  logic [23:0]      route_active;
  logic [23:0][8:0] route_target;
  logic [23:0][1:0] route_ring;
  logic [23:0][1:0] route_channel;
  logic [15:0]      channel_link;
  logic [23:0]      active_next;
  logic [23:0][8:0] target_next;
  logic [23:0][1:0] ring_next;
  logic [23:0][1:0] channel_next;
  logic [15:0]      channel_link_next;

  always_comb begin
    logic [8:0] entry;
    channel_link_next = '0;
    for (int e = 0; e < 24; e++) begin
      entry = route[e];
      active_next[e] = entry[0];
      target_next[e] = entry[1] ? 9'h100 : {1'b0, memory_of(entry[5:4], entry[8:6])};
      ring_next[e] = ring_of(entry[8:6]);
      channel_next[e] = entry[3:2];
      if (entry[0] && entry[1])
        channel_link_next[4 * entry[3:2] + e / 6] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    route_active <= active_next;
    route_target <= target_next;
    route_ring <= ring_next;
    route_channel <= channel_next;
    channel_link <= channel_link_next;
  end

  // Ring and channel as the picks saw them
  // A pick reads the table two cycles before its data are selected. The select takes the ring and channel
  // from two cycles back too, so a route moved in one write sends each sample whole to its old or its new
  // slot, never to the old memory at the new carrier's ring.
  logic [23:0][1:0] picked_ring;
  logic [23:0][1:0] picked_channel;
  logic [23:0][1:0] select_ring;
  logic [23:0][1:0] select_channel;

  always_ff @(posedge clk) begin
    picked_ring <= route_ring;
    picked_channel <= route_channel;
    select_ring <= picked_ring;
    select_channel <= picked_channel;
  end

  // Requests from registered picks
  // Each link keeps, per memory and for the resampler input, the lowest pending stream of its frame that
  // goes there, so a write waits only for the other carriers of its own memory. The picks are registered
  // with their successors worked out beside them, so the arbiters start at flops.
  localparam int TARGETS = 9;

  logic [TARGETS-1:0]           link_request [4];
  logic [TARGETS-1:0]           link_last [4];
  logic [TARGETS-1:0][5:0]      link_pick [4];
  logic [TARGETS-1:0]           link_granted [4];
  logic [191:0]                 link_data [4];
  logic [5:0]                   link_index [4];

  for (genvar l = 0; l < 4; l++) begin : g_link
    logic         frame_valid;
    logic [5:0]   pending;
    logic [191:0] frame_data;
    logic [5:0]   frame_index;
    logic         ready_q;
    logic         transfer;
    logic         frame_clock;
    logic [5:0]   stream_active;
    logic [5:0]   candidates;
    logic [5:0]   retired;
    logic         frame_done;
    logic [5:0]   streams;
    logic [TARGETS-1:0][5:0] pick_q;
    logic [TARGETS-1:0]      request_q;
    logic [TARGETS-1:0][5:0] pick_held;
    logic [TARGETS-1:0][5:0] pick_after;
    logic [TARGETS-1:0]      request_held;

    assign transfer = smp_valid[l] & ready_q;
    assign smp_ready[l] = ready_q;

    // Capture the frame
    sbr_clock_gate u_frame_gate (
      .clk     (clk),
      .enable  (transfer),
      .scan_en (scan_en),
      .gclk    (frame_clock)
    );

    always_ff @(posedge frame_clock) begin
      frame_data <= smp_data[l];
      frame_index <= smp_index[l];
    end

    // Work out each target's next pick, for a held request and for a granted one
    // An idle link keeps the first picks of a new frame ready, from every enabled stream, so only the
    // requests wait for the transfer.
    assign stream_active = route_active[6*l +: 6];
    assign candidates = frame_valid ? pending & stream_active : 6'd0;
    assign streams = frame_valid ? candidates : stream_active;

    always_comb begin
      logic [8:0] target;
      logic [5:0] wanted;
      logic [5:0] held;
      logic [5:0] after;
      for (int t = 0; t < TARGETS; t++) begin
        for (int s = 0; s < 6; s++) begin
          target = route_target[6*l + s];
          wanted[s] = candidates[s] & target[t];
          held[s] = streams[s] & target[t];
        end
        after = wanted & ~pick_q[t];
        pick_held[t] = held & (~held + 6'd1);
        pick_after[t] = after & (~after + 6'd1);
        request_held[t] = (frame_valid | transfer) & (held != 6'd0);
        link_last[l][t] = after == 6'd0;
      end
    end

    assign link_pick[l] = pick_q;
    assign link_request[l] = request_q;
    assign link_data[l] = frame_data;
    assign link_index[l] = frame_index;

    // Retire the streams granted in this cycle
    // The frame is done when every target that requests takes its last stream now. Its data are selected
    // one cycle after the grant, and the next frame loads one edge after ready_q, so the frame register
    // still holds them.
    always_comb begin
      logic done;
      retired = '0;
      done = 1'b1;
      for (int t = 0; t < TARGETS; t++) begin
        if (link_granted[l][t])
          retired = retired | pick_q[t];
        done = done & (~request_q[t] | (link_granted[l][t] & link_last[l][t]));
      end
      frame_done = ~frame_valid | done;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        frame_valid <= 1'b0;
        pending <= '0;
        ready_q <= 1'b0;
        pick_q <= '0;
        request_q <= '0;
      end else begin
        frame_valid <= transfer | ~frame_done;
        pending <= transfer ? 6'h3f : candidates & ~retired;
        ready_q <= ~transfer & frame_done;
        for (int t = 0; t < TARGETS; t++) begin
          if (link_granted[l][t] & frame_valid) begin
            pick_q[t] <= pick_after[t];
            request_q[t] <= ~link_last[l][t];
          end else begin
            pick_q[t] <= pick_held[t];
            request_q[t] <= request_held[t];
          end
        end
      end
    end
  end

  // Register the resampler output
  // It has priority at every memory, so it never waits. The arbiters reserve its memory one cycle ahead,
  // from the resampler's output queue, because link writes are selected one cycle after their grant.
  logic        rs_valid_q;
  logic [7:0]  rs_target_q;
  logic [6:0]  rs_address_q;
  logic        rs_upper_q;
  logic [31:0] rs_data_q;
  logic [7:0]  rs_target_next;

  assign rs_out_ready = 1'b1;
  assign rs_target_next = rs_out_valid ? memory_of(rs_out_port, rs_out_carrier) : 8'd0;

  always_ff @(posedge clk) begin
    if (rst)
      rs_valid_q <= 1'b0;
    else
      rs_valid_q <= rs_out_valid;
    rs_target_q <= memory_of(rs_out_port, rs_out_carrier);
    rs_address_q <= {ring_of(rs_out_carrier), rs_out_index[5:1]};
    rs_upper_q <= rs_out_index[0];
    rs_data_q <= rs_out_data;
  end

  // Memory write arbiters
  logic [1:0]  memory_last [8];
  logic [3:0]  memory_request [8];
  logic [3:0]  memory_grant [8];
  logic [3:0]  grant_link_q [8];
  logic [5:0]  grant_stream_q [8];
  logic [7:0]  memory_resampler;
  logic [6:0]  memory_address [8];
  logic [7:0]  memory_upper;
  logic [31:0] memory_data [8];
  logic [7:0]  write_upper_q;
  logic [7:0]  write_lower_q;
  logic [31:0] write_data_q [8];

  always_comb begin
    logic [3:0] request;
    for (int m = 0; m < 8; m++) begin
      for (int l = 0; l < 4; l++)
        request[l] = link_request[l][m];
      memory_request[m] = request;
      memory_grant[m] = rs_target_next[m] ? 4'b0000 : round_robin(request, memory_last[m]);
    end
  end

  // Register each grant with its stream
  always_ff @(posedge clk) begin
    logic [5:0] stream;
    for (int m = 0; m < 8; m++) begin
      stream = '0;
      for (int l = 0; l < 4; l++)
        if (memory_grant[m][l])
          stream = stream | link_pick[l][m];
      if (rst) begin
        grant_link_q[m] <= '0;
        memory_last[m] <= 2'd3;
      end else begin
        grant_link_q[m] <= memory_grant[m];
        if (memory_grant[m] != 4'd0)
          memory_last[m] <= index_of(memory_grant[m]);
      end
      grant_stream_q[m] <= stream;
    end
  end

  // Select the granted stream from its frame register
  always_comb begin
    logic select;
    for (int m = 0; m < 8; m++) begin
      memory_resampler[m] = rs_valid_q & rs_target_q[m];
      memory_address[m] = memory_resampler[m] ? rs_address_q : 7'd0;
      memory_upper[m] = memory_resampler[m] & rs_upper_q;
      memory_data[m] = memory_resampler[m] ? rs_data_q : 32'd0;
      for (int l = 0; l < 4; l++) begin
        if (grant_link_q[m][l]) begin
          memory_address[m][4:0] = memory_address[m][4:0] | link_index[l][5:1];
          memory_upper[m] = memory_upper[m] | link_index[l][0];
        end
        for (int s = 0; s < 6; s++) begin
          select = grant_link_q[m][l] & grant_stream_q[m][s];
          if (select) begin
            memory_address[m][6:5] = memory_address[m][6:5] | select_ring[6*l + s];
            memory_data[m] = memory_data[m] | link_data[l][32*s +: 32];
          end
        end
      end
    end
  end

  // Rising-edge write registers, one beside each falling-edge launch register
  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      if (rst)
        mem_wr_enable[m] <= 1'b0;
      else
        mem_wr_enable[m] <= memory_resampler[m] | (grant_link_q[m] != 4'd0);
      mem_wr_address[m] <= memory_address[m];
      write_upper_q[m] <= memory_upper[m];
      write_lower_q[m] <= ~memory_upper[m];
      write_data_q[m] <= memory_data[m];
    end
  end

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      mem_wr_data[m] = {write_data_q[m], write_data_q[m]};
      mem_wr_mask[m] = {{32{write_upper_q[m]}}, {32{write_lower_q[m]}}};
    end
  end

  // Resampler input arbiter
  logic [3:0]  resampler_request;
  logic [3:0]  resampler_grant;
  logic [1:0]  resampler_last;
  logic [3:0]  resampler_link_q;
  logic [5:0]  resampler_stream_q;
  logic [1:0]  resampler_channel;
  logic [5:0]  resampler_index;
  logic [31:0] resampler_data;

  always_comb begin
    for (int l = 0; l < 4; l++)
      resampler_request[l] = link_request[l][RESAMPLER];
    resampler_grant = round_robin(resampler_request, resampler_last);
  end

  always_ff @(posedge clk) begin
    logic [5:0] stream;
    stream = '0;
    for (int l = 0; l < 4; l++)
      if (resampler_grant[l])
        stream = stream | link_pick[l][RESAMPLER];
    if (rst) begin
      resampler_link_q <= '0;
      resampler_last <= 2'd3;
    end else begin
      resampler_link_q <= resampler_grant;
      if (resampler_request != 4'd0)
        resampler_last <= index_of(resampler_grant);
    end
    resampler_stream_q <= stream;
  end

  always_comb begin
    logic select;
    resampler_channel = '0;
    resampler_index = '0;
    resampler_data = '0;
    for (int l = 0; l < 4; l++) begin
      if (resampler_link_q[l])
        resampler_index = resampler_index | link_index[l];
      for (int s = 0; s < 6; s++) begin
        select = resampler_link_q[l] & resampler_stream_q[s];
        if (select) begin
          resampler_channel = resampler_channel | select_channel[6*l + s];
          resampler_data = resampler_data | link_data[l][32*s +: 32];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      rs_in_valid <= 1'b0;
    else
      rs_in_valid <= resampler_link_q != 4'd0;
    rs_in_channel <= resampler_channel;
    rs_in_index <= resampler_index;
    rs_in_data <= resampler_data;
  end

  // Grants back to the links
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      for (int m = 0; m < 8; m++)
        link_granted[l][m] = memory_grant[m][l];
      link_granted[l][RESAMPLER] = resampler_grant[l];
    end
  end

  // Restart a resampler channel when the link feeding it releases again
  logic [3:0] released_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      released_q <= '0;
      rs_restart <= '0;
    end else begin
      released_q <= link_released;
      for (int ch = 0; ch < 4; ch++)
        rs_restart[ch] <= (link_released & ~released_q & channel_link[4*ch +: 4]) != 4'd0;
    end
  end

endmodule
