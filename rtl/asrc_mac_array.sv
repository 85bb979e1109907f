// MAC array: sequencer, interpolator and the lanes
//
// The sequencer and the interpolator sit at the west end of the channel and
// compute one history address and one coefficient per cycle. Each lane
// registers both at its own SRAM, so every lane sees them with the same
// latency. Lane 0 hands its rounded sum to the output stage in the cycle it
// is formed, the other lanes follow from their result registers.
module asrc_mac_array
  import asrc_pkg::*;
(
  input  logic                                   gclk_array,
  input  logic                                   gclk_coef,
  input  logic                                   core_reset_n,

  // frame position from the controller
  input  logic                                   frame_start,
  input  logic                                   frame_run,
  input  logic [7:0]                             frame_rd_ptr,
  input  logic [4:0]                             frame_phase,
  input  logic [FRACTION_W-1:0]                  frame_fraction,

  // coefficient store
  output logic                                   coef_read,
  output logic [SRAM_ADDR_W-1:0]                 coef_address_even,
  output logic [SRAM_ADDR_W-1:0]                 coef_address_odd,
  input  logic [SRAM_DATA_W-1:0]                 coef_data_even,
  input  logic [SRAM_DATA_W-1:0]                 coef_data_odd,

  // history store
  output logic [HIST_SRAMS-1:0]                  hist_read,
  output logic [HIST_SRAMS-1:0][SRAM_ADDR_W-1:0] hist_address,
  input  logic [HIST_SRAMS-1:0][SRAM_DATA_W-1:0] hist_data,

  // output stage
  input  logic [LANES-1:0][COEF_W-1:0]           dither,
  output logic                                   dither_take,
  output logic                                   result_valid,
  output logic [3:0]                             result_channel,
  output logic [SAMPLE_W-1:0]                    result_data,

  output logic                                   busy
);

  localparam int SOURCES = HIST_SRAMS / LANES;
  localparam int LANE_W = $clog2(LANES);

  // sequencer
  logic running;
  logic coef_upper;
  logic neighbour_wrap;
  logic neighbour_zero;
  logic [SRAM_ADDR_W-1:0] lane_address;
  logic [SOURCES-1:0] lane_read;
  logic lane_first;
  logic lane_accumulate;
  logic lane_round;
  logic [LANE_W-1:0] result_lane;

  asrc_sequencer #(
    .SOURCES(SOURCES)
  ) u_sequencer (
    .gclk_array(gclk_array),
    .core_reset_n(core_reset_n),
    .frame_start(frame_start),
    .frame_run(frame_run),
    .frame_rd_ptr(frame_rd_ptr),
    .frame_phase(frame_phase),
    .coef_read(coef_read),
    .coef_address_even(coef_address_even),
    .coef_address_odd(coef_address_odd),
    .coef_upper(coef_upper),
    .neighbour_wrap(neighbour_wrap),
    .neighbour_zero(neighbour_zero),
    .lane_address(lane_address),
    .lane_read(lane_read),
    .lane_first(lane_first),
    .lane_accumulate(lane_accumulate),
    .lane_round(lane_round),
    .dither_take(dither_take),
    .result_valid(result_valid),
    .result_channel(result_channel),
    .result_lane(result_lane),
    .busy(running)
  );

  // Both gates stay open while the core reset is asserted, for the
  // synchronous resets of the history store and the coefficient store, and
  // so that every flop behind the gates also sees its reset at a clock edge.
  assign busy = running || !core_reset_n;

  // interpolator
  logic [COEF_W-1:0] coefficient;

  asrc_interpolator u_interpolator (
    .gclk_coef(gclk_coef),
    .coef_data_even(coef_data_even),
    .coef_data_odd(coef_data_odd),
    .phase_odd(frame_phase[0]),
    .fraction(frame_fraction),
    .upper(coef_upper),
    .neighbour_wrap(neighbour_wrap),
    .neighbour_zero(neighbour_zero),
    .coefficient(coefficient)
  );

  // lanes
  // Lane 0 streams its rounded sum directly, so its result register and the
  // rounded sums of the other lanes have no reader.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0][SAMPLE_W-1:0] lane_rounded;
  logic [LANES-1:0][SAMPLE_W-1:0] lane_result;
  /* verilator lint_on UNUSEDSIGNAL */

  // history words hold the sample in bits 23:0
  logic [HIST_SRAMS-1:0][SRAM_DATA_W-SAMPLE_W-1:0] unused_history_bits;

  for (genvar sram = 0; sram < HIST_SRAMS; sram++) begin : gen_unused
    assign unused_history_bits[sram] = hist_data[sram][SRAM_DATA_W-1:SAMPLE_W];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic [SOURCES-1:0] memory_read;
    logic [SRAM_ADDR_W-1:0] memory_address;
    logic [SOURCES-1:0][SAMPLE_W-1:0] memory_data;

    // lane k serves SRAM k and, with four lanes, SRAM k + 4
    for (genvar source = 0; source < SOURCES; source++) begin : gen_source
      assign hist_read[lane + source * LANES] = memory_read[source];
      assign hist_address[lane + source * LANES] = memory_address;
      assign memory_data[source] = hist_data[lane + source * LANES][SAMPLE_W-1:0];
    end

    asrc_mac_lane #(
      .SOURCES(SOURCES)
    ) u_lane (
      .gclk_array(gclk_array),
      .core_reset_n(core_reset_n),
      .address(lane_address),
      .read(lane_read),
      .first(lane_first),
      .accumulate(lane_accumulate),
      .round(lane_round),
      .coefficient(coefficient),
      .dither(dither[lane]),
      .memory_read(memory_read),
      .memory_address(memory_address),
      .memory_data(memory_data),
      .rounded(lane_rounded[lane]),
      .result(lane_result[lane])
    );
  end

  // result stream
  always_comb begin
    result_data = lane_rounded[0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (int'(result_lane) == lane) begin
        result_data = lane_result[lane];
      end
    end
  end

endmodule
