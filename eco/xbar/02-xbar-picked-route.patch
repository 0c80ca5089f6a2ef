Crossbar: the data select takes each stream's ring and resampler channel from the cycle that its pick read, so a direct route moved in one write in traffic never writes a sample into its old memory at the new carrier's ring

diff --git a/rtl/sbr_xbar.sv b/rtl/sbr_xbar.sv
--- a/rtl/sbr_xbar.sv
+++ b/rtl/sbr_xbar.sv
@@ -103,6 +103,22 @@
     channel_link <= channel_link_next;
   end
 
+  // Ring and channel as the picks saw them
+  // A pick reads the table two cycles before its data are selected. The select takes the ring and channel
+  // from two cycles back too, so a route moved in one write sends each sample whole to its old or its new
+  // slot, never to the old memory at the new carrier's ring.
+  logic [23:0][1:0] picked_ring;
+  logic [23:0][1:0] picked_channel;
+  logic [23:0][1:0] select_ring;
+  logic [23:0][1:0] select_channel;
+
+  always_ff @(posedge clk) begin
+    picked_ring <= route_ring;
+    picked_channel <= route_channel;
+    select_ring <= picked_ring;
+    select_channel <= picked_channel;
+  end
+
   // Requests from registered picks
   // Each link keeps, per memory and for the resampler input, the lowest pending stream of its frame that
   // goes there, so a write waits only for the other carriers of its own memory. The picks are registered
@@ -306,7 +322,7 @@
         for (int s = 0; s < 6; s++) begin
           select = grant_link_q[m][l] & grant_stream_q[m][s];
           if (select) begin
-            memory_address[m][6:5] = memory_address[m][6:5] | route_ring[6*l + s];
+            memory_address[m][6:5] = memory_address[m][6:5] | select_ring[6*l + s];
             memory_data[m] = memory_data[m] | link_data[l][32*s +: 32];
           end
         end
@@ -379,7 +395,7 @@
       for (int s = 0; s < 6; s++) begin
         select = resampler_link_q[l] & resampler_stream_q[s];
         if (select) begin
-          resampler_channel = resampler_channel | route_channel[6*l + s];
+          resampler_channel = resampler_channel | select_channel[6*l + s];
           resampler_data = resampler_data | link_data[l][32*s +: 32];
         end
       end
