// Coefficient interpolation between adjacent phases, in two stages
//
// Stage 1 picks phase p and its neighbour from the captured words and reduces
// c_p * (4096 - f) and c_p1 * f to carry-save rows. That sum equals
// c_p * 4096 + f * (c_p1 - c_p), but needs no subtraction in front of the
// multipliers. Stage 2 adds the rows and the rounding constant and keeps bits
// 27:12, and since the result lies between c_p and c_p1, 28 bits hold every
// intermediate sum.
module asrc_interpolator
  import asrc_pkg::*;
(
  input  logic                   gclk_coef,

  // coefficient banks
  input  logic [SRAM_DATA_W-1:0] coef_data_even,
  input  logic [SRAM_DATA_W-1:0] coef_data_odd,

  // frame position
  input  logic                   phase_odd,
  input  logic [FRACTION_W-1:0]  fraction,

  // from the sequencer
  input  logic                   upper,
  input  logic                   neighbour_wrap,
  input  logic                   neighbour_zero,

  output logic [COEF_W-1:0]      coefficient
);

  localparam int WEIGHT_W = FRACTION_W + 2;
  localparam int SUM_W = COEF_W + FRACTION_W;

  // each multiplier's rows carry a bias of 2^16 * (4^7 - 1) / 3
  localparam logic [SUM_W-1:0] PRODUCT_BIAS = SUM_W'((((64'd1 << WEIGHT_W) - 1) / 3) << COEF_W);
  localparam logic [SUM_W-1:0] ROUNDING = SUM_W'(1) << (FRACTION_W - 1);
  localparam logic [SUM_W-1:0] CORRECTION = ROUNDING - 2 * PRODUCT_BIAS;

  // Both words are captured in every cycle. The upper halves are kept one
  // cycle longer, because a word serves its upper tap when the capture may
  // already hold a window read.
  logic [SRAM_DATA_W-1:0] word_even;
  logic [SRAM_DATA_W-1:0] word_odd;
  logic [COEF_W-1:0] upper_even;
  logic [COEF_W-1:0] upper_odd;
  logic phase_odd_held;
  logic [FRACTION_W-1:0] fraction_held;
  logic [FRACTION_W:0] complement_held;

  always_ff @(posedge gclk_coef) begin
    word_even <= coef_data_even;
    word_odd <= coef_data_odd;
    upper_even <= word_even[31:16];
    upper_odd <= word_odd[31:16];
  end

  // the frame position holds from frame_start, two cycles before stage 1
  always_ff @(posedge gclk_coef) begin
    phase_odd_held <= phase_odd;
    fraction_held <= fraction;
    complement_held <= (FRACTION_W + 1)'(1 << FRACTION_W) - (FRACTION_W + 1)'(fraction);
  end

  // stage 1, half select and product rows
  logic [COEF_W-1:0] even_half;
  logic [COEF_W-1:0] odd_half;
  logic [COEF_W-1:0] even_neighbour_half;
  logic [COEF_W-1:0] odd_neighbour_half;
  logic [COEF_W-1:0] phase_coef;
  logic [COEF_W-1:0] neighbour_coef;

  // At p = 31 the lower tap 31 takes its neighbour from the upper half of
  // bank E word 0.
  always_comb begin
    if (upper) begin
      even_half = upper_even;
      odd_half = upper_odd;
      even_neighbour_half = upper_even;
      odd_neighbour_half = upper_odd;
    end else begin
      even_half = word_even[15:0];
      odd_half = word_odd[15:0];
      even_neighbour_half = neighbour_wrap ? word_even[31:16] : word_even[15:0];
      odd_neighbour_half = word_odd[15:0];
    end
  end

  // an odd phase takes its neighbour from bank E, an even one from bank O
  always_comb begin
    if (phase_odd_held) begin
      phase_coef = odd_half;
      neighbour_coef = even_neighbour_half;
    end else begin
      phase_coef = even_half;
      neighbour_coef = odd_neighbour_half;
    end
    if (neighbour_zero) begin
      neighbour_coef = '0;
    end
  end

  logic [SUM_W-1:0] phase_sum;
  logic [SUM_W-1:0] phase_carry;
  logic [SUM_W-1:0] neighbour_sum;
  logic [SUM_W-1:0] neighbour_carry;

  asrc_booth_multiplier #(
    .MULTIPLICAND_W(COEF_W),
    .MULTIPLIER_W(WEIGHT_W),
    .PRODUCT_W(SUM_W)
  ) u_phase_product (
    .multiplicand(phase_coef),
    .multiplier(WEIGHT_W'(complement_held)),
    .addend('0),
    .sum(phase_sum),
    .carry(phase_carry)
  );

  asrc_booth_multiplier #(
    .MULTIPLICAND_W(COEF_W),
    .MULTIPLIER_W(WEIGHT_W),
    .PRODUCT_W(SUM_W)
  ) u_neighbour_product (
    .multiplicand(neighbour_coef),
    .multiplier(WEIGHT_W'(fraction_held)),
    .addend('0),
    .sum(neighbour_sum),
    .carry(neighbour_carry)
  );

  // the carry rows' bit 0 is always zero
  logic [SUM_W-1:0] phase_sum_held;
  logic [SUM_W-1:1] phase_carry_held;
  logic [SUM_W-1:0] neighbour_sum_held;
  logic [SUM_W-1:1] neighbour_carry_held;
  logic [1:0] unused_carry_bits;

  always_ff @(posedge gclk_coef) begin
    phase_sum_held <= phase_sum;
    phase_carry_held <= phase_carry[SUM_W-1:1];
    neighbour_sum_held <= neighbour_sum;
    neighbour_carry_held <= neighbour_carry[SUM_W-1:1];
  end

  assign unused_carry_bits = {phase_carry[0], neighbour_carry[0]};

  // stage 2, add and round
  logic [SUM_W-1:0] total;
  logic [FRACTION_W-1:0] unused_remainder;

  assign total = phase_sum_held + {phase_carry_held, 1'b0}
               + neighbour_sum_held + {neighbour_carry_held, 1'b0} + CORRECTION;
  assign unused_remainder = total[FRACTION_W-1:0];

  always_ff @(posedge gclk_coef) begin
    coefficient <= total[SUM_W-1:FRACTION_W];
  end

endmodule
