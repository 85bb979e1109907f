`timescale 1ns/1ps

// The locked testbench with a trace of the ports of its asrc instance
//
// The simulator is built with a trace depth of one, so that only the copies
// of the ports below, and nothing inside the bench or the design, reach the
// trace file named by +trace=FILE.
module asrc_port_trace;

  asrc_tb u_bench ();

  wire clk_core             = u_bench.dut.clk_core;
  wire rst_core_n           = u_bench.dut.rst_core_n;
  wire clk_ain              = u_bench.dut.clk_ain;
  wire rst_ain_n            = u_bench.dut.rst_ain_n;
  wire ain_valid            = u_bench.dut.ain_valid;
  wire [3:0] ain_chan       = u_bench.dut.ain_chan;
  wire [23:0] ain_data      = u_bench.dut.ain_data;
  wire ref_pulse            = u_bench.dut.ref_pulse;
  wire [31:0] ref_timecode  = u_bench.dut.ref_timecode;
  wire [63:0] ref_ptp_time  = u_bench.dut.ref_ptp_time;
  wire out_valid            = u_bench.dut.out_valid;
  wire out_ready            = u_bench.dut.out_ready;
  wire [3:0] out_chan       = u_bench.dut.out_chan;
  wire [23:0] out_data      = u_bench.dut.out_data;
  wire out_last             = u_bench.dut.out_last;
  wire [63:0] out_time      = u_bench.dut.out_time;
  wire out_wck_strobe       = u_bench.dut.out_wck_strobe;
  wire clk_cfg_out          = u_bench.dut.clk_cfg_out;
  wire rst_cfg_n            = u_bench.dut.rst_cfg_n;
  wire cfg_awvalid          = u_bench.dut.cfg_awvalid;
  wire cfg_awready          = u_bench.dut.cfg_awready;
  wire [12:0] cfg_awaddr    = u_bench.dut.cfg_awaddr;
  wire cfg_wvalid           = u_bench.dut.cfg_wvalid;
  wire cfg_wready           = u_bench.dut.cfg_wready;
  wire [31:0] cfg_wdata     = u_bench.dut.cfg_wdata;
  wire [3:0] cfg_wstrb      = u_bench.dut.cfg_wstrb;
  wire cfg_bvalid           = u_bench.dut.cfg_bvalid;
  wire cfg_bready           = u_bench.dut.cfg_bready;
  wire [1:0] cfg_bresp      = u_bench.dut.cfg_bresp;
  wire cfg_arvalid          = u_bench.dut.cfg_arvalid;
  wire cfg_arready          = u_bench.dut.cfg_arready;
  wire [12:0] cfg_araddr    = u_bench.dut.cfg_araddr;
  wire cfg_rvalid           = u_bench.dut.cfg_rvalid;
  wire cfg_rready           = u_bench.dut.cfg_rready;
  wire [31:0] cfg_rdata     = u_bench.dut.cfg_rdata;
  wire [1:0] cfg_rresp      = u_bench.dut.cfg_rresp;
  wire test_mode            = u_bench.dut.test_mode;
  wire scan_en              = u_bench.dut.scan_en;
  wire [7:0] scan_in        = u_bench.dut.scan_in;
  wire [7:0] scan_out       = u_bench.dut.scan_out;

  initial begin : trace
    string path;
    if (!$value$plusargs("trace=%s", path)) begin
      $fatal(1, "no +trace=FILE given");
    end
    $dumpfile(path);
    $dumpvars(1, asrc_port_trace);
  end

endmodule
