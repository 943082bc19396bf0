diff --git a/rtl/fgu_fma.sv b/rtl/fgu_fma.sv
index db87a1a..6873143 100644
--- a/rtl/fgu_fma.sv
+++ b/rtl/fgu_fma.sv
@@ -5,6 +5,7 @@ module fgu_fma (
   input  logic        in_valid,
   input  logic [2:0]  in_op,
   input  logic [1:0]  in_rm,
+  input  logic        in_flush,
   input  logic [31:0] in_a,
   input  logic [31:0] in_b,
   input  logic [31:0] in_c,
@@ -22,7 +23,10 @@ module fgu_fma (
   logic            negate_product;
   logic            negate_addend;
   logic [31:0]     factor_b;
+  logic [31:0]     raw_addend;
   logic [31:0]     addend;
+  logic            addend_flush;
+  logic            product_flush;
   logic            product_sign;
   logic            addend_sign;
   logic            subtract;
@@ -48,6 +52,8 @@ module fgu_fma (
   logic            x1_product_sign;
   logic            x1_override_sign;
   logic [1:0]      x1_rm;
+  logic            x1_flush;
+  logic            x1_product_flush;
   logic            x1_nan;
   logic            x1_infinite;
   logic            x1_invalid;
@@ -68,6 +74,7 @@ module fgu_fma (
   logic            x2_product_sign;
   logic            x2_override_sign;
   logic [1:0]      x2_rm;
+  logic            x2_flush;
   logic            x2_nan;
   logic            x2_infinite;
   logic            x2_invalid;
@@ -87,6 +94,7 @@ module fgu_fma (
   logic            x3_sign;
   logic            x3_override_sign;
   logic [1:0]      x3_rm;
+  logic            x3_flush;
   logic            x3_nan;
   logic            x3_infinite;
   logic            x3_invalid;
@@ -104,6 +112,7 @@ module fgu_fma (
   logic            x4_zero;
   logic            x4_sign;
   logic [1:0]      x4_rm;
+  logic            x4_flush;
   logic            x4_nan;
   logic            x4_infinite;
   logic            x4_invalid;
@@ -121,11 +130,18 @@ module fgu_fma (
   // An add is a times one plus b, and a multiply adds a zero of the product's sign, which leaves
   // every product unchanged in every rounding mode.
   assign factor_b     = op_add ? ONE : in_b;
-  assign addend       = op_add ? in_b : (op_multiply ? 32'd0 : in_c);
+  assign raw_addend   = op_add ? in_b : (op_multiply ? 32'd0 : in_c);
   assign product_sign = in_a[31] ^ factor_b[31] ^ negate_product;
   assign addend_sign  = op_multiply ? product_sign : (addend[31] ^ negate_addend);
   assign subtract     = product_sign ^ addend_sign;
 
+  // Read a denormal operand as a zero of its sign when flushing
+  // The multiplier's inputs are left alone, because their path is the lane's longest, and the
+  // merge clears the product of a flushed factor instead.
+  assign addend_flush  = in_flush & ~|raw_addend[30:23];
+  assign addend        = {raw_addend[31:23], raw_addend[22:0] & {23{~addend_flush}}};
+  assign product_flush = in_flush & (~|in_a[30:23] | ~|factor_b[30:23]);
+
   // Sign an exact zero sum
   assign zero_sign = subtract ? (in_rm == RDN) : product_sign;
 
@@ -136,6 +152,7 @@ module fgu_fma (
     .addend        (addend[30:0]),
     .product_sign  (product_sign),
     .addend_sign   (addend_sign),
+    .flush         (in_flush),
     .product_zero  (product_zero),
     .nan           (special_nan),
     .infinite      (special_infinite),
@@ -172,6 +189,8 @@ module fgu_fma (
       x1_product_sign  <= product_sign;
       x1_override_sign <= special_infinite ? infinite_sign : zero_sign;
       x1_rm            <= in_rm;
+      x1_flush         <= in_flush;
+      x1_product_flush <= product_flush;
       x1_nan           <= special_nan;
       x1_infinite      <= special_infinite;
       x1_invalid       <= invalid;
@@ -194,6 +213,7 @@ module fgu_fma (
 
   fgu_fma_merge u_merge (
     .rows           (x1_rows),
+    .product_flush  (x1_product_flush),
     .addend         (aligned),
     .propagate      (propagate),
     .carry_generate (carry_generate)
@@ -210,6 +230,7 @@ module fgu_fma (
     x2_product_sign  <= x1_product_sign;
     x2_override_sign <= x1_override_sign;
     x2_rm            <= x1_rm;
+    x2_flush         <= x1_flush;
     x2_nan           <= x1_nan;
     x2_infinite      <= x1_infinite;
     x2_invalid       <= x1_invalid;
@@ -242,6 +263,7 @@ module fgu_fma (
     x3_sign          <= x2_product_sign ^ negative;
     x3_override_sign <= x2_override_sign;
     x3_rm            <= x2_rm;
+    x3_flush         <= x2_flush;
     x3_nan           <= x2_nan;
     x3_infinite      <= x2_infinite;
     x3_invalid       <= x2_invalid;
@@ -269,6 +291,7 @@ module fgu_fma (
     x4_zero        <= zero;
     x4_sign        <= (zero | x3_infinite) ? x3_override_sign : x3_sign;
     x4_rm          <= x3_rm;
+    x4_flush       <= x3_flush;
     x4_nan         <= x3_nan;
     x4_infinite    <= x3_infinite;
     x4_invalid     <= x3_invalid;
@@ -282,6 +305,7 @@ module fgu_fma (
     .sign             (x4_sign),
     .zero             (x4_zero),
     .rounding_mode    (x4_rm),
+    .flush            (x4_flush),
     .special_nan      (x4_nan),
     .special_infinite (x4_infinite),
     .invalid          (x4_invalid),
diff --git a/rtl/fgu_fma_merge.sv b/rtl/fgu_fma_merge.sv
index fe4e5f7..8d87bc1 100644
--- a/rtl/fgu_fma_merge.sv
+++ b/rtl/fgu_fma_merge.sv
@@ -2,6 +2,7 @@
 
 module fgu_fma_merge (
   input  logic [3:0][48:0] rows,
+  input  logic             product_flush,
   input  logic [77:0]      addend,
   output logic [77:0]      propagate,
   output logic [76:0]      carry_generate
@@ -37,10 +38,11 @@ module fgu_fma_merge (
   // Remove the 2^48 bias of the Booth rows
   // The rows add to the product plus 2^48, so bit 48 of one of them is set unless their low
   // 48 bits carry out. Subtracting 2^48 in that case, as ones from window bit 51 up, keeps the
-  // sum exact modulo 2^78.
+  // sum exact modulo 2^78. The product of a flushed factor is cleared here, after the bias, so
+  // that the sum holds the addend alone.
   assign wrapped   = ~(product_sum[48] | product_carry[48]);
-  assign upper_row = {{27{wrapped}}, product_sum[47:0], 3'b000};
-  assign lower_row = {27'd0, product_carry[47:0], 3'b000};
+  assign upper_row = product_flush ? 78'd0 : {{27{wrapped}}, product_sum[47:0], 3'b000};
+  assign lower_row = product_flush ? 78'd0 : {27'd0, product_carry[47:0], 3'b000};
 
   // Add the aligned addend
   fgu_fma_csa #(
diff --git a/rtl/fgu_fma_round.sv b/rtl/fgu_fma_round.sv
index d0baac6..9b1f41e 100644
--- a/rtl/fgu_fma_round.sv
+++ b/rtl/fgu_fma_round.sv
@@ -7,6 +7,7 @@ module fgu_fma_round (
   input  logic        sign,
   input  logic        zero,
   input  logic [1:0]  rounding_mode,
+  input  logic        flush,
   input  logic        special_nan,
   input  logic        special_infinite,
   input  logic        invalid,
@@ -89,6 +90,9 @@ module fgu_fma_round (
     end else if (overflow) begin
       result = to_infinity ? {sign, 8'hFF, 23'd0} : {sign, 8'hFE, 23'h7F_FFFF};
       flags  = 5'b00101;
+    end else if (flush & tiny) begin
+      result = {sign, 31'd0};
+      flags  = 5'b00011;
     end else begin
       result = {sign, rounded[30:0]};
       flags  = {3'b000, underflow, inexact};
diff --git a/rtl/fgu_fma_special.sv b/rtl/fgu_fma_special.sv
index 69b9317..e41dcd3 100644
--- a/rtl/fgu_fma_special.sv
+++ b/rtl/fgu_fma_special.sv
@@ -6,6 +6,7 @@ module fgu_fma_special (
   input  logic [30:0] addend,
   input  logic        product_sign,
   input  logic        addend_sign,
+  input  logic        flush,
   output logic        product_zero,
   output logic        nan,
   output logic        infinite,
@@ -25,13 +26,13 @@ module fgu_fma_special (
   logic       zero_times_infinite;
   logic       opposite_infinities;
 
-  // Classify the three operands
+  // Classify the three operands, a denormal factor as zero when flushing
   assign field_ones    = {&addend[30:23], &factor_b[30:23], &factor_a[30:23]};
   assign field_zero    = {~|factor_b[30:23], ~|factor_a[30:23]};
   assign fraction_zero = {~|addend[22:0], ~|factor_b[22:0], ~|factor_a[22:0]};
   assign quiet         = {addend[22], factor_b[22], factor_a[22]};
 
-  assign is_zero     = field_zero & fraction_zero[1:0];
+  assign is_zero     = field_zero & (fraction_zero[1:0] | {2{flush}});
   assign is_infinite = field_ones & fraction_zero;
   assign is_nan      = field_ones & ~fraction_zero;
 
diff --git a/rtl/fgu_lane.sv b/rtl/fgu_lane.sv
index 1c91d4f..eb7dd1f 100644
--- a/rtl/fgu_lane.sv
+++ b/rtl/fgu_lane.sv
@@ -40,11 +40,11 @@ module fgu_lane
   output logic        status_uncorrected
 );
 
-  // Scan chains are stitched after synthesis, and the reserved operation bit is unused
-  logic [4:0] unused_inputs;
+  // Scan chains are stitched after synthesis
+  logic [3:0] unused_inputs;
 
   assign scan_out = '0;
-  assign unused_inputs = {scan_in, pick_reserved};
+  assign unused_inputs = scan_in;
 
   // Register the reset
   logic lane_rst_n;
@@ -63,6 +63,7 @@ module fgu_lane
   logic [4:0]              picked_src_c;
   logic [EXTRA_WIDTH-1:0]  picked_extra;
   logic [ROUND_WIDTH-1:0]  picked_rm;
+  logic                    picked_flush;
   logic                    picked_inject;
 
   always_ff @(posedge clk) begin
@@ -82,6 +83,7 @@ module fgu_lane
     picked_src_c <= pick_src_c;
     picked_extra <= pick_extra;
     picked_rm <= pick_rm;
+    picked_flush <= pick_reserved;
     picked_inject <= pick_inject;
   end
 
@@ -168,6 +170,7 @@ module fgu_lane
   logic                   fma_valid;
   logic [2:0]             fma_operation;
   logic [ROUND_WIDTH-1:0] fma_rm;
+  logic                   fma_flush;
   logic                   fma_result_valid;
   logic [31:0]            fma_result;
   logic [FLAG_WIDTH-1:0]  fma_flags;
@@ -191,6 +194,7 @@ module fgu_lane
     .pick_thread           (picked_thread),
     .pick_dst              (picked_dst),
     .pick_rm               (picked_rm),
+    .pick_flush            (picked_flush),
     .pick_inject           (picked_inject),
     .pick_slot             (inject_slot),
     .collect               (collect),
@@ -202,6 +206,7 @@ module fgu_lane
     .fma_valid             (fma_valid),
     .fma_operation         (fma_operation),
     .fma_rm                (fma_rm),
+    .fma_flush             (fma_flush),
     .fma_result_valid      (fma_result_valid),
     .fma_result            (fma_result),
     .fma_flags             (fma_flags),
@@ -231,6 +236,7 @@ module fgu_lane
     .in_valid   (fma_valid),
     .in_op      (fma_operation),
     .in_rm      (fma_rm),
+    .in_flush   (fma_flush),
     .in_a       (collected_a),
     .in_b       (collected_b),
     .in_c       (collected_c),
diff --git a/rtl/fgu_lane_pipeline.sv b/rtl/fgu_lane_pipeline.sv
index c4336f2..15b1b67 100644
--- a/rtl/fgu_lane_pipeline.sv
+++ b/rtl/fgu_lane_pipeline.sv
@@ -12,6 +12,7 @@ module fgu_lane_pipeline
   input  logic [THREAD_WIDTH-1:0] pick_thread,
   input  logic [4:0]              pick_dst,
   input  logic [ROUND_WIDTH-1:0]  pick_rm,
+  input  logic                    pick_flush,
   input  logic                    pick_inject,
   input  logic                    pick_slot,
 
@@ -25,6 +26,7 @@ module fgu_lane_pipeline
   output logic                    fma_valid,
   output logic [2:0]              fma_operation,
   output logic [ROUND_WIDTH-1:0]  fma_rm,
+  output logic                    fma_flush,
   input  logic                    fma_result_valid,
   input  logic [31:0]             fma_result,
   input  logic [FLAG_WIDTH-1:0]   fma_flags,
@@ -58,6 +60,7 @@ module fgu_lane_pipeline
   logic [THREAD_WIDTH-1:0] held_thread;
   logic [4:0] held_dst;
   logic [ROUND_WIDTH-1:0] held_rm;
+  logic held_flush;
   logic held_inject;
   logic held_slot;
 
@@ -67,6 +70,7 @@ module fgu_lane_pipeline
       held_thread <= pick_thread;
       held_dst <= pick_dst;
       held_rm <= pick_rm;
+      held_flush <= pick_flush;
       held_inject <= pick_inject;
       held_slot <= pick_slot;
     end
@@ -106,6 +110,7 @@ module fgu_lane_pipeline
   always_ff @(posedge clk) begin
     fma_operation <= held_opcode[2:0];
     fma_rm <= held_rm;
+    fma_flush <= held_flush;
     pixel_operation <= held_opcode[3:0];
     collected_thread <= held_thread;
     collected_dst <= held_dst;
