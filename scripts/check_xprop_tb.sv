`timescale 1ns/1ps

// Power-up from an unknown state, after which no control output may be unknown
module asrc_xprop_tb;

  localparam real CORE_PERIOD = 13.333;
  localparam real AIN_PERIOD = 40.690;
  localparam int RESET_AIN_CYCLES = 10;
  localparam int MIN_RESET_AIN_CYCLES = 8;
  localparam int RUN_CORE_CYCLES = 600;

  logic clk_core = 1'b0;
  logic clk_ain = 1'b0;
  logic rst_core_n;
  logic rst_ain_n;
  logic rst_cfg_n;

  logic        out_valid;
  logic [3:0]  out_chan;
  logic [23:0] out_data;
  logic        out_last;
  logic [63:0] out_time;
  logic        out_wck_strobe;
  logic        clk_cfg_out;
  logic        cfg_awready;
  logic        cfg_wready;
  logic        cfg_bvalid;
  logic [1:0]  cfg_bresp;
  logic        cfg_arready;
  logic        cfg_rvalid;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic [7:0]  scan_out;

  int errors = 0;
  bit armed = 1'b0;

  asrc dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_ain(clk_ain),
    .rst_ain_n(rst_ain_n),
    .ain_valid(1'b0),
    .ain_chan(4'd0),
    .ain_data(24'd0),
    .ref_pulse(1'b0),
    .ref_timecode(32'd0),
    .ref_ptp_time(64'd0),
    .out_valid(out_valid),
    .out_ready(1'b1),
    .out_chan(out_chan),
    .out_data(out_data),
    .out_last(out_last),
    .out_time(out_time),
    .out_wck_strobe(out_wck_strobe),
    .clk_cfg_out(clk_cfg_out),
    .rst_cfg_n(rst_cfg_n),
    .cfg_awvalid(1'b0),
    .cfg_awready(cfg_awready),
    .cfg_awaddr(13'd0),
    .cfg_wvalid(1'b0),
    .cfg_wready(cfg_wready),
    .cfg_wdata(32'd0),
    .cfg_wstrb(4'd0),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(1'b1),
    .cfg_bresp(cfg_bresp),
    .cfg_arvalid(1'b0),
    .cfg_arready(cfg_arready),
    .cfg_araddr(13'd0),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(1'b1),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  always #(CORE_PERIOD / 2.0) clk_core = !clk_core;

  initial begin
    #3.217;
    forever #(AIN_PERIOD / 2.0) clk_ain = !clk_ain;
  end

  wire [20:0] control = {out_valid, out_last, out_wck_strobe, cfg_awready, cfg_wready, cfg_bvalid, cfg_arready,
                         cfg_rvalid, cfg_bresp, cfg_rresp, clk_cfg_out, scan_out};

  task automatic report(string when);
    errors++;
    if (errors <= 20) begin
      $display("XPROP FAIL: %s at %0.3f ns: out_valid %b out_last %b out_wck_strobe %b awready %b wready %b bvalid %b",
               when, $realtime, out_valid, out_last, out_wck_strobe, cfg_awready, cfg_wready, cfg_bvalid);
      $display("XPROP FAIL:   arready %b rvalid %b bresp %b rresp %b clk_cfg_out %b scan_out %b",
               cfg_arready, cfg_rvalid, cfg_bresp, cfg_rresp, clk_cfg_out, scan_out);
    end
  endtask

  always @(control or armed) begin
    if (armed && $isunknown(control)) report("unknown control output");
  end

  // All three resets together at power-up, held past the minimum
  initial begin
    rst_core_n = 1'b0;
    rst_ain_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (MIN_RESET_AIN_CYCLES) @(posedge clk_ain);
    armed = 1'b1;
    repeat (RESET_AIN_CYCLES - MIN_RESET_AIN_CYCLES) @(posedge clk_ain);
    @(negedge clk_ain);
    rst_core_n = 1'b1;
    rst_ain_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (RUN_CORE_CYCLES) @(negedge clk_core);
    if (errors == 0) begin
      $display("XPROP control outputs known from %0d clk_ain cycles into reset to %0d clk_core cycles after it",
               MIN_RESET_AIN_CYCLES, RUN_CORE_CYCLES);
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL: %0d events with an unknown control output", errors);
    end
    $finish;
  end

endmodule
