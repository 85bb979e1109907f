--- a/rtl/asrc_controller.sv
+++ b/rtl/asrc_controller.sv
@@ -61,15 +61,15 @@
   logic [31:0]       phase_held;
   logic [31:0]       step_held;
   logic              every_edge;
-  logic [31:0]       frame_core_time;
-  logic [31:0]       reference_core_time;
+  logic [43:0]       frame_core_time;
+  logic [43:0]       reference_core_time;
   logic              tick;
   logic              frame_check;
   logic [31:0]       correction;
   logic              ref_event;
   logic [31:0]       ref_timecode_captured;
   logic [63:0]       ref_ptp_captured;
-  logic [31:0]       ref_core_time_captured;
+  logic [43:0]       ref_core_time_captured;
   logic              ref_seen;
   logic              input_arrival;
 
@@ -80,10 +80,10 @@
   logic              multiply_load;
   logic              multiply_hold;
   logic              multiply_step;
-  logic [31:0]       multiplicand;
+  logic [43:0]       multiplicand;
   logic [43:0]       multiplier;
-  logic [51:0]       product;
-  logic [39:0]       product_slice;
+  logic [63:0]       product;
+  logic [51:0]       product_slice;
   logic [27:0]       dt_out;
 
   logic [31:0]       stamp_difference;
@@ -220,26 +220,29 @@
   assign multiply_load = running && ((step == STEP_CAPTURE) || (step == STEP_TIME_SUM) || (step == STEP_DIVIDE) || (step == (divide_valid ? STEP_DT_OUT_LATE : STEP_DT_OUT)));
   assign multiply_hold = divide_valid && (step >= STEP_DT_OUT) && (step < STEP_DT_OUT_LATE);
   assign multiply_step = running && !multiply_load && !multiply_hold && (step < step_dt_in);
