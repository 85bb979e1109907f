// Radix-4 shift-add multiplier, 56 x 44 bits, two multiplier bits a step
module asrc_sequential_multiplier (
  input  logic        clk,
  input  logic        load,
  input  logic        step,
  input  logic [55:0] multiplicand,
  input  logic [43:0] multiplier,
  output logic [75:0] product
);

  // After n steps the product's upper 56 + 2n bits are {product_high,
  // product_low[43:44-2n]}. The low register shifts the used multiplier bits
  // out and the new product bits in. Only the upper 76 bits are ever read.
  logic [55:0] product_high;
  logic [43:0] product_low;
  logic [55:0] operand;
  logic [55:0] once;
  logic [55:0] twice;
  logic [57:0] sum;

  assign once = product_low[0] ? operand : 56'd0;
  assign twice = product_low[1] ? operand : 56'd0;
  assign sum = {2'b00, product_high} + {2'b00, once} + {1'b0, twice, 1'b0};

  always_ff @(posedge clk) begin
    if (load) begin
      operand <= multiplicand;
      product_high <= 56'd0;
      product_low <= multiplier;
    end else if (step) begin
      product_high <= sum[57:2];
      product_low <= {sum[1:0], product_low[43:2]};
    end
  end

  assign product = {product_high, product_low[43:24]};

endmodule
