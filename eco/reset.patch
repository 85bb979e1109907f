Reset patch of release 1.3 on the RTL of release 1.2: the AXI ready flops clear as
rst_core_n falls, and the lock count takes its reset synchronously.

--- a/rtl/asrc.sv
+++ b/rtl/asrc.sv
@@ -337,6 +337,7 @@
     .clk_cfg(clk_cfg),
     .cfg_reset_n(cfg_reset_n),
     .cfg_sreset_n(cfg_sreset_n),
+    .core_reset_n(core_reset_n),
     .core_sreset_n(core_sreset_n),
     .clock_enable(enable_config),
     .cfg_awvalid(cfg_awvalid),
--- a/rtl/asrc_axi_slave.sv
+++ b/rtl/asrc_axi_slave.sv
@@ -1,11 +1,13 @@
 // AXI4-Lite slave for the configuration bus.
 // It serves one access at a time: the ready signals rise one cycle after an
 // offer is seen, a write (address and data together) before a read, and the
-// register file performs the access in the handshake cycle. An access that
+// register file performs the access in the handshake cycle. The core reset
+// withdraws the ready signals as it falls, and an access already taken that
 // sees the core domain in reset answers SLVERR once the core is out of reset.
 module asrc_axi_slave (
   input  logic        clk_cfg,
   input  logic        cfg_reset_n,
+  input  logic        core_reset_n,
   input  logic        core_sreset_n,
 
   // AXI4-Lite, address bits 1:0 ignored
@@ -40,6 +42,7 @@
   output logic        busy
 );
 
+  logic ready_reset_n;
   logic write_ready;
   logic read_ready;
   logic waiting;
@@ -60,9 +63,13 @@
   assign busy = cfg_awvalid || cfg_wvalid || cfg_arvalid || !idle;
 
   // The master holds its valid signals until the handshake, so the cycle
-  // after an offer is always a handshake.
-  always_ff @(posedge clk_cfg or negedge cfg_reset_n) begin
-    if (!cfg_reset_n) begin
+  // after an offer is always a handshake. The ready flops also clear as the
+  // core reset falls, since the synchronized core_sreset_n would let
+  // handshakes through for two more clk_core edges.
+  assign ready_reset_n = cfg_reset_n && core_reset_n;
+
+  always_ff @(posedge clk_cfg or negedge ready_reset_n) begin
+    if (!ready_reset_n) begin
       write_ready <= 1'b0;
       read_ready <= 1'b0;
     end else begin
--- a/rtl/asrc_config.sv
+++ b/rtl/asrc_config.sv
@@ -6,6 +6,7 @@
   input  logic        clk_cfg,
   input  logic        cfg_reset_n,
   input  logic        cfg_sreset_n,
+  input  logic        core_reset_n,
   input  logic        core_sreset_n,
   output logic        clock_enable,
 
@@ -60,6 +61,7 @@
   asrc_axi_slave u_slave (
     .clk_cfg(clk_cfg),
     .cfg_reset_n(cfg_reset_n),
+    .core_reset_n(core_reset_n),
     .core_sreset_n(core_sreset_n),
     .cfg_awvalid(cfg_awvalid),
     .cfg_awready(cfg_awready),
--- a/rtl/asrc_stream_control.sv
+++ b/rtl/asrc_stream_control.sv
@@ -178,8 +178,8 @@
   end
 
   // lock detector
-  always_ff @(posedge gclk_control or negedge core_reset_n) begin
-    if (!core_reset_n) begin
+  always_ff @(posedge gclk_control) begin
+    if (!core_sreset_n) begin
       lock_count <= 5'd0;
     end else if (update) begin
       if (streaming && streaming_next && !enter_recentre) begin
