// Coefficient banks E and O with the window access port
//
// The sequencer reads both banks in even cycles of a pass. A window access
// from the configuration unit takes port 0 of its bank in a cycle where the
// sequencer does not read. Two cycles later the read word has passed the
// capture flops and is held for the configuration unit, and the acknowledge
// toggles.
module asrc_coef_store
  import asrc_pkg::*;
(
  input  logic                   gclk_coef,
  input  logic                   core_reset_n,
  input  logic                   core_sreset_n,

  // sequencer reads
  input  logic                   coef_read,
  input  logic [SRAM_ADDR_W-1:0] coef_address_even,
  input  logic [SRAM_ADDR_W-1:0] coef_address_odd,
  output logic [SRAM_DATA_W-1:0] coef_data_even,
  output logic [SRAM_DATA_W-1:0] coef_data_odd,

  // coefficient window
  input  logic                   window_request,
  input  logic                   window_write,
  input  logic                   window_bank,
  input  logic [SRAM_ADDR_W-1:0] window_address,
  input  logic [SRAM_DATA_W-1:0] window_write_data,
  input  logic [3:0]             window_write_mask,
  output logic                   window_acknowledge,
  output logic [SRAM_DATA_W-1:0] window_read_data
);

  // window access
  logic window_pending;
  logic window_start;
  logic in_flight;
  logic finishing;
  logic flight_bank;
  logic flight_read;

  // No access starts while the core domain is in reset; the configuration
  // side answers such an access with SLVERR and puts its request back.
  assign window_pending = window_request != window_acknowledge;
  assign window_start = window_pending && !in_flight && !finishing && !coef_read && core_sreset_n;

  always_ff @(posedge gclk_coef or negedge core_reset_n) begin
    if (!core_reset_n) begin
      in_flight <= 1'b0;
      finishing <= 1'b0;
    end else begin
      in_flight <= window_start;
      finishing <= in_flight;
    end
  end

  always_ff @(posedge gclk_coef) begin
    if (window_start) begin
      flight_bank <= window_bank;
      flight_read <= !window_write;
    end
  end

  // Both banks are captured in every cycle with no logic before the flops,
  // and the word of a window read is taken from there one cycle later.
  logic [SRAM_DATA_W-1:0] capture_even;
  logic [SRAM_DATA_W-1:0] capture_odd;

  always_ff @(posedge gclk_coef) begin
    capture_even <= coef_data_even;
    capture_odd <= coef_data_odd;
  end

  // The gate opens for a pending access, so these synchronous resets take
  // effect whenever the toggles disagree.
  always_ff @(posedge gclk_coef) begin
    if (!core_sreset_n) begin
      window_acknowledge <= 1'b0;
      window_read_data <= '0;
    end else if (finishing) begin
      window_acknowledge <= !window_acknowledge;
      if (flight_read) begin
        window_read_data <= flight_bank ? capture_odd : capture_even;
      end
    end
  end

  // banks
  logic window_even;
  logic window_odd;

  assign window_even = window_start && !window_bank;
  assign window_odd = window_start && window_bank;

  asrc_sram u_bank_even (
    .clk(gclk_coef),
    .select(coef_read || window_even),
    .write(window_even && window_write),
    .write_mask(window_write_mask),
    .address(coef_read ? coef_address_even : window_address),
    .write_data(window_write_data),
    .read_data(coef_data_even)
  );

  asrc_sram u_bank_odd (
    .clk(gclk_coef),
    .select(coef_read || window_odd),
    .write(window_odd && window_write),
    .write_mask(window_write_mask),
    .address(coef_read ? coef_address_odd : window_address),
    .write_data(window_write_data),
    .read_data(coef_data_odd)
  );

endmodule
