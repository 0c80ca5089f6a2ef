Testbench: test=resampler_grid and test=retarget move link 0 stream 5 from port 0 carrier 5 to port 2 carrier 3 in one write while link 0 runs, timed between the pick and the select of that stream in memory B, and check the old carrier's cut, the new carrier's first frame and every other carrier through the move

diff --git a/tb/sbr_tb_cpri.svh b/tb/sbr_tb_cpri.svh
--- a/tb/sbr_tb_cpri.svh
+++ b/tb/sbr_tb_cpri.svh
@@ -56,6 +56,7 @@
   longint slot_last_good [SLOTS];
   longint slot_cut_sample [SLOTS];
   bit slot_starting [SLOTS] = '{default: 1'b0};
+  longint slot_first_sample [SLOTS];
   int ending_link [SLOTS];
   int ending_stream [SLOTS];
   int ending_fraction [SLOTS];
@@ -309,6 +310,7 @@
         if (!new_source_shows(slot, absolute, {i15, q15})) return;
         slot_starting[slot] = 1'b0;
         slot_ending[slot] = 1'b0;
+        slot_first_sample[slot] = absolute;
         note($sformatf("port %0d carrier %0d: first sample of link %0d stream %0d at sample %0d", slot / CARRIERS,
                        slot % CARRIERS, link, stream, absolute));
       end
diff --git a/tb/sbr_tb_retarget.svh b/tb/sbr_tb_retarget.svh
--- a/tb/sbr_tb_retarget.svh
+++ b/tb/sbr_tb_retarget.svh
@@ -1,4 +1,4 @@
-// Resampler channel stopped and moved in traffic
+// Resampler channel stopped and moved, and a direct route moved, in traffic
 
   // Wait after the response to a write that stops a channel before a direct route takes its old slot
   // +reuse_wait_ns=T moves it for a run that must fail.
@@ -117,10 +117,84 @@
     #(SETTLE_NS + rs_fill_ns());
     arm_slot(THIRD_SLOT);
     wait_slots(EMB_FRAMES, RECOVERY_TIMEOUT_NS, "channel 0 at port 3 carrier 2");
+
+    // Move a direct route in one write
+    route_move_phase();
   endtask
 
-  // The channel moves alone, from the start of a run
+  // The channel and the direct route move alone, from the start of a run
   task automatic test_retarget();
     start_design(4'b0001);
     retarget_phase();
   endtask
+
+  // Newest frame that a link has released by a time
+  function automatic longint frame_released(int link, real time_ns);
+    longint emb = link_emb(link) + 1;
+    while (emb > 0 && release_time(link, emb) > time_ns) emb--;
+    return EMB_FRAMES * emb + longint'($floor((time_ns - release_time(link, emb)) / (1.5 * link_period[link])));
+  endfunction
+
+  // Move link 0 stream 5 from port 0 carrier 5 to port 2 carrier 3 in one write while link 0 runs
+  // Carriers 3 and 4 of port 0 share memory B with carrier 5, and link 0 writes them before stream 5 in every
+  // frame. The write is issued MOVE_LAG_NS after link 0 edge MOVE_CYCLE of a multiblock, so that the route
+  // changes between the pick of stream 5 for memory B and its select at every core clock phase (any lag from
+  // 1.75 to 2.5 ns does), in a frame of index 4, which no full-scale sample takes. A select that read the new
+  // carrier's ring would write that sample into carrier 3's ring after carrier 3's own, and port 0 would send it.
+  localparam int MOVE_CYCLE = 20;
+  localparam real MOVE_LAG_NS = 2.1;
+
+  task automatic route_move_phase();
+    localparam int OLD_SLOT = 5;
+    localparam int NEW_SLOT = CARRIERS * 2 + 3;
+    longint cycle;
+    real deadline;
+    longint request_frame;
+    longint response_frame;
+    longint last_frame;
+    longint first_frame;
+
+    // Load the new carrier's delay
+    note("direct route moves");
+    set_delay(2, 3, delay_middle(3, 1'b0));
+    wait_delays_loaded();
+
+    // Write the route at its place in link 0's multiblock
+    cycle = link_cycle[0] + 2;
+    cycle += ((MOVE_CYCLE - cycle) % EMB_CYCLES + EMB_CYCLES) % EMB_CYCLES;
+    #(link_edge_time(0, cycle) + MOVE_LAG_NS - $realtime);
+    end_slot(OLD_SLOT);
+    request_frame = frame_released(0, $realtime);
+    set_route(0, 5, direct_route(2, 3));
+    response_frame = frame_released(0, $realtime);
+    map_slots();
+    start_slot(NEW_SLOT);
+    note($sformatf("link 0 stream 5 moved to port 2 carrier 3 in one write, link 0 releasing frames %0d to %0d",
+                   request_frame, response_frame));
+
+    // The old carrier ends where the new one starts
+    // The frame in the crossbar at the change may go to either carrier or to both. A frame is written at most
+    // 21.3 ns after its release, under three frame periods, so the last one at the old carrier was released
+    // no earlier than three frames before the request.
+    deadline = $realtime + RECOVERY_TIMEOUT_NS;
+    while ((!slot_cut[OLD_SLOT] || slot_starting[NEW_SLOT]) && $realtime < deadline) #(100);
+    if (!slot_cut[OLD_SLOT] || slot_starting[NEW_SLOT]) begin
+      fail($sformatf("direct move: port 0 carrier 5 %s, port 2 carrier 3 %s", slot_cut[OLD_SLOT] ? "cut" :
+                     "shows no cut", slot_starting[NEW_SLOT] ? "never shows link 0 stream 5" : "started"));
+      return;
+    end
+    last_frame = slot_last_good[OLD_SLOT] - ending_offset[OLD_SLOT];
+    first_frame = slot_first_sample[NEW_SLOT] - slot_offset[NEW_SLOT];
+    note($sformatf("direct move: port 0 carrier 5 ends with frame %0d, port 2 carrier 3 starts with frame %0d",
+                   last_frame, first_frame));
+    if (first_frame > last_frame + 1)
+      fail($sformatf("direct move: frames %0d to %0d of link 0 stream 5 reach neither carrier", last_frame + 1,
+                     first_frame - 1));
+    if (first_frame < last_frame)
+      fail($sformatf("direct move: port 2 carrier 3 starts with frame %0d, before port 0 carrier 5 ends",
+                     first_frame));
+    if (last_frame < request_frame - 3 || last_frame > response_frame)
+      fail($sformatf("direct move: port 0 carrier 5 ends with frame %0d, outside %0d to %0d", last_frame,
+                     request_frame - 3, response_frame));
+    wait_slots(EMB_FRAMES, RECOVERY_TIMEOUT_NS, "link 0 stream 5 at port 2 carrier 3");
+  endtask
