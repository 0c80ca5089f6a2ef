Testbench: the frame FIFO load maps of the cycle model (mutant_link2, mutant_link3_carrier1, mutant_every_link) end test=delays and run alone as test=fifo_load, through a map hold shared with test=stall

diff --git a/tb/sbr_tb.sv b/tb/sbr_tb.sv
--- a/tb/sbr_tb.sv
+++ b/tb/sbr_tb.sv
@@ -158,8 +158,8 @@
   // Clock offsets of a run
   // +link_offset_psN=T delays the clock of link N, and with it its lanes and SYSREF, by T ps, so that its
   // release comes T later. A synchronizer that resolves late is run as such an offset. +core_offset_ps=T delays
-  // core_clk. test=stall takes its offsets from the cycle model's stimulus unless they are given. Each clock
-  // process reads its own offset before its first edge.
+  // core_clk. test=stall and test=fifo_load take their offsets from the cycle model's maps unless they are given.
+  // Each clock process reads its own offset before its first edge.
   int link_offset_ps [LINKS] = '{default: 0};
   int core_offset_ps = 0;
 
@@ -169,6 +169,10 @@
       link_offset_ps = STALL_LINK_OFFSET_PS;
       core_offset_ps = STALL_CORE_OFFSET_PS;
     end
+    if (test == "fifo_load") begin
+      link_offset_ps = FIFO_LOAD_LINK_OFFSET_PS;
+      core_offset_ps = FIFO_LOAD_CORE_OFFSET_PS;
+    end
     for (int l = 0; l < LINKS; l++) void'($value$plusargs($sformatf("link_offset_ps%0d=%%d", l), link_offset_ps[l]));
     void'($value$plusargs("core_offset_ps=%d", core_offset_ps));
   endfunction
@@ -241,6 +245,7 @@
   `include "sbr_tb_trim.svh"
   `include "sbr_tb_retarget.svh"
   `include "sbr_tb_stall.svh"
+  `include "sbr_tb_fifo_load.svh"
 
   // Start the selected test
   bit test_started = 1'b0;
@@ -262,7 +267,7 @@
     check_model_cases();
     test_started = 1'b1;
     if (!(test_name inside {"workload", "resets", "latency", "offgrid", "skew", "lanes", "packets", "hyperframe",
-                            "delays", "resampler_grid", "trim", "retarget", "stall"})) begin
+                            "delays", "resampler_grid", "trim", "retarget", "stall", "fifo_load"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_run();
     end
@@ -372,6 +377,14 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (test_started);
+    if (test_name == "fifo_load") begin
+      test_fifo_load();
+      finish_run();
+    end
+  end
 
   task automatic finish_run();
     if (stopping) return;
