--- a/rtl/gradient_unit.sv
+++ b/rtl/gradient_unit.sv
@@ -131,11 +131,20 @@
   logic        label_in_group;
   logic        label_in_shard;
 
+  // PADDING TOKEN
+  // The label 0x1FFFF (all ones) marks a padding token, which names no column. The label
+  // register holds it from the row's accept until the token's last beat is pushed. A
+  // padding token sets the top bit of its shard offset, which no shard's column count
+  // reaches, so its loss is +0.0, and each of its gradients leaves as +0.0.
+  logic padding;
+
+  assign padding = &label;
+
   always_ff @(posedge gated_clk) begin
     group_base    <= 19'(cfg_shard_base) + 19'(group) * 19'(LANES);
     shard_columns <= 19'(cfg_groups) * 19'(LANES) - 19'(LANES) + 19'(cfg_last_lanes);
     label_offset  <= 19'(label) - group_base;
-    shard_offset  <= 19'(label) - 19'(cfg_shard_base);
+    shard_offset  <= (19'(label) - 19'(cfg_shard_base)) | {padding, 18'd0};
   end
 
   assign group_lanes    = group_last ? 19'(cfg_last_lanes) : 19'(LANES);
@@ -175,6 +184,7 @@
   logic [2:0]               round_lane [ROUND_LATENCY:1];
   logic                     onehot;
   logic [15:0]              gradient;
+  logic [15:0]              emitted;
 
   assign onehot = label_in_group && (label_offset[2:0] == result_lane);
 
@@ -192,6 +202,8 @@
     .out_gradient   (gradient)
   );
 
+  assign emitted = padding ? 16'd0 : gradient;
+
   always_ff @(posedge gated_clk) begin
     if (reset)
       round_valid <= '0;
@@ -242,10 +254,10 @@
   always_ff @(posedge gated_clk) begin
     if (lane_ready) begin
       if (lane[1:0] == 2'd0)
-        beat <= {48'd0, gradient};
+        beat <= {48'd0, emitted};
       for (int slot = 1; slot < 4; slot++)
         if (lane[1:0] == 2'(slot))
-          beat[16*slot +: 16] <= gradient;
+          beat[16*slot +: 16] <= emitted;
     end
   end
 
@@ -271,7 +283,7 @@
         fifo_push_data = {1'b0, beat};
       for (int slot = 0; slot < 4; slot++)
         if (lane[1:0] == 2'(slot))
-          fifo_push_data[16*slot +: 16] = gradient;
+          fifo_push_data[16*slot +: 16] = emitted;
       fifo_push_data[64] = !group_last && pass_last && (lane == 3'(LANES - 1));
     end
   end
