Release 1.2 fix: the winner unit bins nothing until the capture unit has seen a field start.

--- a/rtl/estimator.sv
+++ b/rtl/estimator.sv
@@ -15,6 +15,7 @@
     input  logic [15:0] set_strip_blocks,
     input  logic [15:0] set_texture_min,
     input  logic [15:0] set_confidence_min,
+    input  logic        field_started,
     output logic        bin_valid,
     output logic [1:0]  bin_region,
     output logic [5:0]  bin_index
@@ -97,6 +98,7 @@
         .set_strip_blocks   (set_strip_blocks),
         .set_texture_min    (set_texture_min),
         .set_confidence_min (set_confidence_min),
+        .field_started      (field_started),
         .bin_valid          (bin_valid),
         .bin_region         (bin_region),
         .bin_index          (bin_index),
--- a/rtl/sinopia_dbc.sv
+++ b/rtl/sinopia_dbc.sv
@@ -292,6 +292,7 @@
         .set_strip_blocks  (set_strip_blocks),
         .set_texture_min   (set_texture_min),
         .set_confidence_min(set_confidence_min),
+        .field_started     (field_started),
         .bin_valid         (bin_valid),
         .bin_region        (bin_region),
         .bin_index         (bin_index)
--- a/rtl/winner.sv
+++ b/rtl/winner.sv
@@ -18,6 +18,7 @@
     input  logic [15:0] set_strip_blocks,
     input  logic [15:0] set_texture_min,
     input  logic [15:0] set_confidence_min,
+    input  logic        field_started,
     output logic        bin_valid,
     output logic [1:0]  bin_region,
     output logic [5:0]  bin_index,
@@ -241,11 +242,14 @@
         end
     end
 
+    // The decimator takes its reset state for a field start, so the field in
+    // which rst_n is released makes winners too. They are dropped here until
+    // the capture unit has seen a field start.
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             bin_valid <= 1'b0;
         end else begin
-            bin_valid <= disparity_valid && disparity_confident;
+            bin_valid <= disparity_valid && disparity_confident && field_started;
         end
     end
 
