// One MAC lane: history read, 24x16 multiply, 48-bit accumulate, saturation
//
// The lane sits at the mouth of its history SRAM. It registers the broadcast
// address and coefficient from the sequencer and interpolator, captures the
// sample from dout0 in the cycle after the read, reduces the product to two
// carry-save rows in the next cycle and accumulates them in the cycle after.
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
  localparam int DITHER_W = COEF_W + 1;

  // The multiplier's rows carry a bias of 2^24 * (4^8 - 1) / 3 for each of
  // the 64 taps, and the dither row an offset of 2^15 that keeps it
  // positive. The accumulator starts from minus both.
  localparam logic [ACC_W-1:0] PRODUCT_BIAS = ACC_W'(((64'd1 << (2 * DIGITS)) - 1) / 3) << SAMPLE_W;
  localparam logic [ACC_W-1:0] DITHER_OFFSET = ACC_W'(1) << 15;
  localparam logic [ACC_W-1:0] START = -(ACC_W'(TAPS) * PRODUCT_BIAS) - DITHER_OFFSET;

  // rounding constant 2^14 and the offset
  localparam logic [DITHER_W-1:0] DITHER_BASE = DITHER_W'(3) << 14;

  // broadcast registers
  logic [COEF_W-1:0] coefficient_held;
  logic first_held;
  logic accumulate_held;
  logic round_held;

  always_ff @(posedge gclk_array) begin
    memory_address <= address;
    coefficient_held <= coefficient;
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
  // The rounding constant and the dither join the product of tap 1, which is
  // reduced in the cycle in which tap 0 is accumulated. Added in front of the
  // accumulator they would put the long dither nets from the output stage on
  // the lane's slowest path.
  logic [DITHER_W-1:0] dither_row;
  logic [PRODUCT_W-1:0] product_sum;
  logic [PRODUCT_W-1:0] product_carry;
  logic [PRODUCT_W-1:0] sum_held;
  logic [PRODUCT_W-1:1] carry_held;

  assign dither_row = first_held ? DITHER_BASE + DITHER_W'(signed'(dither)) : '0;

  asrc_booth_multiplier #(
    .MULTIPLICAND_W(SAMPLE_W),
    .MULTIPLIER_W(COEF_W),
    .PRODUCT_W(PRODUCT_W)
  ) u_multiplier (
    .multiplicand(sample),
    .multiplier(coefficient_held),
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
  logic [ACC_W-1:0] accumulator;
  logic [ACC_W-1:0] base;

  assign base = first_held ? START : accumulator;

  always_ff @(posedge gclk_array) begin
    if (accumulate_held) begin
      accumulator <= base + ACC_W'(sum_held) + ACC_W'({carry_held, 1'b0});
    end
  end

  // round and saturate
  logic overflow;

  assign overflow = accumulator[ACC_W-1:38] != {(ACC_W - 38){accumulator[ACC_W-1]}};

  always_comb begin
    if (overflow) begin
      rounded = {accumulator[ACC_W-1], {(SAMPLE_W - 1){!accumulator[ACC_W-1]}}};
    end else begin
      rounded = accumulator[38:15];
    end
  end

  always_ff @(posedge gclk_array) begin
    if (round_held) begin
      result <= rounded;
    end
  end

endmodule
