Testbench: test=resampler_grid passes the eight streams that no other run resamples through the four channels

diff --git a/tb/sbr_tb_tests.svh b/tb/sbr_tb_tests.svh
--- a/tb/sbr_tb_tests.svh
+++ b/tb/sbr_tb_tests.svh
@@ -1246,8 +1246,66 @@
       fail($sformatf("rs_delay %0d: %0d faults counted in %0d output periods", delay, counted, periods));
   endtask
 
+  // Resample the streams that no other run resamples
+  // Each channel is stopped at its own slot before its stream changes, and its slot is checked again only after
+  // the new stream has filled it. The other routes of the run keep their traffic.
+  task automatic resample_rest_phase();
+    note("streams that no other run resamples");
+
+    // Start links 2 and 3, which the second round needs
+    active_links = 4'b1111;
+    for (int l = 2; l < LINKS; l++) begin
+      jlink_rst_n[l] = 1'b1;
+      set_link(l, RELEASE_OFFSET, 1'b0);
+    end
+
+    // Clear the direct routes into the channels' slots
+    disarm_all();
+    /*verilator unroll_disable*/
+    for (int l = 0; l < LINKS; l++)
+      for (int s = 0; s < STREAMS; s++)
+        if (cfg_route[l][s].enable && !cfg_route[l][s].resampled && cfg_route[l][s].port == RS_REST_PORT
+            && cfg_route[l][s].carrier < CHANNELS)
+          set_route(l, s, '0);
+
+    // Give the channels' slots their delays
+    for (int ch = 0; ch < CHANNELS; ch++) set_delay(RS_REST_PORT, ch, delay_middle(ch, 1'b1));
+    wait_delays_loaded();
+
+    /*verilator unroll_disable*/
+    for (int round = 0; round < RS_REST_ROUNDS; round++) begin
+      // Stop every channel and clear the routes into it
+      disarm_all();
+      for (int ch = 0; ch < CHANNELS; ch++)
+        if (cfg_rs[ch].enable) begin
+          rs_ctrl_t ctrl = cfg_rs[ch];
+          ctrl.enable = 1'b0;
+          set_rs(ch, ctrl);
+        end
+      /*verilator unroll_disable*/
+      for (int l = 0; l < LINKS; l++)
+        for (int s = 0; s < STREAMS; s++)
+          if (cfg_route[l][s].resampled) set_route(l, s, '0);
+      if (round > 0) wait_released(4'b1100, RELEASE_TIMEOUT_NS);
+
+      // Route this round's streams through the four channels
+      /*verilator unroll_disable*/
+      for (int ch = 0; ch < CHANNELS; ch++) begin
+        int link = RS_REST_LINK[CHANNELS * round + ch];
+        int stream = RS_REST_STREAM[CHANNELS * round + ch];
+        set_rs(ch, rs_channel(RS_REST_PORT, ch, rs_delay, RS_REST_FRACTION, 1'b0));
+        set_route(link, stream, resampled_route(ch));
+        note($sformatf("link %0d stream %0d through channel %0d to port %0d carrier %0d", link, stream, ch,
+                       RS_REST_PORT, ch));
+      end
+      #(SETTLE_NS + rs_fill_ns());
+      arm_all();
+      wait_slots(EMB_FRAMES, RECOVERY_TIMEOUT_NS, $sformatf("resampled streams, round %0d", round));
+    end
+  endtask
+
   // On-grid carrier through the resampler at a step of one and a fraction of 0.25, across resets, then a channel
-  // stopped and moved in traffic
+  // stopped and moved in traffic, and last the streams that no other run resamples
   task automatic test_resampler_grid();
     stream_smooth[0][0] = 1'b1;
     start_design(4'b0001);
@@ -1278,4 +1336,7 @@
 
     // Stop and move a channel in traffic
     retarget_phase();
+
+    // Resample the remaining streams
+    resample_rest_phase();
   endtask
diff --git a/tb/sbr_tb_timing.svh b/tb/sbr_tb_timing.svh
--- a/tb/sbr_tb_timing.svh
+++ b/tb/sbr_tb_timing.svh
@@ -98,6 +98,15 @@
   localparam int TRIM_SKIP_LIMIT = 2 * EMB_FRAMES;
   localparam real TRIM_LEAD_MAX_NS = 400.0;
 
+  // Streams that no other run passes through the resampler
+  // test=resampler_grid takes them four at a time, channel ch onto carrier ch of RS_REST_PORT, and starts links 2
+  // and 3 for the second round. A fraction of 0.25 brings all four taps of every stream to the port.
+  localparam int RS_REST_ROUNDS = 2;
+  localparam int RS_REST_LINK [RS_REST_ROUNDS * CHANNELS] = '{0, 1, 1, 1, 1, 1, 2, 3};
+  localparam int RS_REST_STREAM [RS_REST_ROUNDS * CHANNELS] = '{4, 0, 1, 3, 4, 5, 5, 4};
+  localparam int RS_REST_PORT = 2;
+  localparam int RS_REST_FRACTION = 16'h4000;
+
   // Reset and response timing
   // A core reset in mid-traffic is held long enough for a link FIFO that missed it to fill and drop frames.
   localparam int CORE_RESET_STRETCH = 32;
@@ -117,6 +126,7 @@
       "latency": return 40000.0;
       "lanes": return 40000.0;
       "packets": return 40000.0;
+      "resampler_grid": return 30000.0;
       default: return 25000.0;
     endcase
   endfunction
