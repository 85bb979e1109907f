// Frame sequencer of the MAC array
//
// A cycle counter runs from cycle 0 of the frame to the last result of the
// last pass. Every output is a register loaded from the counter's next value
// and decoded as the tap that is due there, at a fixed offset from the cycle
// in which that tap's coefficient address is on the banks. Tap m of a pass
// is tap m/2 for even m and m/2 + 32 for odd m, so one coefficient word
// serves two cycles and the banks are read in even cycles only.
module asrc_sequencer
  import asrc_pkg::*;
#(
  parameter int SOURCES = HIST_SRAMS / LANES
) (
  input  logic                          gclk_array,
  input  logic                          core_reset_n,

  // frame position from the controller
  input  logic                          frame_start,
  input  logic                          frame_run,
  input  logic [7:0]                    frame_rd_ptr,
  input  logic [4:0]                    frame_phase,

  // coefficient banks
  output logic                          coef_read,
  output logic [SRAM_ADDR_W-1:0]        coef_address_even,
  output logic [SRAM_ADDR_W-1:0]        coef_address_odd,

  // interpolator
  output logic                          coef_upper,
  output logic                          neighbour_wrap,
  output logic                          neighbour_zero,

  // lane broadcast
  output logic [SRAM_ADDR_W-1:0]        lane_address,
  output logic [SOURCES-1:0]            lane_read,
  output logic                          lane_first,
  output logic                          lane_accumulate,
  output logic                          lane_round,

  // output stage
  output logic                          dither_take,
  output logic                          result_valid,
  output logic [3:0]                    result_channel,
  output logic [$clog2(LANES)-1:0]      result_lane,

  output logic                          busy
);

  localparam int TAP_CYCLES = PASSES * TAPS;
  localparam int LAST_CYCLE = (PASSES - 1) * PASS_CYCLES + RESULT_CYCLE + LANES - 1;
  localparam int CYCLE_W = $clog2(LAST_CYCLE + 1);
  localparam int PASS_W = $clog2(PASSES);
  localparam int LANE_W = $clog2(LANES);

  // Offsets from the cycle in which tap i's coefficient address is on the
  // banks to the cycle in which a register here shows tap i: interpolator
  // stage 1, history address and read at the lane register's input,
  // accumulate, and the last accumulate of a pass.
  localparam int INTERPOLATE_OFFSET = 2;
  localparam int ADDRESS_OFFSET = 2;
  localparam int ACCUMULATE_OFFSET = 5;
  localparam int PASS_END_OFFSET = 6;

  // frame cycle counter
  logic frame_pass;
  logic running;
  logic advancing;
  logic [CYCLE_W-1:0] cycle;
  logic [CYCLE_W-1:0] next_cycle;

  assign frame_pass = frame_start && frame_run;
  assign advancing = frame_pass || (running && cycle != CYCLE_W'(LAST_CYCLE));
  assign next_cycle = frame_pass ? '0 : cycle + 1'b1;

  always_ff @(posedge gclk_array or negedge core_reset_n) begin
    if (!core_reset_n) begin
      running <= 1'b0;
      cycle <= '0;
    end else begin
      running <= advancing;
      if (advancing) begin
        cycle <= next_cycle;
      end
    end
  end

  assign busy = running;

  // taps due in the next cycle, by offset
  function automatic logic tap_due(input int offset);
    return advancing && int'(next_cycle) >= offset && int'(next_cycle) < offset + TAP_CYCLES;
  endfunction

  logic [5:0] interpolate_step;
  logic [5:0] accumulate_step;
  logic [5:0] pass_end_step;
  logic [6+PASS_W-1:0] address_tap;
  logic [6+PASS_W-1:0] result_slot;

  assign interpolate_step = 6'(next_cycle - CYCLE_W'(INTERPOLATE_OFFSET));
  assign accumulate_step = 6'(next_cycle - CYCLE_W'(ACCUMULATE_OFFSET));
  assign pass_end_step = 6'(next_cycle - CYCLE_W'(PASS_END_OFFSET));
  assign address_tap = (6 + PASS_W)'(next_cycle - CYCLE_W'(ADDRESS_OFFSET));
  assign result_slot = (6 + PASS_W)'(next_cycle - CYCLE_W'(RESULT_CYCLE));

  // coefficient addresses
  logic [4:0] word;
  logic phase_last;

  assign word = next_cycle[5:1];
  assign phase_last = frame_phase == 5'd31;

  // Phase p + 1 of an odd p lies one row further on in bank E. For p = 31
  // that is phase 0 of the next tap, one word ahead in row 0.
  always_ff @(posedge gclk_array) begin
    coef_address_odd <= {frame_phase[4:1], word};
    coef_address_even <= {frame_phase[4:1] + 4'(frame_phase[0]), word + 5'(phase_last)};
  end

  // interpolator selects
  logic [4:0] interpolate_word;
  logic wrap_word;

  assign interpolate_word = interpolate_step[5:1];
  assign wrap_word = phase_last && interpolate_word == 5'd31;

  // At p = 31 and word 31 the neighbour of tap 31 is tap 32 of phase 0, in
  // the upper half of bank E word 0, and tap 63 has none.
  always_ff @(posedge gclk_array) begin
    coef_upper <= interpolate_step[0];
    neighbour_wrap <= !interpolate_step[0] && wrap_word;
    neighbour_zero <= interpolate_step[0] && wrap_word;
  end

  // lane address
  logic [7:0] history_offset;
  logic [PASS_W-1:0] address_pass;

  assign history_offset = {2'b00, address_tap[0], address_tap[5:1]};
  assign address_pass = address_tap[6 +: PASS_W];

  always_ff @(posedge gclk_array) begin
    lane_address <= {address_pass[PASS_W-1], frame_rd_ptr - history_offset};
  end

  // results
  logic result_due;

  assign result_due = advancing
                   && int'(next_cycle) >= RESULT_CYCLE
                   && int'(next_cycle) < RESULT_CYCLE + TAP_CYCLES
                   && int'(result_slot[5:0]) < LANES;


  // strobes
  logic [SOURCES-1:0] read_sources;

  if (SOURCES == 1) begin : gen_one_source
    assign read_sources = 1'b1;
  end else begin : gen_two_sources
    assign read_sources = {address_pass[0], !address_pass[0]};
  end

  always_ff @(posedge gclk_array or negedge core_reset_n) begin
    if (!core_reset_n) begin
      coef_read <= 1'b0;
      lane_read <= '0;
      lane_first <= 1'b0;
      lane_accumulate <= 1'b0;
      lane_round <= 1'b0;
      dither_take <= 1'b0;
      result_valid <= 1'b0;
      result_channel <= '0;
      result_lane <= '0;
    end else begin
      coef_read <= tap_due(0) && !next_cycle[0];
      lane_read <= tap_due(ADDRESS_OFFSET) ? read_sources : '0;
      lane_first <= tap_due(ACCUMULATE_OFFSET) && accumulate_step == 6'd0;
      lane_accumulate <= tap_due(ACCUMULATE_OFFSET);
      lane_round <= tap_due(PASS_END_OFFSET) && pass_end_step == 6'd63;
      dither_take <= tap_due(PASS_END_OFFSET) && pass_end_step == 6'd0;
      result_valid <= result_due;
      result_channel <= 4'({result_slot[6 +: PASS_W], result_slot[LANE_W-1:0]});
      result_lane <= result_slot[LANE_W-1:0];
    end
  end

endmodule