-  assign product_slice = product[51:12];
-  assign dt_out = (product_slice[39:28] != 12'd0) ? 28'hFFF_FFFF : product_slice[27:0];
+  assign product_slice = product[63:12];
+  assign dt_out = (product_slice[51:28] != 24'd0) ? 28'hFFF_FFFF : product_slice[27:0];
   assign dt_in_increment = start_next ? start_increment : incr;
 
+  // The time since the reference takes the 44-bit operand, so that its 16
+  // steps over NS_PER_CYCLE fit in the schedule. The product of the other
+  // steps is unchanged in product[51:0].
   always_comb begin
     case (step)
       STEP_CAPTURE: begin
-        multiplicand = config_fields.ns_per_cycle;
-        multiplier = {12'd0, frame_core_time - ref_core_time_captured};
+        multiplicand = frame_core_time - ref_core_time_captured;
+        multiplier = {12'd0, config_fields.ns_per_cycle};
       end
       STEP_TIME_SUM: begin
-        multiplicand = config_fields.frame_step;
+        multiplicand = {12'd0, config_fields.frame_step};
         multiplier = {24'd0, input_period};
       end
       STEP_DIVIDE: begin
-        multiplicand = config_fields.frame_step;
+        multiplicand = {12'd0, config_fields.frame_step};
         multiplier = {28'd0, stamp_age};
       end
       default: begin
-        multiplicand = {4'd0, dt_out};
+        multiplicand = {16'd0, dt_out};
         multiplier = {1'b0, dt_in_increment};
       end
     endcase
@@ -269,7 +272,7 @@
   // stamp and reference taken at the start of the sequence, the age saturating
   // t_n, the core time of the frame_start cycle, comes from the timer and is
   // zero in every other cycle.
-  assign stamp_difference = frame_core_time - stamp_time;
+  assign stamp_difference = frame_core_time[31:0] - stamp_time;
 
   always_ff @(posedge gclk_presentation) begin
     if (running && step == STEP_CAPTURE) begin
@@ -285,7 +288,7 @@
       time_high <= ref_ptp_captured[63:32];
     end else if (running && step == STEP_TIME_SUM) begin
       time_low <= {1'b0, time_low[32:0]} + {2'b00, product_slice[31:0]};
-      time_high <= time_high + {24'd0, product_slice[39:32]};
+      time_high <= time_high + {12'd0, product_slice[51:32]};
     end else if (running && step == STEP_TIME_CARRY) begin
       time_high <= time_high + {30'd0, time_low[33:32]};
     end
@@ -323,7 +326,7 @@
     .read_position(read_position),
     .filter_enable(filter_enable),
     .divide_start(running && step == STEP_DIVIDE && divide_valid),
-    .divisor_product(product),
+    .divisor_product(product[51:0]),
     .start_load(start_load),
     .start_increment(start_increment),
     .incr(incr),
@@ -395,7 +398,7 @@
   assign status.frame_count = frame_count;
   assign status.ref_timecode = ref_timecode_captured;
   assign status.ref_ptp = ref_ptp_captured;
-  assign status.ref_core_time = ref_core_time_captured;
+  assign status.ref_core_time = ref_core_time_captured[31:0];
 
   // every source is a register
   assign clock_enable = tick || frame_check || ref_event || running || loop_busy || input_arrival || !core_sreset_n;
--- a/rtl/asrc_frame_timer.sv
+++ b/rtl/asrc_frame_timer.sv
@@ -13,9 +13,9 @@
   input  logic [31:0] correction,
   input  logic        input_take,
   input  logic        reference_take,
-  output logic [31:0] frame_core_time,
+  output logic [43:0] frame_core_time,
   output logic [31:0] input_core_time,
-  output logic [31:0] reference_core_time,
+  output logic [43:0] reference_core_time,
   output logic [31:0] phase_held,
   output logic [31:0] step_held,
   output logic        every_edge,
@@ -24,9 +24,9 @@
   output logic        frame_start
 );
 
-  logic [31:0] core_time;
+  logic [43:0] core_time;
   logic [3:0]  time_low;
-  logic [27:0] time_high;
+  logic [39:0] time_high;
   logic        time_carry;
   logic        gclk_time_high;
   logic        step_changed;
@@ -42,6 +42,8 @@
   logic        borrow;
 
   // core time
+  // 44 bits, so that a presentation time counted from the last reference
+  // pulse runs on for 2^44 cycles (65 hours at 75 MHz) before it wraps.
   assign core_time = {time_high, time_low};
   assign time_carry = time_low == 4'hF;
 
@@ -64,9 +66,9 @@
   // here as well.
   always_ff @(posedge gclk_time_high or negedge core_reset_n) begin
     if (!core_reset_n) begin
-      time_high <= 28'd0;
+      time_high <= 40'd0;
     end else if (time_carry) begin
-      time_high <= time_high + 28'd1;
+      time_high <= time_high + 40'd1;
     end
   end
 
--- a/rtl/asrc_phase_loop.sv
+++ b/rtl/asrc_phase_loop.sv
@@ -14,7 +14,7 @@
   input  logic        ref_pulse,
   input  logic [31:0] ref_timecode,
   input  logic [63:0] ref_ptp_time,
-  input  logic [31:0] edge_core_time,
+  input  logic [43:0] edge_core_time,
   input  logic [31:0] phase_held,
   input  logic [31:0] step_held,
   input  logic        every_edge,
@@ -31,7 +31,7 @@
   output logic [31:0] correction,
   output logic [31:0] ref_timecode_captured,
   output logic [63:0] ref_ptp_captured,
-  output logic [31:0] ref_core_time_captured,
+  output logic [43:0] ref_core_time_captured,
   output logic        ref_seen
 );
 
@@ -79,7 +79,7 @@
     if (!core_sreset_n) begin
       ref_timecode_captured <= 32'd0;
       ref_ptp_captured <= 64'd0;
-      ref_core_time_captured <= 32'd0;
+      ref_core_time_captured <= 44'd0;
     end else if (ref_rise) begin
       ref_timecode_captured <= ref_timecode;
       ref_ptp_captured <= ref_ptp_time;
--- a/rtl/asrc_sequential_multiplier.sv
+++ b/rtl/asrc_sequential_multiplier.sv
@@ -1,34 +1,34 @@
-// Radix-4 shift-add multiplier, 32 x 44 bits, two multiplier bits a step
+// Radix-4 shift-add multiplier, 44 x 44 bits, two multiplier bits a step
 module asrc_sequential_multiplier (
   input  logic        clk,
   input  logic        load,
   input  logic        step,
-  input  logic [31:0] multiplicand,
+  input  logic [43:0] multiplicand,
   input  logic [43:0] multiplier,
-  output logic [51:0] product
+  output logic [63:0] product
 );
 
-  // After n steps the product's upper 32 + 2n bits are {product_high,
+  // After n steps the product's upper 44 + 2n bits are {product_high,
   // product_low[43:44-2n]}. The low register shifts the used multiplier bits
-  // out and the new product bits in. Only the upper 52 bits are ever read.
-  logic [31:0] product_high;
+  // out and the new product bits in. Only the upper 64 bits are ever read.
+  logic [43:0] product_high;
   logic [43:0] product_low;
-  logic [31:0] operand;
-  logic [31:0] once;
-  logic [31:0] twice;
-  logic [33:0] sum;
+  logic [43:0] operand;
+  logic [43:0] once;
+  logic [43:0] twice;
+  logic [45:0] sum;
 
-  assign once = product_low[0] ? operand : 32'd0;
-  assign twice = product_low[1] ? operand : 32'd0;
+  assign once = product_low[0] ? operand : 44'd0;
+  assign twice = product_low[1] ? operand : 44'd0;
   assign sum = {2'b00, product_high} + {2'b00, once} + {1'b0, twice, 1'b0};
 
   always_ff @(posedge clk) begin
     if (load) begin
       operand <= multiplicand;
-      product_high <= 32'd0;
+      product_high <= 44'd0;
       product_low <= multiplier;
     end else if (step) begin
-      product_high <= sum[33:2];
+      product_high <= sum[45:2];
       product_low <= {sum[1:0], product_low[43:2]};
     end
   end
--- a/rtl/asrc_time_isolation.sv
+++ b/rtl/asrc_time_isolation.sv
@@ -10,17 +10,17 @@
 // which also wakes the reference gate within the port budget, carries no
 // load of ours.
 module asrc_time_isolation (
-  input  logic [31:0] core_time,
+  input  logic [43:0] core_time,
   input  logic        frame_start,
   input  logic        input_take,
   input  logic        reference_take,
-  output logic [31:0] frame_core_time,
+  output logic [43:0] frame_core_time,
   output logic [31:0] input_core_time,
-  output logic [31:0] reference_core_time
+  output logic [43:0] reference_core_time
 );
 
-  assign frame_core_time = frame_start ? core_time : 32'd0;
-  assign input_core_time = input_take ? core_time : 32'd0;
-  assign reference_core_time = reference_take ? core_time : 32'd0;
+  assign frame_core_time = frame_start ? core_time : 44'd0;
+  assign input_core_time = input_take ? core_time[31:0] : 32'd0;
+  assign reference_core_time = reference_take ? core_time : 44'd0;
 
 endmodule