diff --git a/tb/sbr_tb_fifo_load.svh b/tb/sbr_tb_fifo_load.svh
new file mode 100644
--- /dev/null
+++ b/tb/sbr_tb_fifo_load.svh
@@ -0,0 +1,75 @@
+// Frame FIFO load under the cycle model's contended maps
+
+  // Maps from reset
+  // ROUTE values of stream s of link l at 6l + s, and the stream that feeds a carrier at its low end and worst
+  // start, for maps mutant_link2, mutant_link3_carrier1 and mutant_every_link of the cycle model. They tell apart
+  // a frame FIFO whose output register loads only while the crossbar is ready (the load term without
+  // !output_valid). With that fault on link 2, map 1 makes every link run away and drop frames. On link 3, map 2
+  // writes port 3 carrier 1 0.23 ns before its read, against 7.48 ns in the design, and map 3 drops frames. On
+  // every link, map 3 drops frames.
+  // Map 2 is mutant_link3 with the two memories of port 3 exchanged, which moves no write. Its target stream then
+  // meets the even low end of carrier 1, because at the odd low end of carrier 4 every read comes one CPRI cycle
+  // later and the faulty FIFO's late write still leads it by 2.3 ns.
+  localparam int FIFO_LOAD_MAPS = 3;
+  localparam logic [8:0] FIFO_LOAD_ROUTE [FIFO_LOAD_MAPS][LINKS * STREAMS] = '{
+    '{289, 49, 209, 193, 257, 225,  1, 241, 65, 33, 97, 353,  113, 129, 273, 17, 81, 305,  337, 177, 321, 145, 161, 369},
+    '{225, 289, 33, 193, 1, 353,  65, 209, 241, 17, 81, 49,  273, 257, 305, 177, 129, 321,  145, 369, 97, 113, 337, 161},
+    '{305, 257, 337, 81, 161, 145,  65, 225, 129, 177, 369, 353,  193, 113, 17, 33, 209, 97,  49, 1, 241, 289, 321, 273}};
+  localparam string FIFO_LOAD_NAME [FIFO_LOAD_MAPS] = '{"map mutant_link2", "map mutant_link3_carrier1",
+                                                        "map mutant_every_link"};
+  localparam int FIFO_LOAD_LINK [FIFO_LOAD_MAPS] = '{0, 3, 0};
+  localparam int FIFO_LOAD_STREAM [FIFO_LOAD_MAPS] = '{0, 3, 0};
+  localparam int FIFO_LOAD_LINK_OFFSET_PS [LINKS] = '{0, 0, 0, 0};
+  localparam int FIFO_LOAD_CORE_OFFSET_PS = 0;
+
+  // Extended multiblocks over which each map is held and checked
+  localparam int FIFO_LOAD_WINDOW = 8;
+
+  // +fifo_load_map=N holds map N alone
+  int fifo_load_map = 0;
+
+  initial void'($value$plusargs("fifo_load_map=%d", fifo_load_map));
+
+  // Hold each map from a link reset
+  // A map after the first starts from the arbiter states that the one before leaves, because the model gives
+  // every map the same outcome from each arbiter state and staggered link start that it draws. The maps are left
+  // out at other clock offsets than the model's, at which they were not searched.
+  task automatic fifo_load_phase();
+    if (link_offset_ps != FIFO_LOAD_LINK_OFFSET_PS || core_offset_ps != FIFO_LOAD_CORE_OFFSET_PS) begin
+      note("frame FIFO load maps left out at these clock offsets");
+      return;
+    end
+    for (int m = 0; m < FIFO_LOAD_MAPS; m++) begin
+      if (fifo_load_map != 0 && m != fifo_load_map - 1) continue;
+
+      // Stop every link and clear its routes and channels
+      disarm_all();
+      if (jlink_rst_n.or()) begin
+        #(0.77);
+        for (int l = 0; l < LINKS; l++) jlink_rst_n[l] = 1'b0;
+        note("link reset asserted on every link");
+        #(RESET_HOLD_NS);
+      end
+      for (int l = 0; l < LINKS; l++)
+        for (int s = 0; s < STREAMS; s++)
+          if (cfg_route[l][s] != '0) set_route(l, s, '0);
+      for (int ch = 0; ch < CHANNELS; ch++)
+        if (cfg_rs[ch].enable) begin
+          rs_ctrl_t ctrl = cfg_rs[ch];
+          ctrl.enable = 1'b0;
+          set_rs(ch, ctrl);
+        end
+      active_links = ALL_LINKS;
+
+      note($sformatf("%s, link %0d stream %0d at the low end", FIFO_LOAD_NAME[m], FIFO_LOAD_LINK[m],
+                     FIFO_LOAD_STREAM[m]));
+      hold_model_map(FIFO_LOAD_ROUTE[m], FIFO_LOAD_LINK[m], FIFO_LOAD_STREAM[m], FIFO_LOAD_WINDOW,
+                     FIFO_LOAD_NAME[m]);
+    end
+  endtask
+
+  // The maps alone, the first with every arbiter at its reset state
+  task automatic test_fifo_load();
+    start_design(4'b0000);
+    fifo_load_phase();
+  endtask
diff --git a/tb/sbr_tb_stall.svh b/tb/sbr_tb_stall.svh
--- a/tb/sbr_tb_stall.svh
+++ b/tb/sbr_tb_stall.svh
@@ -21,36 +21,26 @@
   // Extended multiblocks over which the stall case is held and checked
   localparam int STALL_WINDOW = 12;
 
-  function automatic route_t stall_route(int link, int stream);
-    return route_t'(STALL_ROUTE[stall_map - 1][STREAMS * link + stream]);
-  endfunction
-
-  // Hold the model's worst stall case and check every carrier at its programmed delay
-  // The links stay in reset until the map is written, so the crossbar meets its first frames with every
-  // arbiter at its reset state, as the model starts. Every routed carrier gets the middle of its range, and the
-  // victim carrier its low end at the worst start, which the even delay before it in its memory gives.
-  task automatic test_stall();
-    int link = STALL_LINK[stall_map - 1];
-    int stream = STALL_STREAM[stall_map - 1];
-    route_t victim;
+  // Hold a route map of the cycle model and check every carrier at its programmed delay
+  // The links are in reset until the map is written, so the crossbar meets their first frames as the model
+  // starts. Every routed carrier gets the middle of its range, and the target carrier its low end at the worst
+  // start, which the even delay before it in its memory gives. Frames dropped at a FIFO and samples of routed
+  // streams missing at CPRI both fail the run.
+  task automatic hold_model_map(logic [8:0] map [LINKS * STREAMS], int link, int stream, int window, string what);
+    route_t routes [LINKS * STREAMS];
+    route_t victim = route_t'(map[STREAMS * link + stream]);
     int overflows [LINKS] = '{default: 0};
     logic [3:0] last_overflow [LINKS] = '{default: 4'd0};
     longint first_emb [LINKS];
     logic [31:0] count;
     int dropped;
 
