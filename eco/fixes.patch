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
 
