// Restoring divider, one quotient bit per cycle
module asrc_divider #(
  parameter int DIVISOR_W = 39,
  parameter int QUOTIENT_W = 43
) (
  input  logic                  clk,
  input  logic                  core_reset_n,
  input  logic                  start,
  input  logic [DIVISOR_W-1:0]  remainder_start,
  input  logic [DIVISOR_W-1:0]  divisor,
  output logic                  busy,
  output logic [QUOTIENT_W-1:0] quotient
);

  // The quotient is (remainder_start * 2^QUOTIENT_W) / divisor, rounded
  // down. remainder_start must be below the divisor, or the quotient
  // overflows.
  localparam int COUNT_W = $clog2(QUOTIENT_W + 1);

  logic [DIVISOR_W-1:0] remainder;
  logic [DIVISOR_W-1:0] divisor_held;
  logic [COUNT_W-1:0]   count;
  logic [DIVISOR_W+1:0] trial;
  logic                 fits;

  assign trial = {1'b0, remainder, 1'b0} - {2'b00, divisor_held};
  assign fits = !trial[DIVISOR_W+1];

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      busy <= 1'b0;
      count <= '0;
    end else if (start) begin
      busy <= 1'b1;
      count <= '0;
    end else if (busy) begin
      count <= count + 1'b1;
      if (count == COUNT_W'(QUOTIENT_W - 1)) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= remainder_start;
      divisor_held <= divisor;
    end else if (busy) begin
      if (fits) begin
        remainder <= trial[DIVISOR_W-1:0];
      end else begin
        remainder <= {remainder[DIVISOR_W-2:0], 1'b0};
      end
      quotient <= {quotient[QUOTIENT_W-2:0], fits};
    end
  end

endmodule
