// AXI4-Lite slave for the configuration bus.
// It serves one access at a time: the ready signals rise one cycle after an
// offer is seen, a write (address and data together) before a read, and the
// register file performs the access in the handshake cycle. The core reset
// withdraws the ready signals as it falls, and an access already taken that
// sees the core domain in reset answers SLVERR once the core is out of reset.
module asrc_axi_slave (
  input  logic        clk_cfg,
  input  logic        cfg_reset_n,
  input  logic        core_reset_n,
  input  logic        core_sreset_n,

  // AXI4-Lite, address bits 1:0 ignored
  /* verilator lint_off UNUSEDSIGNAL */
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
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,

  // access to the register file
  output logic        access_write,
  output logic        access_read,
  output logic [12:2] access_address,
  output logic [31:0] access_data,
  output logic [3:0]  access_strobe,
  input  logic        access_done,
  input  logic [31:0] read_data,
  output logic        busy
);

  logic ready_reset_n;
  logic write_ready;
  logic read_ready;
  logic waiting;
  logic failed;
  logic writing;
  logic response_error;
  logic idle;
  logic write_offered;
  logic accept;
  logic in_access;
  logic respond;
  logic respond_write;

  assign idle = !(write_ready || read_ready || waiting || cfg_bvalid || cfg_rvalid);
  assign write_offered = cfg_awvalid && cfg_wvalid;

  // clk_cfg activity, an offer or an access in progress
  assign busy = cfg_awvalid || cfg_wvalid || cfg_arvalid || !idle;

  // The master holds its valid signals until the handshake, so the cycle
  // after an offer is always a handshake. The ready flops also clear as the
  // core reset falls, since the synchronized core_sreset_n would let
  // handshakes through for two more clk_core edges.
  assign ready_reset_n = cfg_reset_n && core_reset_n;

  always_ff @(posedge clk_cfg or negedge ready_reset_n) begin
    if (!ready_reset_n) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      write_ready <= idle && core_sreset_n && write_offered;
      read_ready <= idle && core_sreset_n && cfg_arvalid && !write_offered;
    end
  end

  assign cfg_awready = write_ready;
  assign cfg_wready = write_ready;
  assign cfg_arready = read_ready;

  // access in the handshake cycle
  assign accept = write_ready || read_ready;
  assign access_write = write_ready && core_sreset_n;
  assign access_read = read_ready && core_sreset_n;
  assign access_address = write_ready ? cfg_awaddr[12:2] : cfg_araddr[12:2];
  assign access_data = cfg_wdata;
  assign access_strobe = cfg_wstrb;

  // wait for the window or for the end of a core reset
  assign in_access = accept || waiting;
  assign respond = in_access && core_sreset_n && (failed || access_done);
  assign respond_write = accept ? write_ready : writing;

  always_ff @(posedge clk_cfg or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      waiting <= 1'b0;
      failed <= 1'b0;
    end else begin
      waiting <= in_access && !respond;
      failed <= in_access && !respond && (failed || !core_sreset_n);
    end
  end

  always_ff @(posedge clk_cfg or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      writing <= 1'b0;
    end else if (accept) begin
      writing <= write_ready;
    end
  end

  // responses
  always_ff @(posedge clk_cfg or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      response_error <= 1'b0;
    end else if (respond) begin
      response_error <= failed;
    end
  end

  always_ff @(posedge clk_cfg or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      cfg_bvalid <= 1'b0;
    end else if (respond && respond_write) begin
      cfg_bvalid <= 1'b1;
    end else if (cfg_bready) begin
      cfg_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk_cfg or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      cfg_rvalid <= 1'b0;
    end else if (respond && !respond_write) begin
      cfg_rvalid <= 1'b1;
    end else if (cfg_rready) begin
      cfg_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (respond) begin
      cfg_rdata <= read_data;
    end
  end

  assign cfg_bresp = {response_error, 1'b0};
  assign cfg_rresp = {response_error, 1'b0};

endmodule
