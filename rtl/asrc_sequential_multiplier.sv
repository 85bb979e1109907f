// Radix-4 shift-add multiplier, 44 x 44 bits, two multiplier bits a step
module asrc_sequential_multiplier (
  input  logic        clk,
  input  logic        load,
  input  logic        step,
  input  logic [43:0] multiplicand,
  input  logic [43:0] multiplier,
  output logic [63:0] product
);

  // After n steps the product's upper 44 + 2n bits are {product_high,
  // product_low[43:44-2n]}. The low register shifts the used multiplier bits
  // out and the new product bits in. Only the upper 64 bits are ever read.
  logic [43:0] product_high;
  logic [43:0] product_low;
  logic [43:0] operand;
  logic [43:0] once;
  logic [43:0] twice;
  logic [45:0] sum;

  assign once = product_low[0] ? operand : 44'd0;
  assign twice = product_low[1] ? operand : 44'd0;
  assign sum = {2'b00, product_high} + {2'b00, once} + {1'b0, twice, 1'b0};

  always_ff @(posedge clk) begin
    if (load) begin
      operand <= multiplicand;
      product_high <= 44'd0;
      product_low <= multiplier;
    end else if (step) begin
      product_high <= sum[45:2];
      product_low <= {sum[1:0], product_low[43:2]};
    end
  end

  assign product = {product_high, product_low[43:24]};

endmodule
