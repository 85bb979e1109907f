// Copies of the core time for its takers outside the frame timer
// The core time changes on every clock, idle included. Each copy follows it
// only in the cycles in which its taker loads it and is zero otherwise, so
// the wires and subtractors behind it stay still. Synthesis keeps this unit
// apart, because merged into the takers' logic the selection moved to the
// far end of the wires.
module asrc_time_isolation (
  input  logic [31:0] core_time,
  input  logic        frame_start,
  input  logic        input_take,
  input  logic        reference_take,
  output logic [31:0] frame_core_time,
  output logic [31:0] input_core_time,
  output logic [31:0] reference_core_time
);

  assign frame_core_time = frame_start ? core_time : 32'd0;
  assign input_core_time = input_take ? core_time : 32'd0;
  assign reference_core_time = reference_take ? core_time : 32'd0;

endmodule
