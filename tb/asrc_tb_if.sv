`timescale 1ns/1ps

// Ports of asrc as the testbench drives and samples them
interface asrc_tb_if (
  input logic clk_core,
  input logic clk_ain
);

  logic        rst_core_n = 1'b0;
  logic        rst_ain_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        ain_valid = 1'b0;
  logic [3:0]  ain_chan = '0;
  logic [23:0] ain_data = '0;
  logic        ref_pulse = 1'b0;
  logic [31:0] ref_timecode = '0;
  logic [63:0] ref_ptp_time = '0;
  logic        out_valid;
  logic        out_ready = 1'b1;
  logic [3:0]  out_chan;
  logic [23:0] out_data;
  logic        out_last;
  logic [63:0] out_time;
  logic        out_wck_strobe;
  logic        clk_cfg_out;
  logic        cfg_awvalid = 1'b0;
  logic        cfg_awready;
  logic [12:0] cfg_awaddr = '0;
  logic        cfg_wvalid = 1'b0;
  logic        cfg_wready;
  logic [31:0] cfg_wdata = '0;
  logic [3:0]  cfg_wstrb = '0;
  logic        cfg_bvalid;
  logic        cfg_bready = 1'b1;
  logic [1:0]  cfg_bresp;
  logic        cfg_arvalid = 1'b0;
  logic        cfg_arready;
  logic [12:0] cfg_araddr = '0;
  logic        cfg_rvalid;
  logic        cfg_rready = 1'b1;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;

  // values the test classes set for the inputs
  logic        drive_rst_core_n = 1'b0;
  logic        drive_rst_ain_n = 1'b0;
  logic        drive_rst_cfg_n = 1'b0;
  logic        drive_ain_valid = 1'b0;
  logic [3:0]  drive_ain_chan = '0;
  logic [23:0] drive_ain_data = '0;
  logic        drive_ref_pulse = 1'b0;
  logic [31:0] drive_ref_timecode = '0;
  logic [63:0] drive_ref_ptp_time = '0;
  logic        drive_out_ready = 1'b1;
  logic        drive_cfg_awvalid = 1'b0;
  logic [12:0] drive_cfg_awaddr = '0;
  logic        drive_cfg_wvalid = 1'b0;
  logic [31:0] drive_cfg_wdata = '0;
  logic [3:0]  drive_cfg_wstrb = '0;
  logic        drive_cfg_bready = 1'b1;
  logic        drive_cfg_arvalid = 1'b0;
  logic [12:0] drive_cfg_araddr = '0;
  logic        drive_cfg_rready = 1'b1;

  // A write through a virtual interface need not wake the logic behind a
  // port, so the inputs are copied here at fixed edges. A reset asserts at
  // the next clk_core edge, and ends with the audio inputs at a clk_ain edge.
  always @(negedge clk_core) begin
    cfg_awvalid <= drive_cfg_awvalid;
    cfg_awaddr <= drive_cfg_awaddr;
    cfg_wvalid <= drive_cfg_wvalid;
    cfg_wdata <= drive_cfg_wdata;
    cfg_wstrb <= drive_cfg_wstrb;
    cfg_bready <= drive_cfg_bready;
    cfg_arvalid <= drive_cfg_arvalid;
    cfg_araddr <= drive_cfg_araddr;
    cfg_rready <= drive_cfg_rready;
    if (!drive_rst_core_n) begin
      rst_core_n <= 1'b0;
    end
    if (!drive_rst_ain_n) begin
      rst_ain_n <= 1'b0;
    end
    if (!drive_rst_cfg_n) begin
      rst_cfg_n <= 1'b0;
    end
  end

  always @(posedge clk_core) begin
    out_ready <= drive_out_ready;
    ref_pulse <= drive_ref_pulse;
    ref_timecode <= drive_ref_timecode;
    ref_ptp_time <= drive_ref_ptp_time;
  end

  always @(posedge clk_ain) begin
    ain_valid <= drive_ain_valid;
    ain_chan <= drive_ain_chan;
    ain_data <= drive_ain_data;
    if (drive_rst_core_n) begin
      rst_core_n <= 1'b1;
    end
    if (drive_rst_ain_n) begin
      rst_ain_n <= 1'b1;
    end
    if (drive_rst_cfg_n) begin
      rst_cfg_n <= 1'b1;
    end
  end

  // cycle c of clk_core starts at its rising edge c
  longint core_cycle = 0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

endinterface
