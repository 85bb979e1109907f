// Read-write configuration register with byte strobes and synchronous reset
module asrc_config_register #(
  parameter int WIDTH = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic clk,
  input  logic sreset_n,
  input  logic write,
  input  logic [(WIDTH+7)/8-1:0] strobe,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] value
);

  localparam int BYTES = (WIDTH + 7) / 8;

  for (genvar index = 0; index < BYTES; index++) begin : g_byte
    localparam int LOW = 8 * index;
    localparam int SIZE = WIDTH - LOW < 8 ? WIDTH - LOW : 8;

    always_ff @(posedge clk) begin
      if (!sreset_n) begin
        value[LOW +: SIZE] <= RESET_VALUE[LOW +: SIZE];
      end else if (write && strobe[index]) begin
        value[LOW +: SIZE] <= data[LOW +: SIZE];
      end
    end
  end

endmodule