-    if (stall_map < 1 || stall_map > 2) begin
-      fail($sformatf("no stall map %0d", stall_map));
-      return;
-    end
-    victim = stall_route(link, stream);
-    note($sformatf("stall map %0d", stall_map));
-    start_design(4'b0000);
-    active_links = ALL_LINKS;
+    // Delays first, then routes
+    for (int e = 0; e < LINKS * STREAMS; e++) routes[e] = route_t'(map[e]);
     for (int l = 0; l < LINKS; l++) set_link(l, RELEASE_OFFSET, 1'b0);
     for (int l = 0; l < LINKS; l++)
       for (int s = 0; s < STREAMS; s++) begin
-        route_t route = stall_route(l, s);
+        route_t route = routes[STREAMS * l + s];
         if (route.enable && route != victim) set_delay(route.port, route.carrier, delay_middle(route.carrier, 1'b0));
       end
     set_end_delay(victim.port, victim.carrier, end_min(victim.carrier, 1'b0, link), 1'b0);
@@ -60,16 +50,16 @@
     wait_delays_loaded();
     for (int l = 0; l < LINKS; l++)
       for (int s = 0; s < STREAMS; s++)
-        if (stall_route(l, s).enable) set_route(l, s, stall_route(l, s));
+        if (routes[STREAMS * l + s].enable) set_route(l, s, routes[STREAMS * l + s]);
     for (int l = 0; l < LINKS; l++) jlink_rst_n[l] = 1'b1;
-    note("links out of reset with the stall map written");
+    note($sformatf("links out of reset with %s written", what));
     start_checking(ALL_LINKS);
 
     // Hold the state and count what reaches CPRI
     for (int l = 0; l < LINKS; l++) first_emb[l] = link_emb(l) + 1;
-    note($sformatf("holding the stall case for %0d extended multiblocks", STALL_WINDOW));
+    note($sformatf("holding %s for %0d extended multiblocks", what, window));
     // Poll the 4-bit overflow counts often enough that they cannot wrap unseen
-    while (link_emb(0) < first_emb[0] + STALL_WINDOW + 2) begin
+    while (link_emb(0) < first_emb[0] + window + 2) begin
       #(STALL_POLL_NS);
       for (int l = 0; l < LINKS; l++) begin
         register_read(REG_LINK_COUNT + 16'(l), count);
@@ -78,16 +68,30 @@
       end
     end
     for (int l = 1; l < LINKS; l++)
-      while (link_emb(l) < first_emb[l] + STALL_WINDOW + 2) @(posedge jlink_clk[l]);
+      while (link_emb(l) < first_emb[l] + window + 2) @(posedge jlink_clk[l]);
     for (int l = 0; l < LINKS; l++) begin
       if (overflows[l] != 0) fail($sformatf("link %0d dropped %0d frames at its FIFO", l, overflows[l]));
       dropped = 0;
       for (int s = 0; s < STREAMS; s++)
-        if (stall_route(l, s).enable)
-          dropped += EMB_FRAMES * STALL_WINDOW - stream_frames(l, s, first_emb[l], STALL_WINDOW);
+        if (routes[STREAMS * l + s].enable)
+          dropped += EMB_FRAMES * window - stream_frames(l, s, first_emb[l], window);
       note($sformatf("link %0d: %0d frames dropped, %0d samples of its routed streams missing at CPRI", l,
                      overflows[l], dropped));
       if (dropped != 0) fail($sformatf("link %0d lost %0d samples", l, dropped));
     end
-    wait_slots(EMB_FRAMES, RECOVERY_TIMEOUT_NS, "stall case");
+    wait_slots(EMB_FRAMES, RECOVERY_TIMEOUT_NS, what);
+  endtask
+
+  // Hold the model's worst stall case from reset
+  // The crossbar meets the links' first frames with every arbiter at its reset state.
+  task automatic test_stall();
+    if (stall_map < 1 || stall_map > 2) begin
+      fail($sformatf("no stall map %0d", stall_map));
+      return;
+    end
+    note($sformatf("stall map %0d", stall_map));
+    start_design(4'b0000);
+    active_links = ALL_LINKS;
+    hold_model_map(STALL_ROUTE[stall_map - 1], STALL_LINK[stall_map - 1], STALL_STREAM[stall_map - 1],
+                   STALL_WINDOW, "the stall map");
   endtask
diff --git a/tb/sbr_tb_tests.svh b/tb/sbr_tb_tests.svh
--- a/tb/sbr_tb_tests.svh
+++ b/tb/sbr_tb_tests.svh
@@ -1219,6 +1219,10 @@
     #(SETTLE_NS);
     arm_all();
     wait_slots(2 * EMB_FRAMES, RECOVERY_TIMEOUT_NS, "four links at the stall allowance");
+
+    // Contended maps of the cycle model
+    // Sign-off allows the bench twelve runs, all taken, so the maps end this run.
+    fifo_load_phase();
   endtask
 
   // Program resampler channel 0 at a fixed delay outside the ring and check that its fill reads outside 3 to
diff --git a/tb/sbr_tb_timing.svh b/tb/sbr_tb_timing.svh
--- a/tb/sbr_tb_timing.svh
+++ b/tb/sbr_tb_timing.svh
@@ -127,6 +127,8 @@
       "lanes": return 40000.0;
       "packets": return 40000.0;
       "resampler_grid": return 30000.0;
+      "delays": return 60000.0;
+      "fifo_load": return 40000.0;
       default: return 25000.0;
     endcase
   endfunction
