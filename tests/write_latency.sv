// Crossbar and resampler write latency

module write_latency (
  input logic              core_clk,
  input logic              cpri_clk,
  input logic              cnt_toggle,
  input logic [12:0]       cnt_value,
  input logic [3:0]        smp_valid,
  input logic [3:0]        smp_ready,
  input logic [3:0][5:0]   smp_index,
  input logic [23:0][8:0]  route,
  input logic [3:0]        rs_enable,
  input logic [3:0][1:0]   rs_port,
  input logic [3:0][2:0]   rs_carrier,
  input logic              rs_out_valid,
  input logic [1:0]        rs_out_port,
  input logic [2:0]        rs_out_carrier,
  input logic [5:0]        rs_out_index,
  input logic [7:0]        mem_wr_enable,
  input logic [7:0][6:0]   mem_wr_address,
  input logic [7:0][63:0]  mem_wr_mask,
  input logic              look_valid,
  input logic              look_trim,
  input logic [1:0]        look_channel,
  input logic [5:0]        look_index,
  input logic [5:0]        look_fill,
  input logic [3:0][5:0]   ring_delay,
  input logic              ring_valid,
  input logic [1:0]        ring_channel,
  input logic [5:0]        ring_index
);

  // Histogram bins, for core cycles and for fill levels
  localparam int BINS = 64;

  // Core edges are numbered from the start of the run
  longint edge_number = 0;

  // Direct path: the edge that presented each frame at smp_valid, by link and frame index
  longint presented [4];
  longint offered [4][64];
  bit     valid_before [4];
  bit     taken_before [4];
  int     direct_count [4][2][BINS];
  int     direct_unmatched = 0;

  // Resampled path: edge 1 and the CPRI edge time of each count, by count mod 64, and the outputs of the last
  // two edges, since a resampled output writes the macro two edges after it is seen at out_valid
  real    cpri_edge_time = 0.0;
  bit     toggle_seen = 1'b0;
  longint first_edge [64];
  real    change_time [64];
  bit     output_history [2];
  int     channel_history [2];
  int     memory_history [2];
  longint index_history [2];
  int     offer_count [4][BINS];
  int     write_count [4][BINS];
  real    write_min_ns [4];
  real    write_max_ns [4];

  // Fill of every fixed-delay lookup, by channel
  int     fill_count [4][BINS];

  // Resampler rings: the index and time of the last write of each entry, the edge of each channel's last write,
  // and how many writes in a row followed their predecessor's index
  int     entry_index [4][16];
  real    entry_time [4][16];
  int     last_index [4];
  int     run_length [4];
  longint last_write_edge [4];

  // Counts in a row that followed their predecessor without a pause, which date every release that a judged
  // lookup needs
  int     last_count = -1;
  int     count_run = 0;
  longint last_count_edge = 0;

  // A stream or the count has paused when its ring took no write, or the count no step, within the last frame
  // period and a half
  localparam int PAUSE_EDGES = 13;

  // Fixed-delay tap reads, judged while the stream runs, once the ring holds 16 consecutive samples of it and the
  // count has run 64 samples without a jump: a read still waiting for its newest tap, a read whose oldest tap is
  // not yet overwritten, and the smallest margins of both sides in ns, from the writes and from the releases of
  // the frames written
  real    newest_read_time [4][16];
  int     newest_index [4][16];
  real    oldest_read_time [4][16];
  int     oldest_index [4][16];
  int     taps_judged [4];
  int     taps_wrong [4];
  real    write_margin [4];
  real    write_release [4];
  real    overwrite_margin [4];
  real    overwrite_release [4];
  real    ring_latency_min [4];
  real    ring_latency_max [4];

  // Window of simulated time, shared with the slot probe
  real    from_ns = 0.0;
  real    to_ns = 1.0e12;

  // Fixed delay under test (the bench's rs_delay). Lookups at any other programmed delay, such as the bench's
  // out-of-range phase that checks the fault count, are not judged.
  int     judged_delay = 11;

  initial begin
    void'($value$plusargs("rs_delay=%d", judged_delay));
    void'($value$plusargs("margin_from_ns=%f", from_ns));
    void'($value$plusargs("margin_to_ns=%f", to_ns));
    for (int l = 0; l < 4; l++) begin
      presented[l] = -1;
      valid_before[l] = 1'b0;
      taken_before[l] = 1'b0;
      for (int f = 0; f < 64; f++) offered[l][f] = -1;
      for (int n = 0; n < BINS; n++) begin
        direct_count[l][0][n] = 0;
        direct_count[l][1][n] = 0;
      end
    end
    for (int c = 0; c < 4; c++) begin
      write_min_ns[c] = 1.0e9;
      write_max_ns[c] = -1.0;
      for (int n = 0; n < BINS; n++) begin
        offer_count[c][n] = 0;
        write_count[c][n] = 0;
        fill_count[c][n] = 0;
      end
    end
    for (int c = 0; c < 4; c++) begin
      last_index[c] = -1;
      run_length[c] = 0;
      last_write_edge[c] = -1000;
      taps_judged[c] = 0;
      taps_wrong[c] = 0;
      write_margin[c] = 1.0e9;
      write_release[c] = 1.0e9;
      overwrite_margin[c] = 1.0e9;
      overwrite_release[c] = 1.0e9;
      ring_latency_min[c] = 1.0e9;
      ring_latency_max[c] = -1.0e9;
      for (int e = 0; e < 16; e++) begin
        entry_index[c][e] = -1;
        newest_index[c][e] = -1;
        oldest_index[c][e] = -1;
      end
    end
    for (int i = 0; i < 64; i++) first_edge[i] = -1;
    for (int h = 0; h < 2; h++) output_history[h] = 1'b0;
  end

  // Keep the time of the last CPRI edge, which launched any toggle that edge 1 sees, since edge 1 comes
  // less than a CPRI period after it
  always @(posedge cpri_clk) cpri_edge_time = $realtime;

  // Every value read here is the one held in the cycle that ends at this edge
  // Variables are declared apart from their values, because a declaration with a value in a module's always
  // block is static and takes that value only once.
  always @(posedge core_clk) begin
    int     channel;
    int     memory;
    int     carrier;
    int     source;
    int     index;
    int     position;
    int     entry;
    longint cycles;
    real    since;
    edge_number++;

    // Count the steps of the count since it last jumped or paused, and then drop the reads that wait for an
    // overwrite, since the release they need is lost
    if (cnt_toggle != toggle_seen && int'(cnt_value[5:0]) == ((last_count + 1) & 63)) begin
      count_run++;
    end else if (cnt_toggle != toggle_seen || edge_number - last_count_edge > PAUSE_EDGES) begin
      count_run = 0;
      for (int c = 0; c < 4; c++)
        for (int e = 0; e < 16; e++) oldest_index[c][e] = -1;
    end

    // Note the edge that first samples a new toggle as edge 1 of its count
    if (cnt_toggle != toggle_seen) begin
      toggle_seen = cnt_toggle;
      last_count = int'(cnt_value[5:0]);
      last_count_edge = edge_number;
      first_edge[cnt_value[5:0]] = edge_number;
      change_time[cnt_value[5:0]] = cpri_edge_time;
    end

    // Note the edge at which each link presents a frame, and which frame the crossbar takes
    for (int l = 0; l < 4; l++) begin
      if (smp_valid[l] && (!valid_before[l] || taken_before[l]))
        presented[l] = edge_number - 1;
      if (smp_valid[l] && smp_ready[l])
        offered[l][smp_index[l]] = presented[l];
      valid_before[l] = smp_valid[l];
      taken_before[l] = smp_valid[l] && smp_ready[l];
    end

    // Count the fill of each fixed-delay lookup
    if (look_valid && !look_trim && int'(ring_delay[look_channel]) == judged_delay && $realtime >= from_ns &&
        $realtime < to_ns)
      fill_count[look_channel][look_fill]++;

    // Judge the four taps that a fixed-delay lookup reads at this edge, before a ring write at the same edge
    // The lookup takes x[k-1] to x[k+2] with k = n - rs_delay. The newest must be written, and the oldest must not
    // yet be overwritten by x[k+15].
    if (look_valid && !look_trim && int'(ring_delay[look_channel]) == judged_delay && run_length[look_channel] >= 16 &&
        count_run >= 64 &&
        edge_number - last_write_edge[look_channel] <= PAUSE_EDGES && $realtime >= from_ns && $realtime < to_ns) begin
      channel = look_channel;
      position = int'(look_index) - int'(ring_delay[channel]);

      // Check the index held by each tap
      taps_judged[channel]++;
      for (int tap = -1; tap <= 2; tap++)
        if (entry_index[channel][(position + tap) & 15] != ((position + tap) & 63)) begin
          taps_wrong[channel]++;
          break;
        end

      // Time the newest tap's write and release, or wait for its write
      entry = (position + 2) & 15;
      if (entry_index[channel][entry] == ((position + 2) & 63)) begin
        if ($realtime - entry_time[channel][entry] < write_margin[channel])
          write_margin[channel] = $realtime - entry_time[channel][entry];
      end else begin
        newest_read_time[channel][entry] = $realtime;
        newest_index[channel][entry] = (position + 2) & 63;
      end
      since = $realtime - change_time[(position + 2) & 63];
      if (since < write_release[channel]) write_release[channel] = since;

      // Hold the oldest tap's read until its overwrite, or time an overwrite already made
      entry = (position - 1) & 15;
      if (entry_index[channel][entry] == ((position - 1) & 63)) begin
        oldest_read_time[channel][entry] = $realtime;
        oldest_index[channel][entry] = (position + 15) & 63;
      end else if (entry_index[channel][entry] == ((position + 15) & 63)) begin
        if (entry_time[channel][entry] - $realtime < overwrite_margin[channel])
          overwrite_margin[channel] = entry_time[channel][entry] - $realtime;
        if (change_time[(position + 15) & 63] - $realtime < overwrite_release[channel])
          overwrite_release[channel] = change_time[(position + 15) & 63] - $realtime;
      end
    end

    // Note each ring write at this edge, and close the reads that waited for it
    if (ring_valid) begin
      channel = ring_channel;
      index = int'(ring_index);
      entry = index & 15;

      // Count consecutive writes, and forget the waiting reads of a ring that starts again
      if (last_index[channel] >= 0 && index == ((last_index[channel] + 1) & 63)) begin
        run_length[channel]++;
      end else begin
        run_length[channel] = 0;
        for (int e = 0; e < 16; e++) begin
          newest_index[channel][e] = -1;
          oldest_index[channel][e] = -1;
        end
      end
      last_index[channel] = index;
      last_write_edge[channel] = edge_number;

      // Close a read that took its newest tap too early, and one whose oldest tap this write overwrites
      if (newest_index[channel][entry] == index) begin
        if (newest_read_time[channel][entry] - $realtime < write_margin[channel])
          write_margin[channel] = newest_read_time[channel][entry] - $realtime;
        newest_index[channel][entry] = -1;
      end
      if (oldest_index[channel][entry] == index) begin
        if ($realtime - oldest_read_time[channel][entry] < overwrite_margin[channel])
          overwrite_margin[channel] = $realtime - oldest_read_time[channel][entry];
        if (change_time[index] - oldest_read_time[channel][entry] < overwrite_release[channel])
          overwrite_release[channel] = change_time[index] - oldest_read_time[channel][entry];
        oldest_index[channel][entry] = -1;
      end

      // Note the write's latency after its frame's release
      if (run_length[channel] >= 16 && count_run >= 64 && $realtime >= from_ns && $realtime < to_ns) begin
        since = $realtime - change_time[index];
        if (since < ring_latency_min[channel]) ring_latency_min[channel] = since;
        if (since > ring_latency_max[channel]) ring_latency_max[channel] = since;
      end
      entry_index[channel][entry] = index;
      entry_time[channel][entry] = $realtime;
    end

    // Count macro writes, which the gated write clock makes at this edge
    for (int m = 0; m < 8; m++) begin
      if (!mem_wr_enable[m] || $realtime < from_ns || $realtime >= to_ns) continue;
      index = 2 * int'(mem_wr_address[m][4:0]) + int'(mem_wr_mask[m][32]);
      if (output_history[1] && memory_history[1] == m) begin
        channel = channel_history[1];
        cycles = edge_number - first_edge[index_history[1]] + 1;
        if (channel >= 0 && cycles > 0 && cycles < BINS) begin
          write_count[channel][cycles]++;
          if ($realtime - change_time[index_history[1]] < write_min_ns[channel])
            write_min_ns[channel] = $realtime - change_time[index_history[1]];
          if ($realtime - change_time[index_history[1]] > write_max_ns[channel])
            write_max_ns[channel] = $realtime - change_time[index_history[1]];
        end
        continue;
      end
      carrier = int'(mem_wr_address[m][6:5]) + 3 * (m % 2);
      source = -1;
      for (int e = 0; e < 24; e++)
        if (route[e][0] && !route[e][1] && int'(route[e][5:4]) == m / 2 && int'(route[e][8:6]) == carrier)
          source = e / 6;
      cycles = source < 0 ? -1 : edge_number - offered[source][index];
      if (source >= 0 && offered[source][index] >= 0 && cycles > 0 && cycles < BINS)
        direct_count[source][index % 2][cycles]++;
      else
        direct_unmatched++;
    end

    // Note each resampled output at the edge that set out_valid, counted from edge 1 of its count
    output_history[1] = output_history[0];
    channel_history[1] = channel_history[0];
    memory_history[1] = memory_history[0];
    index_history[1] = index_history[0];
    output_history[0] = rs_out_valid;
    if (rs_out_valid) begin
      channel = -1;
      for (int c = 0; c < 4; c++)
        if (rs_enable[c] && rs_port[c] == rs_out_port && rs_carrier[c] == rs_out_carrier) channel = c;
      memory = 2 * int'(rs_out_port) + int'(rs_out_carrier >= 3'd3);
      cycles = edge_number - 1 - first_edge[rs_out_index] + 1;
      channel_history[0] = channel;
      memory_history[0] = memory;
      index_history[0] = rs_out_index;
      if (channel >= 0 && first_edge[rs_out_index] >= 0 && cycles > 0 && cycles < BINS &&
          $realtime >= from_ns && $realtime < to_ns)
        offer_count[channel][cycles]++;
    end
  end

  // Print each edge count that occurred, with the number of writes that took it
  function automatic string histogram(int counts [BINS]);
    string text = "";
    for (int n = 0; n < BINS; n++)
      if (counts[n] > 0) text = {text, $sformatf(" %0d:%0d", n, counts[n])};
    return text;
  endfunction

  final begin
    for (int l = 0; l < 4; l++)
      for (int parity = 0; parity < 2; parity++)
        if (histogram(direct_count[l][parity]) != "")
          $display("LATENCY direct link %0d, %s frames, core cycles from smp_valid to the macro write:%s", l,
                   parity == 0 ? "even" : "odd", histogram(direct_count[l][parity]));
    $display("LATENCY direct writes not matched to a frame: %0d", direct_unmatched);
    for (int c = 0; c < 4; c++) begin
      if (histogram(offer_count[c]) == "") continue;
      $display("LATENCY resampler channel %0d, out_valid at edge:%s", c, histogram(offer_count[c]));
      $display("LATENCY resampler channel %0d, macro write at edge:%s, %.3f to %.3f ns after the CPRI edge", c,
               histogram(write_count[c]), write_min_ns[c], write_max_ns[c]);
    end
    for (int c = 0; c < 4; c++)
      if (histogram(fill_count[c]) != "")
        $display("LATENCY resampler channel %0d, fill at fixed-delay lookups:%s", c, histogram(fill_count[c]));
    for (int c = 0; c < 4; c++) begin
      if (taps_judged[c] == 0) continue;
      $display("RING channel %0d: %0d lookups judged, %0d with a wrong tap, %s, %s, %s", c, taps_judged[c],
               taps_wrong[c],
               $sformatf("write side %.3f ns, read %.3f ns after the release of x[k+2]", write_margin[c],
                         write_release[c]),
               $sformatf("overwrite side %.3f ns, x[k+15] released %.3f ns after the read", overwrite_margin[c],
                         overwrite_release[c]),
               $sformatf("ring writes %.3f to %.3f ns after release", ring_latency_min[c], ring_latency_max[c]));
    end
  end

endmodule

bind sbr_top write_latency u_write_latency (
  .core_clk       (core_clock),
  .cpri_clk       (cpri_clock),
  .cnt_toggle     (cnt_toggle),
  .cnt_value      (cnt_value),
  .smp_valid      (smp_valid),
  .smp_ready      (smp_ready),
  .smp_index      (smp_index),
  .route          (route),
  .rs_enable      (rs_enable),
  .rs_port        (rs_port),
  .rs_carrier     (rs_carrier),
  .rs_out_valid   (rs_out_valid),
  .rs_out_port    (rs_out_port),
  .rs_out_carrier (rs_out_carrier),
  .rs_out_index   (rs_out_index),
  .mem_wr_enable  (mem_wr_enable),
  .mem_wr_address (mem_wr_address),
  .mem_wr_mask    (mem_wr_mask),
  .look_valid     (u_resampler.look_valid),
  .look_trim      (u_resampler.ch_trim[u_resampler.look_channel]),
  .look_channel   (u_resampler.look_channel),
  .look_index     (u_resampler.look_index),
  .look_fill      (u_resampler.look_fill),
  .ring_delay     (rs_delay),
  .ring_valid     (u_resampler.input_valid),
  .ring_channel   (u_resampler.input_channel),
  .ring_index     (u_resampler.input_index)
);
