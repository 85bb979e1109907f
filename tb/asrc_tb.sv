`timescale 1ns/1ps

// Fulda-ASRC top-level testbench; the runs are chosen with +test=NAME
module asrc_tb;
  import asrc_tb_pkg::*;

  real core_period = 13.333;
  real ain_period = 40.690;
  logic clk_core = 1'b0;
  logic clk_ain = 1'b0;
  logic [31:0] coefficient_image [1024];
  logic [7:0] scan_out;
  string test_name = "workload";
  asrc_bench bench;

  // clk_core from +period_ns; clk_ain asynchronous, with an odd phase
  initial begin : core_clock
    real edge_time;
    void'($value$plusargs("period_ns=%f", core_period));
    edge_time = 0.0;
    forever begin
      edge_time = edge_time + core_period / 2.0;
      #(edge_time - $realtime);
      clk_core = !clk_core;
    end
  end

  initial begin : ain_clock
    real edge_time;
    edge_time = 3.217;
    forever begin
      #(edge_time - $realtime);
      clk_ain = !clk_ain;
      edge_time = edge_time + ain_period / 2.0;
    end
  end

  asrc_tb_if bus (
    .clk_core(clk_core),
    .clk_ain(clk_ain)
  );

  asrc dut (
    .clk_core(clk_core),
    .rst_core_n(bus.rst_core_n),
    .clk_ain(clk_ain),
    .rst_ain_n(bus.rst_ain_n),
    .ain_valid(bus.ain_valid),
    .ain_chan(bus.ain_chan),
    .ain_data(bus.ain_data),
    .ref_pulse(bus.ref_pulse),
    .ref_timecode(bus.ref_timecode),
    .ref_ptp_time(bus.ref_ptp_time),
    .out_valid(bus.out_valid),
    .out_ready(bus.out_ready),
    .out_chan(bus.out_chan),
    .out_data(bus.out_data),
    .out_last(bus.out_last),
    .out_time(bus.out_time),
    .out_wck_strobe(bus.out_wck_strobe),
    .clk_cfg_out(bus.clk_cfg_out),
    .rst_cfg_n(bus.rst_cfg_n),
    .cfg_awvalid(bus.cfg_awvalid),
    .cfg_awready(bus.cfg_awready),
    .cfg_awaddr(bus.cfg_awaddr),
    .cfg_wvalid(bus.cfg_wvalid),
    .cfg_wready(bus.cfg_wready),
    .cfg_wdata(bus.cfg_wdata),
    .cfg_wstrb(bus.cfg_wstrb),
    .cfg_bvalid(bus.cfg_bvalid),
    .cfg_bready(bus.cfg_bready),
    .cfg_bresp(bus.cfg_bresp),
    .cfg_arvalid(bus.cfg_arvalid),
    .cfg_arready(bus.cfg_arready),
    .cfg_araddr(bus.cfg_araddr),
    .cfg_rvalid(bus.cfg_rvalid),
    .cfg_rready(bus.cfg_rready),
    .cfg_rdata(bus.cfg_rdata),
    .cfg_rresp(bus.cfg_rresp),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // A run that hangs fails here; +limit_ns moves the limit.
  initial begin : watchdog
    real limit_ns;
    limit_ns = 4.0e6;
    void'($value$plusargs("limit_ns=%f", limit_ns));
    #(limit_ns);
    $display("BENCH FAIL: watchdog after %0.0f ns in test %s", limit_ns, test_name);
    $finish;
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    $readmemh("tests/cases/asrc_coefficients.hex", coefficient_image);
    bench = new(bus, test_name, core_period, ain_period);
    bench.verbose = $test$plusargs("verbose");
    for (int word = 0; word < 1024; word++) begin
      bench.coefficient_image[word] = coefficient_image[word];
    end
    #1;
    bench.start();
    bench.run_test();
  end

endmodule
