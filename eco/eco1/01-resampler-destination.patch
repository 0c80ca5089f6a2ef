Resampler outputs carry the port and carrier that RS_CTRL held at their lookup

diff --git a/rtl/sbr_resampler.sv b/rtl/sbr_resampler.sv
index f4afebb..4aaa329 100644
--- a/rtl/sbr_resampler.sv
+++ b/rtl/sbr_resampler.sv
@@ -362,6 +362,8 @@ module sbr_resampler (
   logic        look_valid;
   logic        look_fault;
   logic [1:0]  look_channel;
+  logic [1:0]  look_port;
+  logic [2:0]  look_carrier;
   logic [5:0]  look_index;
   logic [3:0]  look_start;
   logic [15:0] look_fraction;
@@ -376,10 +378,14 @@ module sbr_resampler (
     end
   end
 
+  // Take the port and carrier at the lookup and carry them with the output, so that an RS_CTRL write
+  // reaches only outputs of later counts.
   always_ff @(posedge clk) begin
     if (lookup) begin
       look_fault <= lookup_fault;
       look_channel <= lookup_channel;
+      look_port <= ch_port[2*lookup_channel +: 2];
+      look_carrier <= ch_carrier[3*lookup_channel +: 3];
       look_index <= count_value;
       look_start <= lookup_position[3:0] - 4'd1;
       look_fraction <= lookup_fraction;
@@ -419,6 +425,8 @@ module sbr_resampler (
   logic        issue_valid;
   logic        issue_quadrature;
   logic [1:0]  issue_channel;
+  logic [1:0]  issue_port;
+  logic [2:0]  issue_carrier;
   logic [5:0]  issue_index;
   logic [15:0] issue_fraction;
 
@@ -438,6 +446,8 @@ module sbr_resampler (
   always_ff @(posedge clk) begin
     if (look_valid) begin
       issue_channel <= look_channel;
+      issue_port <= look_port;
+      issue_carrier <= look_carrier;
       issue_index <= look_index;
       issue_fraction <= look_fraction;
     end
@@ -467,6 +477,8 @@ module sbr_resampler (
   logic [10:1]       stage_valid;
   logic [10:1]       stage_quadrature;
   logic [10:1][1:0]  stage_channel;
+  logic [10:1][1:0]  stage_port;
+  logic [10:1][2:0]  stage_carrier;
   logic [10:1][5:0]  stage_index;
   logic [6:1][15:0]  stage_fraction;
   logic [8:1][15:0]  stage_centre;
@@ -482,6 +494,8 @@ module sbr_resampler (
   always_ff @(posedge clk) begin
     stage_quadrature <= {stage_quadrature[9:1], issue_quadrature};
     stage_channel <= {stage_channel[9:1], issue_channel};
+    stage_port <= {stage_port[9:1], issue_port};
+    stage_carrier <= {stage_carrier[9:1], issue_carrier};
     stage_index <= {stage_index[9:1], issue_index};
     stage_fraction <= {stage_fraction[5:1], issue_fraction};
     stage_centre <= {stage_centre[7:1], taps[1]};
@@ -667,7 +681,7 @@ module sbr_resampler (
 
   assign push = stage_valid[10] && stage_quadrature[10];
   assign push_channel = stage_channel[10];
-  assign push_entry = {ch_port[2*push_channel +: 2], ch_carrier[3*push_channel +: 3], stage_index[10], held_in_phase, sample_y};
+  assign push_entry = {stage_port[10], stage_carrier[10], stage_index[10], held_in_phase, sample_y};
 
   // Queue the outputs, entry 0 driving the ports
   logic [3:0]       queue_valid;
