// One MAC lane: history read, 24x16 multiply, 48-bit accumulate, saturation
//
// The lane sits at the mouth of its history SRAM. It registers the broadcast
// address and the Booth digits of the coefficient from the sequencer and
// interpolator, captures the sample from dout0 in the cycle after the read,
// reduces the product to two carry-save rows in the next cycle and
// accumulates them in the cycle after.
// With two sources (four lanes) the lane reads one of two SRAMs in each pass
// and picks the capture after the capture flops.
module asrc_mac_lane
  import asrc_pkg::*;
#(
  parameter int SOURCES = HIST_SRAMS / LANES
) (
  input  logic                              gclk_array,
  input  logic                              core_reset_n,

  // broadcast from the sequencer and the interpolator
  input  logic [SRAM_ADDR_W-1:0]            address,
  input  logic [SOURCES-1:0]                read,
  input  logic                              first,
  input  logic                              accumulate,
  input  logic                              round,
  input  logic [COEF_W-1:0]                 coefficient,

  // from the output stage, valid while first is held
  input  logic [COEF_W-1:0]                 dither,

  // history SRAMs
  output logic [SOURCES-1:0]                memory_read,
  output logic [SRAM_ADDR_W-1:0]            memory_address,
  input  logic [SOURCES-1:0][SAMPLE_W-1:0]  memory_data,

  // results
  output logic [SAMPLE_W-1:0]               rounded,
  output logic [SAMPLE_W-1:0]               result
);

  localparam int PRODUCT_W = SAMPLE_W + COEF_W;
  localparam int DIGITS = COEF_W / 2;

  // The multiplier's rows carry a bias of 2^24 * (4^8 - 1) / 3 for each of
  // the 64 taps, and the dither row an offset of 2^15 that keeps it
  // positive. The accumulator starts from the rounding constant 2^14 less
  // both.
  localparam logic [ACC_W-1:0] PRODUCT_BIAS = ACC_W'(((64'd1 << (2 * DIGITS)) - 1) / 3) << SAMPLE_W;
  localparam logic [ACC_W-1:0] DITHER_OFFSET = ACC_W'(1) << 15;
  localparam logic [ACC_W-1:0] ROUNDING = ACC_W'(1) << 14;
  localparam logic [ACC_W-1:0] START = ROUNDING - ACC_W'(TAPS) * PRODUCT_BIAS - DITHER_OFFSET;

  // Booth digits of the coefficient
  // The coefficient is recoded in front of its register, where the broadcast
  // has time to spare, so that the multiplier stage starts from the digit
  // selects.
  logic [COEF_W:0] coefficient_window;
  logic [DIGITS-1:0][2:0] digits;

  assign coefficient_window = {coefficient, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : gen_digit
    logic [2:0] bits;

    assign bits = coefficient_window[2*digit +: 3];
    assign digits[digit][0] = bits[1] ^ bits[0];
    assign digits[digit][1] = bits[2] ? !(bits[1] || bits[0]) : bits[1] && bits[0];
    assign digits[digit][2] = bits[2];
  end

  // broadcast registers
  logic [DIGITS-1:0][2:0] digits_held;
  logic first_held;
  logic accumulate_held;
  logic round_held;

  always_ff @(posedge gclk_array) begin
    memory_address <= address;
    digits_held <= digits;
  end

  always_ff @(posedge gclk_array or negedge core_reset_n) begin
    if (!core_reset_n) begin
      memory_read <= '0;
      first_held <= 1'b0;
      accumulate_held <= 1'b0;
      round_held <= 1'b0;
    end else begin
      memory_read <= read;
      first_held <= first;
      accumulate_held <= accumulate;
      round_held <= round;
    end
  end

  // sample capture, straight from dout0
  logic [SOURCES-1:0][SAMPLE_W-1:0] captured;
  logic [SAMPLE_W-1:0] sample;

  always_ff @(posedge gclk_array) begin
    captured <= memory_data;
  end

  if (SOURCES == 1) begin : gen_one_source
    assign sample = captured[0];
  end else begin : gen_two_sources
    logic source_reading;
    logic source_captured;

    // the second SRAM's read enable, delayed to the cycle that uses its data
    always_ff @(posedge gclk_array) begin
      source_reading <= memory_read[1];
      source_captured <= source_reading;
    end

    assign sample = source_captured ? captured[1] : captured[0];
  end

  // product in carry-save form
  // The dither joins the product of tap 1, which is reduced in the cycle in
  // which tap 0 is accumulated. Added in front of the accumulator it would
  // put the long dither nets from the output stage on the lane's slowest
  // path.
  logic [COEF_W-1:0] dither_row;
  logic [PRODUCT_W-1:0] product_sum;
  logic [PRODUCT_W-1:0] product_carry;
  logic [PRODUCT_W-1:0] sum_held;
  logic [PRODUCT_W-1:1] carry_held;

  assign dither_row = first_held ? {!dither[COEF_W-1], dither[COEF_W-2:0]} : '0;

  asrc_booth_multiplier #(
    .MULTIPLICAND_W(SAMPLE_W),
    .MULTIPLIER_W(3 * DIGITS),
    .PRODUCT_W(PRODUCT_W),
    .RECODED(1'b1)
  ) u_multiplier (
    .multiplicand(sample),
    .multiplier(digits_held),
    .addend(PRODUCT_W'(dither_row)),
    .sum(product_sum),
    .carry(product_carry)
  );

  // the carry row's bit 0 is always zero
  always_ff @(posedge gclk_array) begin
    sum_held <= product_sum;
    carry_held <= product_carry[PRODUCT_W-1:1];
  end

  logic unused_carry_bit;

  assign unused_carry_bit = product_carry[0];

  // accumulate, from the start value on tap 0
  // The saturation flag of the new sum is found next to the adder, from its
  // carry-save rows and the carry into bit 38, so that lane 0's result needs
  // no compare in front of its long trip to the output stage.
  localparam int LOW_W = SAMPLE_W + 14;
  localparam int HIGH_W = ACC_W - LOW_W;

  function automatic logic sums_to(input logic [HIGH_W-1:0] a,
                                   input logic [HIGH_W-1:0] b,
                                   input logic [HIGH_W-1:0] value);
    logic [HIGH_W-1:0] needed;
    needed = ((a & b) | ((a | b) & ~value)) << 1;
    return (a ^ b ^ value) == needed;
  endfunction

  logic [ACC_W-1:0] accumulator;
  logic [ACC_W-1:0] base;
  logic [ACC_W-1:0] compressed_sum;
  logic [ACC_W-1:0] compressed_carry;
  logic [LOW_W:0] low_total;
  logic [HIGH_W-1:0] high_total;
  logic [HIGH_W-1:0] high_sum;
  logic [HIGH_W-1:0] high_carry;
  logic fits_alone;
  logic fits_with_carry;
  logic overflow_next;
  logic overflow;

  assign base = first_held ? START : accumulator;

  // one 3:2 level, then the adder split at bit 38
  assign compressed_sum = base ^ ACC_W'(sum_held) ^ ACC_W'({carry_held, 1'b0});
  assign compressed_carry = ((base & ACC_W'(sum_held)) | (base & ACC_W'({carry_held, 1'b0}))
                            | (ACC_W'(sum_held) & ACC_W'({carry_held, 1'b0}))) << 1;

  assign low_total = (LOW_W + 1)'(compressed_sum[LOW_W-1:0]) + (LOW_W + 1)'(compressed_carry[LOW_W-1:0]);
  assign high_sum = compressed_sum[ACC_W-1:LOW_W];
  assign high_carry = compressed_carry[ACC_W-1:LOW_W];
  assign high_total = high_sum + high_carry + HIGH_W'(low_total[LOW_W]);

  // the top bits must come out all zero or all one
  assign fits_alone = sums_to(high_sum, high_carry, '0) || sums_to(high_sum, high_carry, '1);
  assign fits_with_carry = sums_to(high_sum, high_carry, '1) || sums_to(high_sum, high_carry, -HIGH_W'(2));
  assign overflow_next = low_total[LOW_W] ? !fits_with_carry : !fits_alone;

  always_ff @(posedge gclk_array) begin
    if (accumulate_held) begin
      accumulator <= {high_total, low_total[LOW_W-1:0]};
      overflow <= overflow_next;
    end
  end

  // round and saturate
  always_comb begin
    if (overflow) begin
      rounded = {accumulator[ACC_W-1], {(SAMPLE_W - 1){!accumulator[ACC_W-1]}}};
    end else begin
      rounded = accumulator[LOW_W:15];
    end
  end

  always_ff @(posedge gclk_array) begin
    if (round_held) begin
      result <= rounded;
    end
  end

endmodule
