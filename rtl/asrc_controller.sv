// Ratio and phase controller.
// Every frame tick advances the read position, the next cycle checks its
// window, and frame_start starts a fixed sequence on the gated clock: the
// shared multiplier forms the presentation time, the divisor of the start-up
// increment, dt_out and dt_in, and the ratio loop and stream state machine
// follow. The frame time is loaded in cycle 63 of the frame, so it is valid
// from cycle 64 up to cycle 63 of the next frame.
module asrc_controller
  import asrc_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  gclk_control,
  input  logic                  gclk_reference,
  input  logic                  gclk_input,
  input  logic                  core_reset_n,
  input  logic                  core_sreset_n,
  input  logic                  test_mode,
  input  config_t               config_fields,
  input  logic                  ref_pulse,
  input  logic [31:0]           ref_timecode,
  input  logic [63:0]           ref_ptp_time,
  input  logic                  input_pending,
  input  logic                  input_time_request,
  input  logic [FRAME_W-1:0]    wr_frame,
  input  logic [FRAME_W-1:0]    complete_frame,
  input  logic [FRAME_W-1:0]    stamp_frame,
  input  logic [31:0]           stamp_time,
  input  logic                  stamp_valid,
  input  logic [19:0]           input_period,
  input  logic                  input_period_valid,
  output logic [31:0]           input_core_time,
  output logic                  frame_start,
  output logic                  frame_run,
  output logic                  frame_mute,
  output logic [7:0]            frame_rd_ptr,
  output logic [4:0]            frame_phase,
  output logic [FRACTION_W-1:0] frame_fraction,
  output logic [63:0]           frame_time,
  output status_t               status,
  output logic                  event_window_lost,
  output logic                  clock_enable,
  output logic                  reference_enable
);

  // Step s of the sequence is cycle s - 1 of the frame. The frame time must
  // be loaded exactly in cycle 63.
  localparam logic [6:0] STEP_CAPTURE = 7'd0;
  localparam logic [6:0] STEP_TIME_SUM = 7'd17;
  localparam logic [6:0] STEP_TIME_CARRY = 7'd18;
  localparam logic [6:0] STEP_DIVIDE = 7'd28;
  localparam logic [6:0] STEP_DT_OUT = 7'd37;
  localparam logic [6:0] STEP_DT_IN = 7'd60;
  localparam logic [6:0] STEP_FRAME_TIME = 7'd64;

  // In a frame that runs the divider, dt_out waits in the multiplier for the
  // quotient (43 cycles), so that a stream start can form dt_in with the new
  // increment.
  localparam logic [6:0] STEP_DT_OUT_LATE = 7'd72;
  localparam logic [6:0] STEP_DT_IN_LATE = 7'd95;

  logic [31:0]       phase_held;
  logic [31:0]       step_held;
  logic              every_edge;
  logic [55:0]       frame_core_time;
  logic [55:0]       reference_core_time;
  logic              tick;
  logic              frame_check;
  logic [31:0]       correction;
  logic              ref_event;
  logic [31:0]       ref_timecode_captured;
  logic [63:0]       ref_ptp_captured;
  logic [55:0]       ref_core_time_captured;
  logic              ref_seen;
  logic              input_arrival;

  logic [6:0]        step;
  logic              running;
  logic [6:0]        step_dt_in;
  logic [6:0]        step_last;
  logic              multiply_load;
  logic              multiply_hold;
  logic              multiply_step;
  logic [55:0]       multiplicand;
  logic [43:0]       multiplier;
  logic [75:0]       product;
  logic [63:0]       product_slice;
  logic [27:0]       dt_out;

  logic [31:0]       stamp_difference;
  logic [15:0]       stamp_age;
  logic [15:0]       frame_index;
  logic [33:0]       time_low;
  logic [31:0]       time_high;
  logic              divide_valid;
  logic [31:0]       frame_count;
  logic              presentation_load;
  logic              gclk_presentation;
  logic              gclk_multiplier;
  logic              multiply_clock;
  logic              position_load;
  logic              gclk_position;

  logic [39:0]       read_position;
  logic [31:0]       frame_pos;
  logic [INCR_W-1:0] incr;
  logic [INCR_W-1:0] start_increment;
  logic [INCR_W-1:0] dt_in_increment;
  logic [31:0]       loop_error;
  logic [39:0]       writer_position;
  logic              start_valid;
  logic              loop_busy;
  logic              loop_done;

  stream_state_t     state;
  logic              locked;
  logic              frame_runs_next;
  logic              filter_enable;
  logic              stopped;
  logic              whole_now;
  logic              whole_next;
  logic              recentre;
  logic              start_next;
  logic              start_load;

  asrc_frame_timer u_timer (
    .clk_core(clk_core),
    .core_reset_n(core_reset_n),
    .test_mode(test_mode),
    .frame_step(config_fields.frame_step),
    .correction(correction),
    .input_take(input_time_request),
    .reference_take(ref_pulse),
    .frame_core_time(frame_core_time),
    .input_core_time(input_core_time),
    .reference_core_time(reference_core_time),
    .phase_held(phase_held),
    .step_held(step_held),
    .every_edge(every_edge),
    .tick(tick),
    .frame_check(frame_check),
    .frame_start(frame_start)
  );

  asrc_phase_loop u_phase (
    .clk_core(clk_core),
    .gclk_control(gclk_control),
    .gclk_reference(gclk_reference),
    .core_reset_n(core_reset_n),
    .core_sreset_n(core_sreset_n),
    .test_mode(test_mode),
    .ref_pulse(ref_pulse),
    .ref_timecode(ref_timecode),
    .ref_ptp_time(ref_ptp_time),
    .edge_core_time(reference_core_time),
    .phase_held(phase_held),
    .step_held(step_held),
    .every_edge(every_edge),
    .ref_align(config_fields.ref_align),
    .ref_phase(config_fields.ref_phase),
    .phase_slew(config_fields.phase_slew),
    .tick(tick),
    .frame_check(frame_check),
    .update(loop_done),
    .whole_now(whole_now),
    .whole_next(whole_next),
    .ref_event(ref_event),
    .capture_enable(reference_enable),
    .correction(correction),
    .ref_timecode_captured(ref_timecode_captured),
    .ref_ptp_captured(ref_ptp_captured),
    .ref_core_time_captured(ref_core_time_captured),
    .ref_seen(ref_seen)
  );

  // Position clock
  // The read position, the frame position and the frame count load only at
  // the tick, the frame check and a recentre, so they sit behind a gate of
  // their own instead of seeing every edge of the frame sequence.
  assign position_load = tick || frame_check || recentre || !core_sreset_n;

  asrc_clock_gate u_position_gate (
    .clk(gclk_control),
    .enable(position_load),
    .test_mode(test_mode),
    .gated_clk(gclk_position)
  );

  asrc_read_position u_position (
    .gclk_position(gclk_position),
    .core_reset_n(core_reset_n),
    .core_sreset_n(core_sreset_n),
    .tick(tick),
    .frame_check(frame_check),
    .incr(incr),
    .frame_runs(frame_runs_next),
    .recentre(recentre),
    .recentre_position(writer_position),
    .read_position(read_position),
    .frame_pos(frame_pos)
  );

  // frame sequence, step 0 in the cycle of frame_start
  assign step_dt_in = divide_valid ? STEP_DT_IN_LATE : STEP_DT_IN;
  assign step_last = divide_valid ? STEP_DT_IN_LATE : STEP_FRAME_TIME;

  always_ff @(posedge gclk_control or negedge core_reset_n) begin
    if (!core_reset_n) begin
      running <= 1'b0;
      step <= 7'd0;
    end else if (frame_check) begin
      running <= 1'b1;
      step <= STEP_CAPTURE;
    end else if (running) begin
      step <= step + 7'd1;
      if (step == step_last) begin
        running <= 1'b0;
      end
    end
  end

  // multiplier schedule
  assign multiply_load = running && ((step == STEP_CAPTURE) || (step == STEP_TIME_SUM) || (step == STEP_DIVIDE) || (step == (divide_valid ? STEP_DT_OUT_LATE : STEP_DT_OUT)));
  assign multiply_hold = divide_valid && (step >= STEP_DT_OUT) && (step < STEP_DT_OUT_LATE);
  assign multiply_step = running && !multiply_load && !multiply_hold && (step < step_dt_in);
  assign product_slice = product[75:12];
  assign dt_out = (product_slice[39:28] != 12'd0) ? 28'hFFF_FFFF : product_slice[27:0];
  assign dt_in_increment = start_next ? start_increment : incr;

  // The time since the reference takes the 56-bit operand, so that its 16
  // steps over NS_PER_CYCLE fit in the schedule. The product of the other
  // steps is unchanged in product[51:0].
  always_comb begin
    case (step)
      STEP_CAPTURE: begin
        multiplicand = frame_core_time - ref_core_time_captured;
        multiplier = {12'd0, config_fields.ns_per_cycle};
      end
      STEP_TIME_SUM: begin
        multiplicand = {24'd0, config_fields.frame_step};
        multiplier = {24'd0, input_period};
      end
      STEP_DIVIDE: begin
        multiplicand = {24'd0, config_fields.frame_step};
        multiplier = {28'd0, stamp_age};
      end
      default: begin
        multiplicand = {28'd0, dt_out};
        multiplier = {1'b0, dt_in_increment};
      end
    endcase
  end

  // The multiplier's registers change only in its load and step cycles, so
  // a gate of their own keeps them still for the rest of the sequence.
  assign multiply_clock = multiply_load || multiply_step;

  asrc_clock_gate u_multiplier_gate (
    .clk(gclk_control),
    .enable(multiply_clock),
    .test_mode(test_mode),
    .gated_clk(gclk_multiplier)
  );

  asrc_sequential_multiplier u_multiplier (
    .clk(gclk_multiplier),
    .load(multiply_load),
    .step(multiply_step),
    .multiplicand(multiplicand),
    .multiplier(multiplier),
    .product(product)
  );

  // Presentation time clock
  // The stamp, the time sum and the frame time load in four steps of the
  // sequence, and only this gate clocks them.
  assign presentation_load = running && ((step == STEP_CAPTURE) || (step == STEP_TIME_SUM) || (step == STEP_TIME_CARRY) || (step == STEP_FRAME_TIME));

  asrc_clock_gate u_presentation_gate (
    .clk(gclk_control),
    .enable(presentation_load),
    .test_mode(test_mode),
    .gated_clk(gclk_presentation)
  );

  // stamp and reference taken at the start of the sequence, the age saturating
  // t_n, the core time of the frame_start cycle, comes from the timer and is
  // zero in every other cycle.
  assign stamp_difference = frame_core_time[31:0] - stamp_time;

  always_ff @(posedge gclk_presentation) begin
    if (running && step == STEP_CAPTURE) begin
      stamp_age <= (stamp_difference[31:16] != 16'd0) ? 16'hFFFF : stamp_difference[15:0];
      frame_index <= stamp_frame;
    end
  end

  // presentation time ref_ptp + LATENCY_NS + ((t_n - ref_core_time) * NS_PER_CYCLE >> 24)
  always_ff @(posedge gclk_presentation) begin
    if (running && step == STEP_CAPTURE) begin
      time_low <= {2'b00, ref_ptp_captured[31:0]} + {2'b00, config_fields.latency_ns};
      time_high <= ref_ptp_captured[63:32];
    end else if (running && step == STEP_TIME_SUM) begin
      time_low <= {1'b0, time_low[32:0]} + {2'b00, product_slice[31:0]};
      time_high <= time_high + product_slice[63:32];
    end else if (running && step == STEP_TIME_CARRY) begin
      time_high <= time_high + {30'd0, time_low[33:32]};
    end
  end

  always_ff @(posedge gclk_presentation) begin
    if (running && step == STEP_FRAME_TIME) begin
      frame_time <= {time_high, time_low[31:0]};
    end
  end

  // the divisor is formed only in STOPPED with a valid T16
  always_ff @(posedge gclk_control or negedge core_reset_n) begin
    if (!core_reset_n) begin
      divide_valid <= 1'b0;
    end else if (running && step == STEP_TIME_SUM) begin
      divide_valid <= stopped && input_period_valid;
    end
  end

  asrc_ratio_loop u_ratio (
    .gclk_control(gclk_control),
    .core_reset_n(core_reset_n),
    .test_mode(test_mode),
    .core_sreset_n(core_sreset_n),
    .manual(config_fields.manual),
    .kp(config_fields.kp),
    .ki(config_fields.ki),
    .loop_slew(config_fields.loop_slew),
    .ratio(config_fields.ratio),
    .target_delay(config_fields.target_delay),
    .start(running && step == step_dt_in),
    .dt_in(product[46:16]),
    .frame_index(frame_index),
    .read_position(read_position),
    .filter_enable(filter_enable),
    .divide_start(running && step == STEP_DIVIDE && divide_valid),
    .divisor_product(product[51:0]),
    .start_load(start_load),
    .recentre(recentre),
    .start_increment(start_increment),
    .incr(incr),
    .loop_error(loop_error),
    .writer_position(writer_position),
    .start_valid(start_valid),
    .busy(loop_busy),
    .done(loop_done)
  );

  asrc_stream_control u_stream (
    .gclk_control(gclk_control),
    .gclk_input(gclk_input),
    .core_reset_n(core_reset_n),
    .core_sreset_n(core_sreset_n),
    .enable(config_fields.enable),
    .idle_frames(config_fields.idle_frames),
    .tick(tick),
    .frame_check(frame_check),
    .input_pending(input_pending),
    .input_period_valid(input_period_valid),
    .start_check(running && step == STEP_DT_OUT_LATE && divide_valid),
    .update(loop_done),
    .loop_error(loop_error),
    .start_valid(start_valid),
    .frame_index(frame_index),
    .stamp_valid(stamp_valid),
    .stamp_frame(stamp_frame),
    .wr_frame(wr_frame),
    .complete_frame(complete_frame),
    .read_pointer(read_position[39:24]),
    .state(state),
    .locked(locked),
    .frame_run(frame_run),
    .frame_mute(frame_mute),
    .frame_runs_next(frame_runs_next),
    .filter_enable(filter_enable),
    .stopped(stopped),
    .whole_now(whole_now),
    .whole_next(whole_next),
    .recentre(recentre),
    .start_next(start_next),
    .start_load(start_load),
    .event_window_lost(event_window_lost),
    .input_arrival(input_arrival)
  );

  always_ff @(posedge gclk_position) begin
    if (!core_sreset_n) begin
      frame_count <= 32'd0;
    end else if (tick) begin
      frame_count <= frame_count + 32'd1;
    end
  end

  // frame position for the MAC array
  assign frame_rd_ptr = frame_pos[24:17];
  assign frame_phase = frame_pos[16:12];
  assign frame_fraction = frame_pos[11:0];

  // status
  assign status.state = state;
  assign status.locked = locked;
  assign status.muted = frame_mute;
  assign status.ref_seen = ref_seen;
  assign status.frame_pos = frame_pos;
  assign status.incr = incr;
  assign status.loop_error = loop_error;
  assign status.frame_count = frame_count;
  assign status.ref_timecode = ref_timecode_captured;
  assign status.ref_ptp = ref_ptp_captured;
  assign status.ref_core_time = ref_core_time_captured[31:0];

  // every source is a register
  assign clock_enable = tick || frame_check || ref_event || running || loop_busy || input_arrival || !core_sreset_n;

endmodule
