--- a/rtl/asrc.sv
+++ b/rtl/asrc.sv
@@ -214,6 +214,7 @@
 
   asrc_history_store u_history (
     .gclk_array(gclk_array),
+    .gclk_input(gclk_input),
     .core_reset_n(core_reset_n),
     .core_sreset_n(core_sreset_n),
     .hist_push(hist_push),
@@ -233,6 +234,7 @@
     .clk_core(clk_core),
     .gclk_control(gclk_control),
     .gclk_reference(gclk_reference),
+    .gclk_input(gclk_input),
     .core_reset_n(core_reset_n),
     .core_sreset_n(core_sreset_n),
     .test_mode(test_mode),
--- a/rtl/asrc_controller.sv
+++ b/rtl/asrc_controller.sv
@@ -11,6 +11,7 @@
   input  logic                  clk_core,
   input  logic                  gclk_control,
   input  logic                  gclk_reference,
+  input  logic                  gclk_input,
   input  logic                  core_reset_n,
   input  logic                  core_sreset_n,
   input  logic                  test_mode,
@@ -335,6 +336,7 @@
 
   asrc_stream_control u_stream (
     .gclk_control(gclk_control),
+    .gclk_input(gclk_input),
     .core_reset_n(core_reset_n),
     .core_sreset_n(core_sreset_n),
     .enable(config_fields.enable),
--- a/rtl/asrc_history_store.sv
+++ b/rtl/asrc_history_store.sv
@@ -8,6 +8,7 @@
   import asrc_pkg::*;
 (
   input  logic                                   gclk_array,
+  input  logic                                   gclk_input,
   input  logic                                   core_reset_n,
   input  logic                                   core_sreset_n,
 
@@ -32,6 +33,10 @@
   logic [HIST_SRAMS-1:0] waiting;
   logic [HIST_SRAMS-1:0] overflow;
   logic [HIST_SRAMS-1:0] last_written;
+  logic                  last_push;
+  logic                  last_dropped;
+  logic                  last_owed;
+  logic                  frame_written;
 
   for (genvar sram = 0; sram < HIST_SRAMS; sram++) begin : gen_sram
     logic write;
@@ -69,6 +74,24 @@
     );
   end
 
+  // dropped channel-15 sample
+  // A channel-15 sample that a full queue drops still ends its frame, which
+  // counts in the push cycle. A frame that a queued last sample ends in that
+  // cycle comes first, and the dropped one is then owed to the next push to
+  // SRAM 7. The owed bit changes only in those push cycles, when both the
+  // input and the array clock are open.
+  assign last_push = hist_push && hist_push_sram == 3'(HIST_SRAMS - 1);
+  assign last_dropped = overflow[HIST_SRAMS - 1] && hist_push_last;
+  assign frame_written = (|last_written) || (last_push && last_owed) || last_dropped;
+
+  always_ff @(posedge gclk_input or negedge core_reset_n) begin
+    if (!core_reset_n) begin
+      last_owed <= 1'b0;
+    end else if (last_push) begin
+      last_owed <= (|last_written) && (last_owed || last_dropped);
+    end
+  end
+
   // status read by the controller and the configuration unit
   // The MAC array holds the array gate open while the core reset is
   // asserted, so these synchronous resets take effect with no queue traffic.
@@ -77,7 +100,7 @@
       complete_frame <= '1;
       event_queue_overflow <= 1'b0;
     end else begin
-      if (|last_written) begin
+      if (frame_written) begin
         complete_frame <= complete_frame + 1'b1;
       end
       if (|overflow) begin
--- a/rtl/asrc_phase_loop.sv
+++ b/rtl/asrc_phase_loop.sv
@@ -55,6 +55,7 @@
   logic        above_slew;
   logic        below_slew;
   logic [31:0] limited;
+  logic        align_reset_n;
 
   // pulse edge
   assign ref_rise = ref_pulse && !ref_level;
@@ -135,11 +136,16 @@
     .gated_clk(gclk_correction)
   );
 
+  // While CTRL.ref_align is 0 the remaining error and the correction are
+  // held clear, so nothing measured before the bit was cleared reaches the
+  // timer after it is set again. Scan test keeps only the core reset.
+  assign align_reset_n = core_reset_n && (ref_align || test_mode);
+
   // The error was measured before the correction of a tick in this or the
   // previous cycle reached the phase, so that correction is taken off. The
   // sequence started by that tick sets the next correction.
-  always_ff @(posedge gclk_correction or negedge core_reset_n) begin
-    if (!core_reset_n) begin
+  always_ff @(posedge gclk_correction or negedge align_reset_n) begin
+    if (!align_reset_n) begin
       remaining <= 32'd0;
       correction <= 32'd0;
     end else if (take_error) begin
--- a/rtl/asrc_register_file.sv
+++ b/rtl/asrc_register_file.sv
@@ -214,10 +214,11 @@
 
   // STICKY
   // The copies follow the toggles, also in reset. Bits are set only when the
-  // core was out of reset at the previous edge as well, because the units
-  // clear their toggles at the edge where the core reset ends.
+  // core is out of reset now and was at the previous edge, because the units
+  // clear their toggles at the first clk_core edge with core_sreset_n low,
+  // which need not be a clk_cfg edge.
   assign event_change = events ^ event_copy;
-  assign event_set = core_running ? event_change : '0;
+  assign event_set = (core_running && core_sreset_n) ? event_change : '0;
   assign sticky_write = register_write && offset == STICKY && access_strobe[0];
   assign sticky_clear = sticky_write ? access_data[EVENTS-1:0] : '0;
 
--- a/rtl/asrc_stream_control.sv
+++ b/rtl/asrc_stream_control.sv
@@ -10,6 +10,7 @@
   import asrc_pkg::*;
 (
   input  logic          gclk_control,
+  input  logic          gclk_input,
   input  logic          core_reset_n,
   input  logic          core_sreset_n,
   input  logic          enable,
@@ -62,6 +63,8 @@
   logic [4:0]    lock_next;
   logic [15:0]   first_frame;
   logic [15:0]   frames_stamped;
+  logic          frames_enough;
+  logic          frames_counted;
   logic          start_ready;
   logic [15:0]   ahead_of_writer;
   logic [15:0]   behind_writer;
@@ -102,7 +105,8 @@
 
   // frame index differences are read as signed
   assign frames_stamped = frame_index - first_frame;
-  assign start_ready = start_valid && stamp_valid && ($signed(frames_stamped) >= 16);
+  assign frames_enough = $signed(frames_stamped) >= 16;
+  assign start_ready = start_valid && stamp_valid && (frames_enough || frames_counted);
   assign ahead_of_writer = read_pointer - complete_frame;
   assign behind_writer = wr_frame - read_pointer;
   assign window_invalid = (!ahead_of_writer[15] && (ahead_of_writer != 16'd0)) || (!behind_writer[15] && (behind_writer >= WINDOW_SPAN));
@@ -192,6 +196,20 @@
 
   assign locked = lock_count == LOCK_FRAMES;
 
+  // long stay in STOPPED
+  // The count of stamped frames reads negative after 32,768 frames, so a
+  // flag keeps the start once 16 have been counted, until the state leaves
+  // STOPPED. It runs on the input clock, which opens with every sample, and
+  // follows only levels that hold across samples. The first sample in any
+  // other state clears it, so a restart counts 17 new frames.
+  always_ff @(posedge gclk_input or negedge core_reset_n) begin
+    if (!core_reset_n) begin
+      frames_counted <= 1'b0;
+    end else begin
+      frames_counted <= stopped && (frames_enough || frames_counted);
+    end
+  end
+
   // first frame stamped after entering STOPPED
   always_ff @(posedge gclk_control or negedge core_reset_n) begin
     if (!core_reset_n) begin
