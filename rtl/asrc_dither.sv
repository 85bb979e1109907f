// TPDF dither source: two LFSRs and one pass of lane values
module asrc_dither
  import asrc_pkg::*;
(
  input  logic clk,
  input  logic test_mode,
  input  logic core_reset_n,
  input  logic dither_enable,
  input  logic dither_take,
  output logic [LANES-1:0][COEF_W-1:0] dither,
  output logic filling
);

  localparam logic [31:0] LFSR_A_RESET = 32'h1234_5678;
  localparam logic [30:0] LFSR_B_RESET = 31'h234_5678;
  localparam int STEPS = 15;
  localparam int INDEX_W = $clog2(LANES + 1);
  localparam logic [INDEX_W-1:0] FULL = INDEX_W'(LANES);

  logic [31:0] lfsr_a;
  logic [30:0] lfsr_b;
  logic [31:0] next_a;
  logic [30:0] next_b;
  logic [COEF_W-1:0] value;
  logic [INDEX_W-1:0] fill_index;
  logic [LANES-1:0][COEF_W-1:0] values;
  logic gclk_fill;

  // fifteen steps per value
  always_comb begin
    next_a = lfsr_a;
    next_b = lfsr_b;
    for (int step = 0; step < STEPS; step++) begin
      next_a = {next_a[30:0], next_a[31] ^ next_a[21] ^ next_a[1] ^ next_a[0]};
      next_b = {next_b[29:0], next_b[30] ^ next_b[27]};
    end
  end

  assign value = {1'b0, next_a[14:0]} - {1'b0, next_b[14:0]};
  assign filling = fill_index != FULL;

  // generator clock, only while the lane values fill
  asrc_clock_gate u_fill_gate (
    .clk(clk),
    .enable(filling),
    .test_mode(test_mode),
    .gated_clk(gclk_fill)
  );

  always_ff @(posedge gclk_fill or negedge core_reset_n) begin
    if (!core_reset_n) begin
      lfsr_a <= LFSR_A_RESET;
      lfsr_b <= LFSR_B_RESET;
    end else if (filling) begin
      lfsr_a <= next_a;
      lfsr_b <= next_b;
    end
  end

  // fill count, restarted by each take
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      fill_index <= '0;
    end else if (dither_take) begin
      fill_index <= '0;
    end else if (filling) begin
      fill_index <= fill_index + 1'b1;
    end
  end

  // lane values
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_ff @(posedge gclk_fill) begin
      if (filling && fill_index == INDEX_W'(lane)) begin
        values[lane] <= value;
      end
    end
  end

  // The mask sits after the registers, so a change of CTRL.dither reaches
  // the lanes at the next take and the sequence never depends on it.
  assign dither = dither_enable ? values : '0;

endmodule
