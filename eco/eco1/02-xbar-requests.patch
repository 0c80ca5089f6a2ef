Crossbar: each link requests every target of its pending streams from its frame register

diff --git a/rtl/sbr_xbar.sv b/rtl/sbr_xbar.sv
index 45db847..62d5965 100644
--- a/rtl/sbr_xbar.sv
+++ b/rtl/sbr_xbar.sv
@@ -103,15 +103,16 @@ module sbr_xbar (
     channel_link <= channel_link_next;
   end
 
-  // Stream requests, one register per link
-  wire [3:0]       request_valid;
-  wire [3:0][8:0]  request_target;
-  wire [3:0][6:0]  request_address;
-  wire [3:0]       request_upper;
-  wire [3:0][31:0] request_data;
-  wire [3:0][1:0]  request_channel;
-  wire [3:0][5:0]  request_index;
-  logic [3:0]      granted;
+  // Requests straight from the frame registers
+  // Each link asks every memory and the resampler input that one of its pending streams targets, with
+  // the lowest such stream, so a write waits only for the other carriers of its own memory.
+  localparam int TARGETS = 9;
+
+  logic [3:0][TARGETS-1:0]      link_request;
+  logic [3:0][TARGETS-1:0][5:0] link_pick;
+  logic [3:0][191:0]            link_data;
+  logic [3:0][5:0]              link_index;
+  logic [3:0][5:0]              link_granted;
 
   for (genvar l = 0; l < 4; l++) begin : g_link
     logic         frame_valid;
@@ -123,23 +124,8 @@ module sbr_xbar (
     logic         frame_clock;
     logic [5:0]   stream_active;
     logic [5:0]   candidates;
-    logic [5:0]   pick;
     logic [5:0]   remaining;
-    logic         advance;
     logic         frame_done;
-    logic         next_valid;
-    logic [8:0]   next_target;
-    logic [1:0]   next_ring;
-    logic [1:0]   next_channel;
-    logic [31:0]  next_data;
-    logic         request_clock;
-    logic         valid_q;
-    logic [8:0]   target_q;
-    logic [6:0]   address_q;
-    logic         upper_q;
-    logic [31:0]  data_q;
-    logic [1:0]   channel_q;
-    logic [5:0]   index_q;
 
     assign transfer = smp_valid[l] & ready_q;
     assign smp_ready[l] = ready_q;
@@ -157,77 +143,48 @@ module sbr_xbar (
       frame_index <= smp_index[l];
     end
 
-    // Pick the lowest enabled stream not yet issued
+    // Pick the lowest enabled stream not yet written for each target
     assign stream_active = route_active[6*l +: 6];
-    assign candidates = pending & stream_active;
-    assign pick = candidates & (~candidates + 6'd1);
-    assign remaining = candidates & ~pick;
-    assign next_valid = frame_valid & (candidates != 6'd0);
+    assign candidates = frame_valid ? pending & stream_active : 6'd0;
 
     always_comb begin
-      next_target = '0;
-      next_ring = '0;
-      next_channel = '0;
-      next_data = '0;
-      for (int s = 0; s < 6; s++) begin
-        if (pick[s]) begin
-          next_target = next_target | route_target[6*l + s];
-          next_ring = next_ring | route_ring[6*l + s];
-          next_channel = next_channel | route_channel[6*l + s];
-          next_data = next_data | frame_data[32*s +: 32];
+      logic [8:0] target;
+      logic [5:0] wanted;
+      for (int t = 0; t < TARGETS; t++) begin
+        for (int s = 0; s < 6; s++) begin
+          target = route_target[6*l + s];
+          wanted[s] = candidates[s] & target[t];
         end
+        link_pick[l][t] = wanted & (~wanted + 6'd1);
+        link_request[l][t] = wanted != 6'd0;
       end
     end
 
-    // Advance the serializer
-    assign advance = ~valid_q | granted[l];
-    assign frame_done = ~frame_valid | (candidates == 6'd0) | (advance & (remaining == 6'd0));
+    assign link_data[l] = frame_data;
+    assign link_index[l] = frame_index;
+
+    // Retire the streams granted in this cycle
+    // The frame register holds the data until the last grant, so the next frame is taken after it.
+    assign remaining = candidates & ~link_granted[l];
+    assign frame_done = ~frame_valid | (remaining == 6'd0);
 
     always_ff @(posedge clk) begin
       if (rst) begin
         frame_valid <= 1'b0;
         pending <= '0;
         ready_q <= 1'b0;
-        valid_q <= 1'b0;
       end else begin
         if (transfer) begin
           frame_valid <= 1'b1;
           pending <= 6'h3f;
         end else if (frame_done) begin
           frame_valid <= 1'b0;
-        end else if (advance) begin
+        end else begin
           pending <= remaining;
         end
         ready_q <= ~transfer & (~frame_valid | frame_done);
-        if (advance)
-          valid_q <= next_valid;
       end
     end
-
-    // Hold the request until it is granted
-    sbr_clock_gate u_request_gate (
-      .clk     (clk),
-      .enable  (advance),
-      .scan_en (scan_en),
-      .gclk    (request_clock)
-    );
-
-    always_ff @(posedge request_clock) begin
-      target_q <= next_target;
-      address_q <= {next_ring, frame_index[5:1]};
-      upper_q <= frame_index[0];
-      data_q <= next_data;
-      channel_q <= next_channel;
-      index_q <= frame_index;
-    end
-
-    assign request_valid[l] = valid_q;
-    assign request_target[l] = target_q;
-    assign request_address[l] = address_q;
-    assign request_upper[l] = upper_q;
-    assign request_data[l] = data_q;
-    assign request_channel[l] = channel_q;
-    assign request_index[l] = index_q;
   end
 
   // Register the resampler output
@@ -264,14 +221,12 @@ module sbr_xbar (
   logic [31:0] write_data_q [8];
 
   always_comb begin
-    logic [8:0] target;
     logic [3:0] request;
     logic [3:0] grant;
+    logic       select;
     for (int m = 0; m < 8; m++) begin
-      for (int l = 0; l < 4; l++) begin
-        target = request_target[l];
-        request[l] = request_valid[l] & target[m];
-      end
+      for (int l = 0; l < 4; l++)
+        request[l] = link_request[l][m];
       memory_request[m] = request;
       memory_resampler[m] = rs_valid_q & rs_target_q[m];
       grant = memory_resampler[m] ? 4'b0000 : round_robin(request, memory_last[m]);
@@ -281,9 +236,15 @@ module sbr_xbar (
       memory_data[m] = memory_resampler[m] ? rs_data_q : 32'd0;
       for (int l = 0; l < 4; l++) begin
         if (grant[l]) begin
-          memory_address[m] = memory_address[m] | request_address[l];
-          memory_upper[m] = memory_upper[m] | request_upper[l];
-          memory_data[m] = memory_data[m] | request_data[l];
+          memory_address[m][4:0] = memory_address[m][4:0] | link_index[l][5:1];
+          memory_upper[m] = memory_upper[m] | link_index[l][0];
+        end
+        for (int s = 0; s < 6; s++) begin
+          select = grant[l] & link_pick[l][m][s];
+          if (select) begin
+            memory_address[m][6:5] = memory_address[m][6:5] | route_ring[6*l + s];
+            memory_data[m] = memory_data[m] | link_data[l][32*s +: 32];
+          end
         end
       end
     end
@@ -323,20 +284,22 @@ module sbr_xbar (
   logic [31:0] resampler_data;
 
   always_comb begin
-    logic [8:0] target;
-    for (int l = 0; l < 4; l++) begin
-      target = request_target[l];
-      resampler_request[l] = request_valid[l] & target[RESAMPLER];
-    end
+    logic select;
+    for (int l = 0; l < 4; l++)
+      resampler_request[l] = link_request[l][RESAMPLER];
     resampler_grant = round_robin(resampler_request, resampler_last);
     resampler_channel = '0;
     resampler_index = '0;
     resampler_data = '0;
     for (int l = 0; l < 4; l++) begin
-      if (resampler_grant[l]) begin
-        resampler_channel = resampler_channel | request_channel[l];
-        resampler_index = resampler_index | request_index[l];
-        resampler_data = resampler_data | request_data[l];
+      if (resampler_grant[l])
+        resampler_index = resampler_index | link_index[l];
+      for (int s = 0; s < 6; s++) begin
+        select = resampler_grant[l] & link_pick[l][RESAMPLER][s];
+        if (select) begin
+          resampler_channel = resampler_channel | route_channel[6*l + s];
+          resampler_data = resampler_data | link_data[l][32*s +: 32];
+        end
       end
     end
   end
@@ -355,11 +318,14 @@ module sbr_xbar (
     rs_in_data <= resampler_data;
   end
 
-  // Grants back to the serializers
+  // Grants back to the links, one stream per target
   always_comb begin
-    granted = resampler_grant;
-    for (int m = 0; m < 8; m++)
-      granted = granted | memory_grant[m];
+    for (int l = 0; l < 4; l++) begin
+      link_granted[l] = resampler_grant[l] ? link_pick[l][RESAMPLER] : 6'd0;
+      for (int m = 0; m < 8; m++)
+        if (memory_grant[m][l])
+          link_granted[l] = link_granted[l] | link_pick[l][m];
+    end
   end
 
   // Restart a resampler channel when the link feeding it releases again
