// Radix-4 Booth multiplier that stops at two carry-save rows
//
// Each partial product has its sign bit inverted instead of extended, so all
// rows are unsigned and the sum and carry rows add up exactly to
// multiplicand * multiplier + addend + BIAS modulo 2^PRODUCT_W, with
// BIAS = 2^MULTIPLICAND_W * (4^DIGITS - 1) / 3. We take BIAS off in the adder
// behind the pipeline registers, which keeps constant bits out of them. The
// +1 of each negative digit rides in a free bit of another row, so eight
// digits and the addend make nine rows and four 3:2 levels. With RECODED set
// the multiplier comes in as Booth digits, three bits each (single, double
// and negative from bit 0 up), so that the caller can recode in front of its
// register.
module asrc_booth_multiplier #(
  parameter int MULTIPLICAND_W = 24,
  parameter int MULTIPLIER_W = 16,
  parameter int PRODUCT_W = 40,
  parameter bit RECODED = 1'b0
) (
  input  logic [MULTIPLICAND_W-1:0] multiplicand,
  input  logic [MULTIPLIER_W-1:0]   multiplier,
  input  logic [PRODUCT_W-1:0]      addend,
  output logic [PRODUCT_W-1:0]      sum,
  output logic [PRODUCT_W-1:0]      carry
);

  localparam int DIGITS = RECODED ? MULTIPLIER_W / 3 : MULTIPLIER_W / 2;
  localparam int PARTIAL_W = MULTIPLICAND_W + 1;
  localparam int ROWS = DIGITS + 1;

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_at(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  function automatic int first_row(input int level);
    int index;
    index = 0;
    for (int step = 0; step < level; step++) begin
      index = index + rows_at(step);
    end
    return index;
  endfunction

  localparam int LEVELS = level_count();
  localparam int TOTAL_ROWS = first_row(LEVELS + 1);

  // every level of the tree, level 0 first
  logic [TOTAL_ROWS-1:0][PRODUCT_W-1:0] rows;

  // digit recoding and partial products
  logic [DIGITS-1:0] negative;

  for (genvar digit = 0; digit < DIGITS; digit++) begin : gen_digit
    logic single;
    logic double;
    logic [PARTIAL_W-1:0] magnitude;
    logic [PARTIAL_W-1:0] partial;
    logic [PRODUCT_W-1:0] unsigned_partial;

    if (RECODED) begin : gen_recoded
      assign single = multiplier[3*digit];
      assign double = multiplier[3*digit + 1];
      assign negative[digit] = multiplier[3*digit + 2];
    end else begin : gen_recode
      logic [2:0] bits;

      if (digit == 0) begin : gen_first
        assign bits = {multiplier[1:0], 1'b0};
      end else begin : gen_next
        assign bits = multiplier[2*digit-1 +: 3];
      end

      assign single = bits[1] ^ bits[0];
      assign double = bits[2] ? !(bits[1] || bits[0]) : bits[1] && bits[0];
      assign negative[digit] = bits[2];
    end

    // single and double never meet, so the magnitude is a plain AND-OR
    assign magnitude = ({PARTIAL_W{single}} & {multiplicand[MULTIPLICAND_W-1], multiplicand})
                     | ({PARTIAL_W{double}} & {multiplicand, 1'b0});

    assign partial = magnitude ^ {PARTIAL_W{negative[digit]}};
    assign unsigned_partial = PRODUCT_W'({!partial[PARTIAL_W-1], partial[PARTIAL_W-2:0]});

    // The +1 of a negative digit goes into the next row, two places below
    // its partial product, where that row is still empty.
    if (digit == 0) begin : gen_plain
      assign rows[digit] = unsigned_partial;
    end else begin : gen_corrected
      assign rows[digit] = (unsigned_partial << (2 * digit))
                         | (PRODUCT_W'(negative[digit-1]) << (2 * digit - 2));
    end
  end

  // The top digit has no next row, so its +1 is added to the addend. The
  // lane's addend is 16 bits wide and the interpolator's is zero, so the add
  // is a short increment, and the row it saves is a level of the tree.
  assign rows[DIGITS] = addend + (PRODUCT_W'(negative[DIGITS-1]) << (2 * DIGITS - 2));

  // 3:2 compressor levels
  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    localparam int COUNT = rows_at(level);
    localparam int GROUPS = COUNT / 3;
    localparam int FROM = first_row(level);
    localparam int TO = first_row(level + 1);

    for (genvar group = 0; group < GROUPS; group++) begin : gen_group
      logic [PRODUCT_W-1:0] a;
      logic [PRODUCT_W-1:0] b;
      logic [PRODUCT_W-1:0] c;

      assign a = rows[FROM + 3*group];
      assign b = rows[FROM + 3*group + 1];
      assign c = rows[FROM + 3*group + 2];
      assign rows[TO + 2*group] = a ^ b ^ c;
      assign rows[TO + 2*group + 1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar rest = 3 * GROUPS; rest < COUNT; rest++) begin : gen_pass
      assign rows[TO + rest - GROUPS] = rows[FROM + rest];
    end
  end

  assign sum = rows[first_row(LEVELS)];
  assign carry = rows[first_row(LEVELS) + 1];

endmodule
