`timescale 1ns/1ps

// Idle checks at the pins of every SRAM macro
//
// The watch is bound to the macro's model rather than named through the
// design's hierarchy, so that it finds all ten SRAMs in the RTL and in every
// netlist alike. clk0 of the history SRAMs is the array gate's clock and
// clk0 of the coefficient banks the coefficient gate's, so an edge here while
// the bench holds the block idle means one of those root gates opened. It is
// not among the bench's files, because the sign-off's bench may not reach
// inside the design, and tests/idle_srams.sh runs it with the idle run.
module asrc_tb_sram_watch (
  input logic clk0,
  input logic csb0
);
  import asrc_tb_pkg::*;

  bit reported = 1'b0;

  always @(posedge clk0) begin
    if (srams_quiet && !reported) begin
      asrc_errors::report($sformatf("%m: SRAM clocked in idle"));
      reported = 1'b1;
    end
  end

  always @(csb0 or srams_quiet) begin
    if (srams_quiet && csb0 !== 1'b1 && !reported) begin
      asrc_errors::report($sformatf("%m: SRAM selected in idle (csb0 %b)", csb0));
      reported = 1'b1;
    end
  end

endmodule

bind sky130_sram_2kbyte_1rw1r_32x512_8 asrc_tb_sram_watch u_idle_watch (
  .clk0(clk0),
  .csb0(csb0)
);
