diff --git a/rtl/sce_compare.sv b/rtl/sce_compare.sv
index a97735c..0a164dc 100644
--- a/rtl/sce_compare.sv
+++ b/rtl/sce_compare.sv
@@ -13,6 +13,7 @@ module sce_compare (
   input  logic [63:0] unload,           // logical chain order
   input  logic [63:0] expected,
   input  logic [63:0] mask,
+  input  logic [63:0] chain_disable,
   input  logic [23:0] pattern,
   input  logic [31:0] cycle,
   output logic        compare_valid,
@@ -25,6 +26,7 @@ module sce_compare (
 );
   logic        compare_now;
   logic        compress_now;
+  logic [63:0] ignore;
   logic [63:0] fail_vector;
   logic [63:0] masked;
   logic [31:0] folded;
@@ -32,9 +34,10 @@ module sce_compare (
 
   assign compare_now = unload_valid && !flush && !signature;
   assign compress_now = unload_valid && !flush && signature;
-  assign fail_vector = (unload ^ expected) & ~mask;
+  assign ignore = mask | chain_disable;
+  assign fail_vector = (unload ^ expected) & ~ignore;
 
-  assign masked = unload & ~mask;
+  assign masked = unload & ~ignore;
   assign folded = masked[31:0] ^ masked[63:32];
   assign misr_next = {misr[30:0], 1'b0} ^ (misr[31] ? misr_poly : 32'd0) ^ folded;
 
diff --git a/rtl/sce_slice.sv b/rtl/sce_slice.sv
index d6eaaf2..8402d2f 100644
--- a/rtl/sce_slice.sv
+++ b/rtl/sce_slice.sv
@@ -56,6 +56,7 @@ module sce_slice #(parameter int XBAR_REACH = 32) (
   logic [383:0] unload_map;
   logic         clear_sticky;
   logic         load_seed;
+  logic [63:0]  chain_disable;
   logic [31:0]  misr;
   logic [63:0]  sticky;
 
@@ -86,6 +87,7 @@ module sce_slice #(parameter int XBAR_REACH = 32) (
     .unload_map        (unload_map),
     .clear_sticky      (clear_sticky),
     .load_seed         (load_seed),
+    .chain_disable     (chain_disable),
     .status_idle       (ctl_idle),
     .status_busy       (ctl_busy),
     .status_halt       (ctl_halt_req),
@@ -315,6 +317,7 @@ module sce_slice #(parameter int XBAR_REACH = 32) (
     .unload        (chain),
     .expected      (align_expected),
     .mask          (align_mask),
+    .chain_disable (chain_disable),
     .pattern       (align_pattern),
     .cycle         (align_cycle),
     .compare_valid (compare_valid),
diff --git a/rtl/sce_slice_cfg.sv b/rtl/sce_slice_cfg.sv
index 5236695..7781946 100644
--- a/rtl/sce_slice_cfg.sv
+++ b/rtl/sce_slice_cfg.sv
@@ -21,6 +21,7 @@ module sce_slice_cfg #(parameter int XBAR_REACH = 64) (
   output logic [383:0] unload_map,
   output logic         clear_sticky,
   output logic         load_seed,
+  output logic [63:0]  chain_disable,
   input  logic         status_idle,
   input  logic         status_busy,
   input  logic         status_halt,
@@ -216,6 +217,31 @@ module sce_slice_cfg #(parameter int XBAR_REACH = 64) (
     assign unload_map[6*c +: 6] = 6'(~unload_inverted);
   end
 
+  // COMPARE DISABLE
+  // These registers gate their own data and clocks, so that they add no load
+  // to the nets of the step and map registers.
+  logic [31:0] disable_data;
+
+  assign disable_data = access_data & {32{!reset}};
+
+  for (genvar h = 0; h < 2; h++) begin : g_disable
+    logic        disable_clk;
+    logic [31:0] disable_inverted;
+
+    sce_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (reset || (write_now && control_window && access_address[3:0] == 4'(10 + h))),
+      .test_enable (test_enable),
+      .gated_clk   (disable_clk)
+    );
+
+    always_ff @(posedge disable_clk) begin
+      disable_inverted <= ~disable_data;
+    end
+
+    assign chain_disable[32*h +: 32] = ~disable_inverted;
+  end
+
   // READ
   logic [31:0] control_value;
   logic [21:0] step_value;
@@ -234,6 +260,8 @@ module sce_slice_cfg #(parameter int XBAR_REACH = 64) (
       4'd6: control_value = misr;
       4'd8: control_value = sticky[31:0];
       4'd9: control_value = sticky[63:32];
+      4'd10: control_value = chain_disable[31:0];
+      4'd11: control_value = chain_disable[63:32];
       default: control_value = 32'd0;
     endcase
   end
