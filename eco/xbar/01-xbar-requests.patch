Crossbar: each link requests every target of its pending streams from registered picks, and each memory selects the granted stream's data one cycle after its grant

diff --git a/rtl/sbr_xbar.sv b/rtl/sbr_xbar.sv
index 45db847..20312fe 100644
--- a/rtl/sbr_xbar.sv
+++ b/rtl/sbr_xbar.sv
@@ -103,15 +103,18 @@ module sbr_xbar (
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
+  // Requests from registered picks
+  // Each link keeps, per memory and for the resampler input, the lowest pending stream of its frame that
+  // goes there, so a write waits only for the other carriers of its own memory. The picks are registered
+  // with their successors worked out beside them, so the arbiters start at flops.
+  localparam int TARGETS = 9;
+
+  logic [3:0][TARGETS-1:0]      link_request;
+  logic [3:0][TARGETS-1:0]      link_last;
+  logic [3:0][TARGETS-1:0][5:0] link_pick;
+  logic [3:0][TARGETS-1:0]      link_granted;
+  logic [3:0][191:0]            link_data;
+  logic [3:0][5:0]              link_index;
 
   for (genvar l = 0; l < 4; l++) begin : g_link
     logic         frame_valid;
@@ -123,23 +126,14 @@ module sbr_xbar (
     logic         frame_clock;
     logic [5:0]   stream_active;
     logic [5:0]   candidates;
-    logic [5:0]   pick;
-    logic [5:0]   remaining;
-    logic         advance;
+    logic [5:0]   retired;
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
+    logic [5:0]   streams;
+    logic [TARGETS-1:0][5:0] pick_q;
+    logic [TARGETS-1:0]      request_q;
+    logic [TARGETS-1:0][5:0] pick_held;
+    logic [TARGETS-1:0][5:0] pick_after;
+    logic [TARGETS-1:0]      request_held;
 
     assign transfer = smp_valid[l] & ready_q;
     assign smp_ready[l] = ready_q;
@@ -157,88 +151,89 @@ module sbr_xbar (
       frame_index <= smp_index[l];
     end
 
-    // Pick the lowest enabled stream not yet issued
+    // Work out each target's next pick, for a held request and for a granted one
+    // An idle link keeps the first picks of a new frame ready, from every enabled stream, so only the
+    // requests wait for the transfer.
     assign stream_active = route_active[6*l +: 6];
-    assign candidates = pending & stream_active;
-    assign pick = candidates & (~candidates + 6'd1);
-    assign remaining = candidates & ~pick;
-    assign next_valid = frame_valid & (candidates != 6'd0);
+    assign candidates = frame_valid ? pending & stream_active : 6'd0;
+    assign streams = frame_valid ? candidates : stream_active;
 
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
+      logic [5:0] held;
+      logic [5:0] after;
+      for (int t = 0; t < TARGETS; t++) begin
+        for (int s = 0; s < 6; s++) begin
+          target = route_target[6*l + s];
+          wanted[s] = candidates[s] & target[t];
+          held[s] = streams[s] & target[t];
         end
+        after = wanted & ~pick_q[t];
+        pick_held[t] = held & (~held + 6'd1);
+        pick_after[t] = after & (~after + 6'd1);
+        request_held[t] = (frame_valid | transfer) & (held != 6'd0);
+        link_last[l][t] = after == 6'd0;
       end
     end
 
-    // Advance the serializer
-    assign advance = ~valid_q | granted[l];
-    assign frame_done = ~frame_valid | (candidates == 6'd0) | (advance & (remaining == 6'd0));
+    assign link_pick[l] = pick_q;
+    assign link_request[l] = request_q;
+    assign link_data[l] = frame_data;
+    assign link_index[l] = frame_index;
+
+    // Retire the streams granted in this cycle
+    // The frame is done when every target that requests takes its last stream now. Its data are selected
+    // one cycle after the grant, and the next frame loads one edge after ready_q, so the frame register
+    // still holds them.
+    always_comb begin
+      logic done;
+      retired = '0;
+      done = 1'b1;
+      for (int t = 0; t < TARGETS; t++) begin
+        if (link_granted[l][t])
+          retired = retired | pick_q[t];
+        done = done & (~request_q[t] | (link_granted[l][t] & link_last[l][t]));
+      end
+      frame_done = ~frame_valid | done;
+    end
 
     always_ff @(posedge clk) begin
       if (rst) begin
         frame_valid <= 1'b0;
         pending <= '0;
         ready_q <= 1'b0;
-        valid_q <= 1'b0;
+        pick_q <= '0;
+        request_q <= '0;
       end else begin
-        if (transfer) begin
-          frame_valid <= 1'b1;
-          pending <= 6'h3f;
-        end else if (frame_done) begin
-          frame_valid <= 1'b0;
-        end else if (advance) begin
-          pending <= remaining;
+        frame_valid <= transfer | ~frame_done;
+        pending <= transfer ? 6'h3f : candidates & ~retired;
+        ready_q <= ~transfer & frame_done;
+        for (int t = 0; t < TARGETS; t++) begin
+          if (link_granted[l][t] & frame_valid) begin
+            pick_q[t] <= pick_after[t];
+            request_q[t] <= ~link_last[l][t];
+          end else begin
+            pick_q[t] <= pick_held[t];
+            request_q[t] <= request_held[t];
+          end
         end
-        ready_q <= ~transfer & (~frame_valid | frame_done);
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
-  // It has priority at every memory, so it never waits.
+  // It has priority at every memory, so it never waits. The arbiters reserve its memory one cycle ahead,
+  // from the resampler's output queue, because link writes are selected one cycle after their grant.
   logic        rs_valid_q;
   logic [7:0]  rs_target_q;
   logic [6:0]  rs_address_q;
   logic        rs_upper_q;
   logic [31:0] rs_data_q;
+  logic [7:0]  rs_target_next;
 
   assign rs_out_ready = 1'b1;
+  assign rs_target_next = rs_out_valid ? memory_of(rs_out_port, rs_out_carrier) : 8'd0;
 
   always_ff @(posedge clk) begin
     if (rst)
@@ -255,6 +250,8 @@ module sbr_xbar (
   logic [1:0]  memory_last [8];
   logic [3:0]  memory_request [8];
   logic [3:0]  memory_grant [8];
+  logic [3:0]  grant_link_q [8];
+  logic [5:0]  grant_stream_q [8];
   logic [7:0]  memory_resampler;
   logic [6:0]  memory_address [8];
   logic [7:0]  memory_upper;
@@ -264,26 +261,54 @@ module sbr_xbar (
   logic [31:0] write_data_q [8];
 
   always_comb begin
-    logic [8:0] target;
     logic [3:0] request;
-    logic [3:0] grant;
     for (int m = 0; m < 8; m++) begin
-      for (int l = 0; l < 4; l++) begin
-        target = request_target[l];
-        request[l] = request_valid[l] & target[m];
-      end
+      for (int l = 0; l < 4; l++)
+        request[l] = link_request[l][m];
       memory_request[m] = request;
+      memory_grant[m] = rs_target_next[m] ? 4'b0000 : round_robin(request, memory_last[m]);
+    end
+  end
+
+  // Register each grant with its stream
+  always_ff @(posedge clk) begin
+    logic [5:0] stream;
+    for (int m = 0; m < 8; m++) begin
+      stream = '0;
+      for (int l = 0; l < 4; l++)
+        if (memory_grant[m][l])
+          stream = stream | link_pick[l][m];
+      if (rst) begin
+        grant_link_q[m] <= '0;
+        memory_last[m] <= 2'd3;
+      end else begin
+        grant_link_q[m] <= memory_grant[m];
+        if (memory_grant[m] != 4'd0)
+          memory_last[m] <= index_of(memory_grant[m]);
+      end
+      grant_stream_q[m] <= stream;
+    end
+  end
+
+  // Select the granted stream from its frame register
+  always_comb begin
+    logic select;
+    for (int m = 0; m < 8; m++) begin
       memory_resampler[m] = rs_valid_q & rs_target_q[m];
-      grant = memory_resampler[m] ? 4'b0000 : round_robin(request, memory_last[m]);
-      memory_grant[m] = grant;
       memory_address[m] = memory_resampler[m] ? rs_address_q : 7'd0;
       memory_upper[m] = memory_resampler[m] & rs_upper_q;
       memory_data[m] = memory_resampler[m] ? rs_data_q : 32'd0;
       for (int l = 0; l < 4; l++) begin
-        if (grant[l]) begin
-          memory_address[m] = memory_address[m] | request_address[l];
-          memory_upper[m] = memory_upper[m] | request_upper[l];
-          memory_data[m] = memory_data[m] | request_data[l];
+        if (grant_link_q[m][l]) begin
+          memory_address[m][4:0] = memory_address[m][4:0] | link_index[l][5:1];
+          memory_upper[m] = memory_upper[m] | link_index[l][0];
+        end
+        for (int s = 0; s < 6; s++) begin
+          select = grant_link_q[m][l] & grant_stream_q[m][s];
+          if (select) begin
+            memory_address[m][6:5] = memory_address[m][6:5] | route_ring[6*l + s];
+            memory_data[m] = memory_data[m] | link_data[l][32*s +: 32];
+          end
         end
       end
     end
@@ -292,14 +317,10 @@ module sbr_xbar (
   // Rising-edge write registers, one beside each falling-edge launch register
   always_ff @(posedge clk) begin
     for (int m = 0; m < 8; m++) begin
-      if (rst) begin
+      if (rst)
         mem_wr_enable[m] <= 1'b0;
-        memory_last[m] <= 2'd3;
-      end else begin
-        mem_wr_enable[m] <= memory_resampler[m] | (memory_request[m] != 4'd0);
-        if (memory_grant[m] != 4'd0)
-          memory_last[m] <= index_of(memory_grant[m]);
-      end
+      else
+        mem_wr_enable[m] <= memory_resampler[m] | (grant_link_q[m] != 4'd0);
       mem_wr_address[m] <= memory_address[m];
       write_upper_q[m] <= memory_upper[m];
       write_lower_q[m] <= ~memory_upper[m];
@@ -318,48 +339,70 @@ module sbr_xbar (
   logic [3:0]  resampler_request;
   logic [3:0]  resampler_grant;
   logic [1:0]  resampler_last;
+  logic [3:0]  resampler_link_q;
+  logic [5:0]  resampler_stream_q;
   logic [1:0]  resampler_channel;
   logic [5:0]  resampler_index;
   logic [31:0] resampler_data;
 
   always_comb begin
-    logic [8:0] target;
-    for (int l = 0; l < 4; l++) begin
-      target = request_target[l];
-      resampler_request[l] = request_valid[l] & target[RESAMPLER];
-    end
+    for (int l = 0; l < 4; l++)
+      resampler_request[l] = link_request[l][RESAMPLER];
     resampler_grant = round_robin(resampler_request, resampler_last);
+  end
+
+  always_ff @(posedge clk) begin
+    logic [5:0] stream;
+    stream = '0;
+    for (int l = 0; l < 4; l++)
+      if (resampler_grant[l])
+        stream = stream | link_pick[l][RESAMPLER];
+    if (rst) begin
+      resampler_link_q <= '0;
+      resampler_last <= 2'd3;
+    end else begin
+      resampler_link_q <= resampler_grant;
+      if (resampler_request != 4'd0)
+        resampler_last <= index_of(resampler_grant);
+    end
+    resampler_stream_q <= stream;
+  end
+
+  always_comb begin
+    logic select;
     resampler_channel = '0;
     resampler_index = '0;
     resampler_data = '0;
     for (int l = 0; l < 4; l++) begin
-      if (resampler_grant[l]) begin
-        resampler_channel = resampler_channel | request_channel[l];
-        resampler_index = resampler_index | request_index[l];
-        resampler_data = resampler_data | request_data[l];
+      if (resampler_link_q[l])
+        resampler_index = resampler_index | link_index[l];
+      for (int s = 0; s < 6; s++) begin
+        select = resampler_link_q[l] & resampler_stream_q[s];
+        if (select) begin
+          resampler_channel = resampler_channel | route_channel[6*l + s];
+          resampler_data = resampler_data | link_data[l][32*s +: 32];
+        end
       end
     end
   end
 
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst)
       rs_in_valid <= 1'b0;
-      resampler_last <= 2'd3;
-    end else begin
-      rs_in_valid <= resampler_request != 4'd0;
-      if (resampler_request != 4'd0)
-        resampler_last <= index_of(resampler_grant);
-    end
+    else
+      rs_in_valid <= resampler_link_q != 4'd0;
     rs_in_channel <= resampler_channel;
     rs_in_index <= resampler_index;
     rs_in_data <= resampler_data;
   end
 
-  // Grants back to the serializers
+  // Grants back to the links
   always_comb begin
-    granted = resampler_grant;
-    for (int m = 0; m < 8; m++)
-      granted = granted | memory_grant[m];
+    for (int l = 0; l < 4; l++) begin
+      for (int m = 0; m < 8; m++)
+        link_granted[l][m] = memory_grant[m][l];
+      link_granted[l][RESAMPLER] = resampler_grant[l];
+    end
   end
 
   // Restart a resampler channel when the link feeding it releases again
