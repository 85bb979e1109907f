// Copies of the core time for its takers outside the frame timer
// The core time changes on every clock, idle included. Each copy follows it
// only while its taker may load it and is zero otherwise, so the wires and
// subtractors behind it stay still. Synthesis keeps this unit apart,
// because merged into the takers' logic the selection moved to the far end
// of the wires.
//
// The reference captures load at the rising edge of ref_pulse. Their copy
// follows the core time while ref_pulse is high, so that the edge term,
// which also wakes the reference gate within the port budget, carries no
// load of ours.
module asrc_time_isolation (
  input  logic [55:0] core_time,
  input  logic        frame_start,
  input  logic        input_take,
  input  logic        reference_take,
  output logic [55:0] frame_core_time,
  output logic [31:0] input_core_time,
  output logic [55:0] reference_core_time
);

  assign frame_core_time = frame_start ? core_time : 56'd0;
  assign input_core_time = input_take ? core_time[31:0] : 32'd0;
  assign reference_core_time = reference_take ? core_time : 56'd0;

endmodule
