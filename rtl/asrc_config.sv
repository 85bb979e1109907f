// Configuration unit: AXI4-Lite slave and register file on clk_cfg, with the
// enable of the clk_cfg activity gate
module asrc_config
  import asrc_pkg::*;
(
  input  logic        clk_cfg,
  input  logic        cfg_reset_n,
  input  logic        cfg_sreset_n,
  input  logic        core_reset_n,
  input  logic        core_sreset_n,
  output logic        clock_enable,

  // AXI4-Lite
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [12:0] cfg_awaddr,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  output logic [1:0]  cfg_bresp,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  input  logic [12:0] cfg_araddr,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,

  // core domain
  output config_t     config_fields,
  input  status_t     status,
  input  logic [FRAME_W-1:0] wr_frame,
  input  logic [FRAME_W-1:0] complete_frame,
  input  logic [19:0] input_period,
  input  logic [EVENTS-1:0] events,

  // coefficient window
  output logic        window_request,
  output logic        window_write,
  output logic        window_bank,
  output logic [SRAM_ADDR_W-1:0] window_address,
  output logic [SRAM_DATA_W-1:0] window_write_data,
  output logic [3:0]  window_write_mask,
  input  logic        window_acknowledge,
  input  logic [SRAM_DATA_W-1:0] window_read_data
);

  logic access_write;
  logic access_read;
  logic [12:2] access_address;
  logic [31:0] access_data;
  logic [3:0] access_strobe;
  logic access_done;
  logic [31:0] read_data;
  logic slave_busy;
  logic registers_busy;

  asrc_axi_slave u_slave (
    .clk_cfg(clk_cfg),
    .cfg_reset_n(cfg_reset_n),
    .core_reset_n(core_reset_n),
    .core_sreset_n(core_sreset_n),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready),
    .cfg_awaddr(cfg_awaddr),
    .cfg_wvalid(cfg_wvalid),
    .cfg_wready(cfg_wready),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(cfg_bready),
    .cfg_bresp(cfg_bresp),
    .cfg_arvalid(cfg_arvalid),
    .cfg_arready(cfg_arready),
    .cfg_araddr(cfg_araddr),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(cfg_rready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .access_write(access_write),
    .access_read(access_read),
    .access_address(access_address),
    .access_data(access_data),
    .access_strobe(access_strobe),
    .access_done(access_done),
    .read_data(read_data),
    .busy(slave_busy)
  );

  asrc_register_file u_registers (
    .clk_cfg(clk_cfg),
    .cfg_sreset_n(cfg_sreset_n),
    .core_sreset_n(core_sreset_n),
    .access_write(access_write),
    .access_read(access_read),
    .access_address(access_address),
    .access_data(access_data),
    .access_strobe(access_strobe),
    .access_done(access_done),
    .read_data(read_data),
    .config_fields(config_fields),
    .status(status),
    .wr_frame(wr_frame),
    .complete_frame(complete_frame),
    .input_period(input_period),
    .events(events),
    .window_request(window_request),
    .window_write(window_write),
    .window_bank(window_bank),
    .window_address(window_address),
    .window_write_data(window_write_data),
    .window_write_mask(window_write_mask),
    .window_acknowledge(window_acknowledge),
    .window_read_data(window_read_data),
    .busy(registers_busy)
  );

  assign clock_enable = slave_busy || registers_busy || !cfg_reset_n;

endmodule
