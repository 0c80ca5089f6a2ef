Testbench: per-link clock offsets, write-to-read margins at the memory pins, test=stall, channel moves in test=resampler_grid and test=retarget, and the checked end of test=packets

diff --git a/rtl/macro/fakeregfile_128x64.sv b/rtl/macro/fakeregfile_128x64.sv
index 6a12939..cb9ddbe 100644
--- a/rtl/macro/fakeregfile_128x64.sv
+++ b/rtl/macro/fakeregfile_128x64.sv
@@ -1,5 +1,13 @@
 // Two-clock register file 128x64, behavioural model
 
+// Slot margins at the macro pins, shared by every instance
+// The testbench sets enabled while the framers' read timing is trusted and collects the violations.
+package fakeregfile_128x64_margin;
+  bit enabled = 1'b0;
+  int violations = 0;
+  string reports [$];
+endpackage
+
 module fakeregfile_128x64 (
   input  logic        wclk,
   input  logic        rclk,
@@ -26,4 +34,98 @@ module fakeregfile_128x64 (
       rdata_out <= mem[raddr_in];
   end
 
+  // Margins of a used half word
+  // A write must lead the read that uses it by a late synchronizer's core cycle and the 0.35 ns of clock
+  // insertion delay (+memory_write_lead_ps), and the read must lead the overwrite by 0.35 ns
+  // (+memory_read_lead_ps), because simulation resolves every synchronizer early.
+  real write_lead_ns = 1.291;
+  real read_lead_ns = 0.35;
+
+  // The pins do not say which halves a read uses, so reads are grouped into runs: the framer reads one
+  // container as 16 or 17 words of one ring in consecutive read clock cycles. A run of 17 belongs to an odd
+  // delay, whose first word is used in its upper half and whose last word in its lower half. A run of any
+  // other length is cut short by a CPRI reset or reload, whose samples are not used, and is not judged.
+  localparam int RUN_WORDS = 17;
+  localparam real RUN_GAP_NS = 4.0;
+
+  real         last_write [128][2];
+  real         run_time [RUN_WORDS];
+  logic [6:0]  run_address [RUN_WORDS];
+  real         run_written [RUN_WORDS][2];
+  real         run_overwritten [RUN_WORDS][2];
+  bit          run_enabled [RUN_WORDS];
+  int          run_length;
+
+  initial begin
+    int lead_ps;
+    if ($value$plusargs("memory_write_lead_ps=%d", lead_ps)) write_lead_ns = lead_ps / 1000.0;
+    if ($value$plusargs("memory_read_lead_ps=%d", lead_ps)) read_lead_ns = lead_ps / 1000.0;
+    for (int a = 0; a < 128; a++) begin
+      last_write[a][0] = -1.0;
+      last_write[a][1] = -1.0;
+    end
+    run_length = 0;
+  end
+
+  string instance_name;
+
+  initial instance_name = $sformatf("%m");
+
+  function automatic void violation(string text);
+    string report = $sformatf("%s: %s", instance_name, text);
+    fakeregfile_128x64_margin::violations++;
+    fakeregfile_128x64_margin::reports.push_back(report);
+    $display("[%10.3f ns] MEMORY MARGIN %s", $realtime, report);
+  endfunction
+
+  // Judge the used halves of a finished run
+  function automatic void close_run();
+    for (int k = 0; k < run_length; k++) begin
+      for (int h = 0; h < 2; h++) begin
+        bit used = run_length == 16 || (run_length == RUN_WORDS && !(k == 0 && h == 0) &&
+                                        !(k == RUN_WORDS - 1 && h == 1));
+        if (!used || !run_enabled[k]) continue;
+        if (run_written[k][h] >= 0.0 && run_written[k][h] < write_lead_ns)
+          violation($sformatf("word %0d half %0d written %.3f ns before its read at %.3f ns, needs %.3f ns",
+                              run_address[k], h, run_written[k][h], run_time[k], write_lead_ns));
+        if (run_overwritten[k][h] >= 0.0)
+          violation($sformatf("word %0d half %0d overwritten %.3f ns after its read at %.3f ns, needs %.3f ns",
+                              run_address[k], h, run_overwritten[k][h], run_time[k], read_lead_ns));
+      end
+    end
+    run_length = 0;
+  endfunction
+
+  // Record each write and mark the reads of the open run that it follows too closely
+  always @(posedge wclk) begin
+    if (wen_in) begin
+      if (run_length > 0 && $realtime - run_time[run_length - 1] > RUN_GAP_NS) close_run();
+      for (int h = 0; h < 2; h++) begin
+        if (wmask_in[32 * h +: 32] == 32'h0) continue;
+        last_write[waddr_in][h] = $realtime;
+        for (int k = 0; k < run_length; k++)
+          if (run_address[k] == waddr_in && run_overwritten[k][h] < 0.0 &&
+              $realtime - run_time[k] < read_lead_ns)
+            run_overwritten[k][h] = $realtime - run_time[k];
+      end
+    end
+  end
+
+  // Add each read to the run, with the time since each half was written
+  always @(posedge rclk) begin
+    if (ren_in) begin
+      if (run_length > 0 && (raddr_in[6:5] != run_address[0][6:5] || run_length == RUN_WORDS ||
+                             $realtime - run_time[run_length - 1] > RUN_GAP_NS))
+        close_run();
+      run_time[run_length] = $realtime;
+      run_address[run_length] = raddr_in;
+      run_enabled[run_length] = fakeregfile_128x64_margin::enabled;
+      for (int h = 0; h < 2; h++) begin
+        run_written[run_length][h] = last_write[raddr_in][h] < 0.0 ? -1.0 : $realtime - last_write[raddr_in][h];
+        run_overwritten[run_length][h] = -1.0;
+      end
+      run_length++;
+    end
+  end
+
 endmodule
diff --git a/tb/sbr_tb.sv b/tb/sbr_tb.sv
index e619325..2d921d1 100644
--- a/tb/sbr_tb.sv
+++ b/tb/sbr_tb.sv
@@ -155,14 +155,43 @@ module sbr_tb;
 
   // Generate clocks
   // Edges are placed from the edge count, so a period that is not a whole number of ps does not drift.
+  // Clock offsets of a run
+  // +link_offset_psN=T delays the clock of link N, and with it its lanes and SYSREF, by T ps, so that its
+  // release comes T later. A synchronizer that resolves late is run as such an offset. +core_offset_ps=T delays
+  // core_clk. test=stall takes its offsets from the cycle model's stimulus unless they are given. Each clock
+  // process reads its own offset before its first edge.
+  int link_offset_ps [LINKS] = '{default: 0};
+  int core_offset_ps = 0;
+
+  function automatic void read_offsets();
+    string test;
+    if ($value$plusargs("test=%s", test) && test == "stall") begin
+      link_offset_ps = STALL_LINK_OFFSET_PS;
+      core_offset_ps = STALL_CORE_OFFSET_PS;
+    end
+    for (int l = 0; l < LINKS; l++) void'($value$plusargs($sformatf("link_offset_ps%0d=%%d", l), link_offset_ps[l]));
+    void'($value$plusargs("core_offset_ps=%d", core_offset_ps));
+  endfunction
+
+  function automatic real core_phase();
+    return CORE_PHASE + core_offset_ps / 1000.0;
+  endfunction
+
+  function automatic real link_phase(int link);
+    return CPRI_PHASE + 0.01 * (link + 1) + link_offset_ps[link] / 1000.0;
+  endfunction
+
   initial begin : core_clock
     static longint edges = 0;
     core_clk = 1'b0;
-    #(CORE_PHASE);
+    read_offsets();
+    if (core_phase() <= CORE_PHASE / 2.0)
+      $fatal(1, "a core offset of %0d ps comes before the power-on reset", core_offset_ps);
+    #(core_phase());
     forever begin
       core_clk = ~core_clk;
       edges++;
-      #(CORE_PHASE + edges * core_period / 2.0 - $realtime);
+      #(core_phase() + edges * core_period / 2.0 - $realtime);
     end
   end
 
@@ -184,6 +213,9 @@ module sbr_tb;
     initial begin
       static longint edges = 0;
       jlink_clk[l] = 1'b0;
+      read_offsets();
+      if (link_phase(l) <= CORE_PHASE / 2.0)
+        $fatal(1, "a link %0d offset of %0d ps comes before the power-on reset", l, link_offset_ps[l]);
       #(link_phase(l));
       forever begin
         jlink_clk[l] = link_clock_on[l] ? ~jlink_clk[l] : 1'b0;
@@ -193,10 +225,6 @@ module sbr_tb;
     end
   end
 
-  function automatic real link_phase(int link);
-    return CPRI_PHASE + 0.01 * (link + 1);
-  endfunction
-
   function automatic real link_edge_time(int link, longint cycle);
     return link_phase(link) + cycle * link_period[link];
   endfunction
@@ -211,6 +239,8 @@ module sbr_tb;
   `include "sbr_tb_cases.svh"
   `include "sbr_tb_tests.svh"
   `include "sbr_tb_trim.svh"
+  `include "sbr_tb_retarget.svh"
+  `include "sbr_tb_stall.svh"
 
   // Start the selected test
   bit test_started = 1'b0;
@@ -224,10 +254,15 @@ module sbr_tb;
     if (test_name == "offgrid") link_period[OFFGRID_LINK] = LINK_PERIOD / (1.0 + OFFGRID_PPM * 1.0e-6);
     note($sformatf("test %s, core %.3f ns, cpri %.3f ns, link %.4f %.4f %.4f %.4f ns", test_name, core_period,
                    CPRI_PERIOD, link_period[0], link_period[1], link_period[2], link_period[3]));
+    read_offsets();
+    if (link_offset_ps[0] != 0 || link_offset_ps[1] != 0 || link_offset_ps[2] != 0 || link_offset_ps[3] != 0 ||
+        core_offset_ps != 0)
+      note($sformatf("link clocks delayed by %0d %0d %0d %0d ps, core clock by %0d ps", link_offset_ps[0],
+                     link_offset_ps[1], link_offset_ps[2], link_offset_ps[3], core_offset_ps));
     check_model_cases();
     test_started = 1'b1;
     if (!(test_name inside {"workload", "resets", "latency", "offgrid", "skew", "lanes", "packets", "hyperframe",
-                            "delays", "resampler_grid", "trim"})) begin
+                            "delays", "resampler_grid", "trim", "retarget", "stall"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_run();
     end
@@ -322,6 +357,22 @@ module sbr_tb;
     end
   end
 
+  initial begin
+    wait (test_started);
+    if (test_name == "retarget") begin
+      test_retarget();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (test_started);
+    if (test_name == "stall") begin
+      test_stall();
+      finish_run();
+    end
+  end
+
   task automatic finish_run();
     if (stopping) return;
     if (design_started) check_link_registers();
diff --git a/tb/sbr_tb_cpri.svh b/tb/sbr_tb_cpri.svh
index 4ed2b13..fb6fb2a 100644
--- a/tb/sbr_tb_cpri.svh
+++ b/tb/sbr_tb_cpri.svh
@@ -46,6 +46,21 @@
   bit port_lag_known = 1'b0;
   longint port_lag;
 
+  // Slots whose source stops, and slots that a new source takes over
+  // An ending slot must show its samples up to one cut and then, for one extended multiblock, the samples of the
+  // extended multiblock before, which its ring still holds. A starting slot is locked at the common lag before
+  // its source writes, may show anything until its first sample that only the new source can give, and must
+  // be exact from there on.
+  bit slot_ending [SLOTS] = '{default: 1'b0};
+  bit slot_cut [SLOTS] = '{default: 1'b0};
+  longint slot_last_good [SLOTS];
+  longint slot_cut_sample [SLOTS];
+  bit slot_starting [SLOTS] = '{default: 1'b0};
+  int ending_link [SLOTS];
+  int ending_stream [SLOTS];
+  int ending_fraction [SLOTS];
+  longint ending_offset [SLOTS];
+
   // Frames seen complete at CPRI, per link and frame count
   logic [5:0] frame_streams [LINKS][4096];
   longint frame_tag [LINKS][4096];
@@ -88,6 +103,9 @@
       receive_block(p, cpri_data[p], cycle);
     end
 
+    while (fakeregfile_128x64_margin::reports.size() > 0)
+      fail($sformatf("memory slot margin, %s", fakeregfile_128x64_margin::reports.pop_front()));
+
     cpri_cycle = cycle + 1;
   endtask
 
@@ -244,13 +262,17 @@
     return {16'(i), 16'(q)};
   endfunction
 
-  function automatic logic [29:0] expected_cpri_value(int slot, longint g);
+  function automatic logic [29:0] source_value(int link, int stream, int fraction, longint g);
     logic [31:0] value;
-    if (slot_fraction[slot] == 0) value = stream_sample(slot_link[slot], slot_stream[slot], g);
-    else value = resampled_value(slot_link[slot], slot_stream[slot], g, slot_fraction[slot]);
+    if (fraction == 0) value = stream_sample(link, stream, g);
+    else value = resampled_value(link, stream, g, fraction);
     return {15'(round15(value[31:16])), 15'(round15(value[15:0]))};
   endfunction
 
+  function automatic logic [29:0] expected_cpri_value(int slot, longint g);
+    return source_value(slot_link[slot], slot_stream[slot], slot_fraction[slot], g);
+  endfunction
+
   // Release edge of a link's extended multiblock
   function automatic real release_time(int link, longint emb);
     int cycle = (sysref_phase[link] + 3 + cfg_release_offset[link]) % EMB_CYCLES;
@@ -275,8 +297,21 @@
       return;
     end
 
+    if (slot_ending[slot] && !(slot_starting[slot] && slot_cut[slot] && new_source_shows(slot, absolute, {i15, q15})))
+    begin
+      check_ending(slot, absolute, {i15, q15});
+      return;
+    end
+
     if (slot_locked[slot] && !slot_index_only[slot]) begin
       g = absolute - slot_offset[slot];
+      if (slot_starting[slot]) begin
+        if (!new_source_shows(slot, absolute, {i15, q15})) return;
+        slot_starting[slot] = 1'b0;
+        slot_ending[slot] = 1'b0;
+        note($sformatf("port %0d carrier %0d: first sample of link %0d stream %0d at sample %0d", slot / CARRIERS,
+                       slot % CARRIERS, link, stream, absolute));
+      end
     end else begin
       // Lock only on a frame index without full-scale samples, whose values every stream shares
       int index = ((count - slot_delay[slot]) % EMB_FRAMES + EMB_FRAMES) % EMB_FRAMES;
@@ -334,6 +369,42 @@
     end
   endfunction
 
+  // A starting slot's source shows in a sample that no other source gives
+  function automatic bit new_source_shows(int slot, longint absolute, logic [29:0] value);
+    longint g = absolute - slot_offset[slot];
+    return expected_cpri_value(slot, g) == value && full_scale_value(int'(g % EMB_FRAMES)) == 0;
+  endfunction
+
+  // Check a slot whose source has stopped
+  // A full-scale sample is the same in every extended multiblock from the fourth on, so it places no cut.
+  function automatic void check_ending(int slot, longint absolute, logic [29:0] value);
+    longint g = absolute - ending_offset[slot];
+    logic [29:0] current = source_value(ending_link[slot], ending_stream[slot], ending_fraction[slot], g);
+    logic [29:0] previous = source_value(ending_link[slot], ending_stream[slot], ending_fraction[slot],
+                                         g - EMB_FRAMES);
+    if (slot_cut[slot] && absolute >= slot_cut_sample[slot] + EMB_FRAMES) begin
+      if (!slot_starting[slot]) slot_armed[slot] = 1'b0;
+      return;
+    end
+    if (value == current && value == previous) return;
+    if (slot_starting[slot] && slot_cut[slot] && value == expected_cpri_value(slot, absolute - slot_offset[slot]))
+      return;
+    if (!slot_cut[slot] && value == current) begin
+      slot_last_good[slot] = absolute;
+      slot_checked[slot]++;
+      frame_seen(ending_link[slot], ending_stream[slot], g);
+    end else if (value == previous) begin
+      if (!slot_cut[slot]) begin
+        slot_cut[slot] = 1'b1;
+        slot_cut_sample[slot] = absolute;
+      end
+      slot_checked[slot]++;
+    end else begin
+      slot_error(slot, $sformatf("sample %0d value %08h after its source stopped, frame %0d is %08h and %0d is %08h",
+                                 absolute, value, g, current, g - EMB_FRAMES, previous));
+    end
+  endfunction
+
   // Find the frame of a sample among the newest extended multiblocks sent
   function automatic longint find_frame(int slot, int count, logic [14:0] i15, logic [14:0] q15);
     int index = ((count - slot_delay[slot]) % EMB_FRAMES + EMB_FRAMES) % EMB_FRAMES;
@@ -432,6 +503,29 @@
     slot_armed[slot] = 1'b1;
     slot_locked[slot] = 1'b0;
     slot_history[slot] = 0;
+    slot_ending[slot] = 1'b0;
+    slot_starting[slot] = 1'b0;
+  endfunction
+
+  // Keep checking a locked slot whose source is about to stop
+  function automatic void end_slot(int slot);
+    slot_ending[slot] = 1'b1;
+    slot_cut[slot] = 1'b0;
+    slot_last_good[slot] = -1;
+    ending_link[slot] = slot_link[slot];
+    ending_stream[slot] = slot_stream[slot];
+    ending_fraction[slot] = slot_fraction[slot];
+    ending_offset[slot] = slot_offset[slot];
+  endfunction
+
+  // Lock a slot at the common lag before its new source writes it, after map_slots has given the source
+  // An ending slot keeps checking its old source's cut until the new source shows.
+  function automatic void start_slot(int slot);
+    if (!slot_ending[slot]) arm_slot(slot);
+    slot_armed[slot] = 1'b1;
+    slot_locked[slot] = 1'b1;
+    slot_offset[slot] = port_lag + slot_delay[slot];
+    slot_starting[slot] = 1'b1;
   endfunction
 
   function automatic void arm_all();
@@ -494,8 +588,11 @@
   endfunction
 
   // Allow counter reloads on every port, or stop allowing them
+  // The memories judge their slot margins only while no reload is allowed, because a framer out of step
+  // with the hyperframe pulse reads slots at any time.
   function automatic void allow_cpri_disturbance(bit allowed);
     for (int p = 0; p < PORTS; p++) rx_disturb_allowed[p] = allowed;
+    fakeregfile_128x64_margin::enabled = !allowed;
   endfunction
 
   function automatic void report_slots();
diff --git a/tb/sbr_tb_retarget.svh b/tb/sbr_tb_retarget.svh
new file mode 100644
index 0000000..29eca45
--- /dev/null
+++ b/tb/sbr_tb_retarget.svh
@@ -0,0 +1,126 @@
+// Resampler channel stopped and moved in traffic
+
+  // Wait after the response to a write that stops a channel before a direct route takes its old slot
+  // +reuse_wait_ns=T moves it for a run that must fail.
+  real reuse_wait_ns = RETARGET_REUSE_NS;
+
+  initial void'($value$plusargs("reuse_wait_ns=%f", reuse_wait_ns));
+
+  // Count period now at the CPRI port, in the bench's absolute sample numbers, within one count
+  function automatic longint count_now();
+    return cpri_cycle / 3;
+  endfunction
+
+  // Write RS_CTRL of a channel whose old slot is checked to its cut
+  // Every output looked up before the write must reach the old slot, and none after it. The write is applied
+  // between its request and its response, so the last output at the old slot comes from a count between the
+  // two, give or take the count estimate.
+  longint retarget_issue;
+  longint retarget_response;
+
+  task automatic retarget(int channel, rs_ctrl_t ctrl, int old_slot);
+    end_slot(old_slot);
+    retarget_issue = count_now();
+    set_rs(channel, ctrl);
+    retarget_response = count_now();
+    note($sformatf("RS_CTRL[%0d] written as %08h in counts %0d to %0d, port %0d carrier %0d left", channel,
+                   32'(ctrl), retarget_issue, retarget_response, old_slot / CARRIERS, old_slot % CARRIERS));
+  endtask
+
+  // Judge the cut of an ending slot once it has shown
+  task automatic check_cut(int slot, string what);
+    real deadline = $realtime + RECOVERY_TIMEOUT_NS;
+    longint last_count;
+    while (slot_ending[slot] && !slot_cut[slot] && $realtime < deadline) #(100);
+    if (!slot_cut[slot]) begin
+      fail($sformatf("%s: port %0d carrier %0d shows no cut", what, slot / CARRIERS, slot % CARRIERS));
+      return;
+    end
+    last_count = slot_last_good[slot] - cfg_delay[slot / CARRIERS][slot % CARRIERS];
+    note($sformatf("%s: port %0d carrier %0d ends at sample %0d, the output of count %0d", what, slot / CARRIERS,
+                   slot % CARRIERS, slot_last_good[slot], last_count));
+    if (last_count < retarget_issue - 1 || last_count > retarget_response + 1)
+      fail($sformatf("%s: the last output at port %0d carrier %0d is of count %0d, outside %0d to %0d", what,
+                     slot / CARRIERS, slot % CARRIERS, last_count, retarget_issue - 1, retarget_response + 1));
+  endtask
+
+  // Stop channel 0 with RS_CTRL = 0 beside a direct carrier 0 of port 0, reuse its slot, and move it twice
+  // Link 0 feeds port 0 directly, its stream 0 on carrier 0, and its stream 1 through channel 0 to port 1 carrier
+  // 3. Link 1 feeds the other carriers of port 1. Writing RS_CTRL as 0 names port 0 carrier 0, so an output that
+  // takes its destination as it leaves the resampler lands on link 0's samples there. Link 1 stream 3 then takes
+  // the old slot after the wait, the channel is enabled at port 2 carrier 4, and last it moves to port 3 carrier 2
+  // in one write while it runs. The phase starts from any running state of link 0.
+  task automatic retarget_phase();
+    localparam int OLD_SLOT = CARRIERS * 1 + 3;
+    localparam int SECOND_SLOT = CARRIERS * 2 + 4;
+    localparam int THIRD_SLOT = CARRIERS * 3 + 2;
+    real response_ns;
+
+    // Clear the routes and channels of the run so far, each channel at its own port and carrier
+    note("resampler channel moves");
+    disarm_all();
+    for (int l = 0; l < LINKS; l++)
+      for (int s = 0; s < STREAMS; s++)
+        if (cfg_route[l][s] != '0) set_route(l, s, '0);
+    for (int ch = 0; ch < CHANNELS; ch++)
+      if (cfg_rs[ch].enable) begin
+        rs_ctrl_t ctrl = cfg_rs[ch];
+        ctrl.enable = 1'b0;
+        set_rs(ch, ctrl);
+      end
+    #(RETARGET_REUSE_NS);
+
+    // Start link 1 and route both links
+    active_links = active_links | 4'b0011;
+    if (!jlink_rst_n[1]) begin
+      jlink_rst_n[1] = 1'b1;
+      set_link(1, RELEASE_OFFSET, 1'b0);
+    end
+    for (int c = 0; c < CARRIERS; c++) begin
+      set_delay(0, c, delay_middle(c, 1'b0));
+      set_delay(1, c, delay_middle(c, c == 3));
+    end
+    set_delay(2, 4, delay_middle(4, 1'b1));
+    set_delay(3, 2, delay_middle(2, 1'b1));
+    wait_delays_loaded();
+    set_rs(0, rs_channel(1, 3, rs_delay, rs_fraction, 1'b0));
+    for (int s = 0; s < STREAMS; s++) begin
+      set_route(0, s, s == 1 ? resampled_route(0) : direct_route(0, s));
+      if (s != 3) set_route(1, s, direct_route(1, s));
+    end
+    #(rs_fill_ns());
+    start_checking(4'b0011);
+
+    // Stop the channel, and route link 1 stream 3 into its old slot after the wait
+    retarget(0, '0, OLD_SLOT);
+    response_ns = $realtime;
+    map_slots();
+    #(reuse_wait_ns);
+    set_route(1, 3, direct_route(1, 3));
+    map_slots();
+    start_slot(OLD_SLOT);
+    note($sformatf("link 1 stream 3 routed to port 1 carrier 3, %.1f ns after the response", $realtime - response_ns));
+    check_cut(OLD_SLOT, "stopped by RS_CTRL = 0");
+    wait_slots(EMB_FRAMES, RECOVERY_TIMEOUT_NS, "old slot reused");
+
+    // Enable the channel at a new slot
+    set_rs(0, rs_channel(2, 4, rs_delay, rs_fraction, 1'b0));
+    map_slots();
+    #(SETTLE_NS + rs_fill_ns());
+    arm_slot(SECOND_SLOT);
+    wait_slots(EMB_FRAMES, RECOVERY_TIMEOUT_NS, "channel 0 at port 2 carrier 4");
+
+    // Move it in one write while it runs
+    retarget(0, rs_channel(3, 2, rs_delay, rs_fraction, 1'b0), SECOND_SLOT);
+    map_slots();
+    check_cut(SECOND_SLOT, "moved in one write");
+    #(SETTLE_NS + rs_fill_ns());
+    arm_slot(THIRD_SLOT);
+    wait_slots(EMB_FRAMES, RECOVERY_TIMEOUT_NS, "channel 0 at port 3 carrier 2");
+  endtask
+
+  // The channel moves alone, from the start of a run
+  task automatic test_retarget();
+    start_design(4'b0001);
+    retarget_phase();
+  endtask
diff --git a/tb/sbr_tb_stall.svh b/tb/sbr_tb_stall.svh
new file mode 100644
index 0000000..e97f3c1
--- /dev/null
+++ b/tb/sbr_tb_stall.svh
@@ -0,0 +1,93 @@
+// Crossbar stall case of the cycle model
+
+  // Stimulus from reset
+  // ROUTE values of stream s of link l at 6l + s for the cycle model's two maps, and the stalled link's stream that
+  // feeds a carrier at its low end and worst start. Map 1 (stimulus_runaway) locks every serializer into back-to-back
+  // issue, so the frame FIFOs fill and drop frames; map 2 (stimulus_late) writes its low-end stream 3.8 ns after
+  // the read without a drop. Both run at the present clocks, with no offset. +stall_map=2 selects map 2.
+  localparam logic [8:0] STALL_ROUTE [2][LINKS * STREAMS] = '{
+    '{49, 17, 193, 209, 225, 65,  81, 33, 1, 273, 113, 241,  145, 305, 129, 257, 289, 97,  161, 177, 369, 321, 353, 337},
+    '{17, 209, 1, 193, 257, 49,  65, 241, 81, 33, 305, 369,  337, 145, 321, 129, 113, 225,  289, 97, 161, 353, 177, 273}};
+  localparam int STALL_LINK [2] = '{0, 3};
+  localparam int STALL_STREAM [2] = '{5, 5};
+  localparam int STALL_LINK_OFFSET_PS [LINKS] = '{0, 0, 0, 0};
+  localparam int STALL_CORE_OFFSET_PS = 0;
+  localparam real STALL_POLL_NS = 1000.0;
+
+  int stall_map = 1;
+
+  initial void'($value$plusargs("stall_map=%d", stall_map));
+
+  // Extended multiblocks over which the stall case is held and checked
+  localparam int STALL_WINDOW = 12;
+
+  function automatic route_t stall_route(int link, int stream);
+    return route_t'(STALL_ROUTE[stall_map - 1][STREAMS * link + stream]);
+  endfunction
+
+  // Hold the model's worst stall case and check every carrier at its programmed delay
+  // The links stay in reset until the map is written, so the crossbar meets its first frames with every
+  // arbiter at its reset state, as the model starts. Every routed carrier gets the middle of its range, and the
+  // victim carrier its low end at the worst start, which the even delay before it in its memory gives.
+  task automatic test_stall();
+    int link = STALL_LINK[stall_map - 1];
+    int stream = STALL_STREAM[stall_map - 1];
+    route_t victim;
+    int overflows [LINKS] = '{default: 0};
+    logic [3:0] last_overflow [LINKS] = '{default: 4'd0};
+    longint first_emb [LINKS];
+    logic [31:0] count;
+    int dropped;
+
+    if (stall_map < 1 || stall_map > 2) begin
+      fail($sformatf("no stall map %0d", stall_map));
+      return;
+    end
+    victim = stall_route(link, stream);
+    note($sformatf("stall map %0d", stall_map));
+    start_design(4'b0000);
+    active_links = ALL_LINKS;
+    for (int l = 0; l < LINKS; l++) set_link(l, RELEASE_OFFSET, 1'b0);
+    for (int l = 0; l < LINKS; l++)
+      for (int s = 0; s < STREAMS; s++) begin
+        route_t route = stall_route(l, s);
+        if (route.enable && route != victim) set_delay(route.port, route.carrier, delay_middle(route.carrier, 1'b0));
+      end
+    set_end_delay(victim.port, victim.carrier, end_min(victim.carrier, 1'b0, link), 1'b0);
+    note($sformatf("link %0d stream %0d feeds port %0d carrier %0d at delay %0d, s = %0d", link, stream,
+                   victim.port, victim.carrier, cfg_delay[victim.port][victim.carrier],
+                   read_start(victim.port, victim.carrier)));
+    wait_delays_loaded();
+    for (int l = 0; l < LINKS; l++)
+      for (int s = 0; s < STREAMS; s++)
+        if (stall_route(l, s).enable) set_route(l, s, stall_route(l, s));
+    for (int l = 0; l < LINKS; l++) jlink_rst_n[l] = 1'b1;
+    note("links out of reset with the stall map written");
+    start_checking(ALL_LINKS);
+
+    // Hold the state and count what reaches CPRI
+    for (int l = 0; l < LINKS; l++) first_emb[l] = link_emb(l) + 1;
+    note($sformatf("holding the stall case for %0d extended multiblocks", STALL_WINDOW));
+    // Poll the 4-bit overflow counts often enough that they cannot wrap unseen
+    while (link_emb(0) < first_emb[0] + STALL_WINDOW + 2) begin
+      #(STALL_POLL_NS);
+      for (int l = 0; l < LINKS; l++) begin
+        register_read(REG_LINK_COUNT + 16'(l), count);
+        overflows[l] += int'(4'(count[23:20] - last_overflow[l]));
+        last_overflow[l] = count[23:20];
+      end
+    end
+    for (int l = 1; l < LINKS; l++)
+      while (link_emb(l) < first_emb[l] + STALL_WINDOW + 2) @(posedge jlink_clk[l]);
+    for (int l = 0; l < LINKS; l++) begin
+      if (overflows[l] != 0) fail($sformatf("link %0d dropped %0d frames at its FIFO", l, overflows[l]));
+      dropped = 0;
+      for (int s = 0; s < STREAMS; s++)
+        if (stall_route(l, s).enable)
+          dropped += EMB_FRAMES * STALL_WINDOW - stream_frames(l, s, first_emb[l], STALL_WINDOW);
+      note($sformatf("link %0d: %0d frames dropped, %0d samples of its routed streams missing at CPRI", l,
+                     overflows[l], dropped));
+      if (dropped != 0) fail($sformatf("link %0d lost %0d samples", l, dropped));
+    end
+    wait_slots(EMB_FRAMES, RECOVERY_TIMEOUT_NS, "stall case");
+  endtask
diff --git a/tb/sbr_tb_tests.svh b/tb/sbr_tb_tests.svh
index 0584690..4b1f88a 100644
--- a/tb/sbr_tb_tests.svh
+++ b/tb/sbr_tb_tests.svh
@@ -768,6 +768,13 @@
     register_check(REG_SCRATCH, 32'hA5C3_0F96);
     register_check(REG_ID, ID_VALUE);
 
+    // Carry link 0 stream 0 on port 0 carrier 0 through the route rules
+    // Their last write sets RS_CTRL of a channel to 0, which names this slot, and must leave its samples alone.
+    set_delay(0, 0, delay_middle(0, 1'b0));
+    wait_delays_loaded();
+    set_route(0, 0, direct_route(0, 0));
+    start_checking(4'b0001);
+
     // Break each route rule
     note("route rules");
     set_link(1, 96, 1'b0, STATUS_REFUSED);
@@ -778,6 +785,8 @@
     register_check(REG_ROUTE + 16'(STREAMS * 2), 32'h0);
     set_rs(0, rs_channel(2, 0, rs_delay, 0, 1'b0), STATUS_REFUSED);
     register_check(REG_RS_CTRL, 32'h0);
+    set_delay(2, 1, delay_middle(1, 1'b1));
+    wait_delays_loaded();
     set_rs(1, rs_channel(2, 1, rs_delay, 0, 1'b0));
     set_route(2, 1, direct_route(2, 1), STATUS_REFUSED);
     set_route(2, 2, resampled_route(1));
@@ -803,6 +812,7 @@
       set_link(l, 0, 1'b0);
     end
     set_rs(1, '0);
+    wait_slots(EMB_FRAMES, RECOVERY_TIMEOUT_NS, "port 0 carrier 0 after RS_CTRL = 0");
 
     // Hold back responses
     note("back-pressure on pkt_out");
@@ -1034,12 +1044,12 @@
 
   initial void'($value$plusargs("delay_outside=%d", delay_outside));
 
-  function automatic int end_min(int carrier, bit resampled);
-    return delay_min(carrier, resampled) - delay_outside;
+  function automatic int end_min(int carrier, bit resampled, int link = 0);
+    return (resampled ? delay_min(carrier, 1'b1) : direct_min(carrier, link)) - delay_outside;
   endfunction
 
-  function automatic int end_max(int carrier, bit resampled);
-    int delay = delay_max(carrier, resampled) + delay_outside;
+  function automatic int end_max(int carrier, bit resampled, int link = 0);
+    int delay = (resampled ? delay_max(carrier, 1'b1) : direct_max(carrier, link)) + delay_outside;
     return delay > 63 ? 63 : delay;
   endfunction
 
@@ -1195,7 +1205,7 @@
     disarm_all();
     for (int l = 0; l < 3; l++)
       for (int s = 0; s < STREAMS; s++) set_route(l, s, '0);
-    set_end_delay(2, 1, end_min(1, 1'b0), 1'b0);
+    set_end_delay(2, 1, end_min(1, 1'b0, 2), 1'b0);
     wait_delays_loaded();
     active_links = 4'b1111;
     jlink_rst_n[3] = 1'b1;
@@ -1236,7 +1246,8 @@
       fail($sformatf("rs_delay %0d: %0d faults counted in %0d output periods", delay, counted, periods));
   endtask
 
-  // On-grid carrier through the resampler at a step of one and a fraction of 0.25, across resets
+  // On-grid carrier through the resampler at a step of one and a fraction of 0.25, across resets, then a channel
+  // stopped and moved in traffic
   task automatic test_resampler_grid();
     stream_smooth[0][0] = 1'b1;
     start_design(4'b0001);
@@ -1264,4 +1275,7 @@
     reset_links(4'b0001);
     reset_core();
     reset_cpri();
+
+    // Stop and move a channel in traffic
+    retarget_phase();
   endtask
diff --git a/tb/sbr_tb_timing.svh b/tb/sbr_tb_timing.svh
index 7716ab3..ae55c38 100644
--- a/tb/sbr_tb_timing.svh
+++ b/tb/sbr_tb_timing.svh
@@ -59,6 +59,10 @@
     return (rs_delay + 3) * 3 * CPRI_PERIOD;
   endfunction
 
+  // Wait before a route may take the slot that a resampler channel leaves, after the response to the write that
+  // stops or moves it (32 core cycles, the interface's rule)
+  localparam real RETARGET_REUSE_NS = 30.2;
+
   // Extended multiblocks over which the workload measures throughput
   localparam int WINDOW = 4;
 
@@ -142,6 +146,42 @@
     endcase
   endfunction
 
+  // Margins of the direct ends at their worst starts in ns, from write to read at the low end and from read to
+  // overwrite at the high end
+  function automatic real margin_min(int carrier);
+    case (carrier)
+      0, 3: return 6.6;
+      1, 4: return 1.2;
+      default: return 3.9;
+    endcase
+  endfunction
+
+  function automatic real margin_max(int carrier);
+    case (carrier)
+      0: return 21.9;
+      1, 4: return 8.4;
+      2, 5: return 2.9;
+      default: return 5.6;
+    endcase
+  endfunction
+
+  // Direct ends for a link that releases link_offset_ps later than the reference phase
+  // Both ends move up with the release, by one sample for every 8.138 ns. An end moves once its margin less
+  // the 0.35 ns guard no longer covers the offset. Resampled ends are paced by the CPRI count and stay.
+  localparam real SAMPLE_PERIOD = 3.0 * CPRI_PERIOD;
+  localparam real GUARD_NS = 0.35;
+
+  function automatic int direct_min(int carrier, int link);
+    real offset = link_offset_ps[link] / 1000.0;
+    return delay_min(carrier, 1'b0) + int'($ceil((offset - margin_min(carrier) + GUARD_NS) / SAMPLE_PERIOD));
+  endfunction
+
+  function automatic int direct_max(int carrier, int link);
+    real offset = link_offset_ps[link] / 1000.0;
+    int delay = delay_max(carrier, 1'b0) + int'($floor((offset + margin_max(carrier) - GUARD_NS) / SAMPLE_PERIOD));
+    return delay > 63 ? 63 : delay;
+  endfunction
+
   function automatic int delay_middle(int carrier, bit resampled);
     return (delay_min(carrier, resampled) + delay_max(carrier, resampled)) / 2;
   endfunction
diff --git a/tb/sbr_tb_trim.svh b/tb/sbr_tb_trim.svh
index 938f612..9bf97ce 100644
--- a/tb/sbr_tb_trim.svh
+++ b/tb/sbr_tb_trim.svh
@@ -112,7 +112,7 @@
   // Index of the first core edge after a time, which is the edge that samples a change made at that time
   function automatic longint trim_core_edge(real time_ns);
     longint time_ps = longint'($floor(time_ns * 1000.0 + 0.5));
-    longint phase_ps = longint'($floor(CORE_PHASE * 1000.0 + 0.5));
+    longint phase_ps = longint'($floor(core_phase() * 1000.0 + 0.5));
     longint period_ps = longint'($floor(core_period * 1000.0 + 0.5));
     return (time_ps - phase_ps) / period_ps + 1;
   endfunction
