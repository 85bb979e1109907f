// Reference pulse capture and the slewed phase correction of the frame timer.
// The rising edge of ref_pulse captures the reference times, the parts of the
// timer phase and REF_PHASE behind the reference gate, which that edge opens
// in its own cycle.
// The error is then handed out to the frame timer at the following ticks,
// whole or limited to PHASE_SLEW a frame.
module asrc_phase_loop (
  input  logic        clk_core,
  input  logic        gclk_control,
  input  logic        gclk_reference,
  input  logic        core_reset_n,
  input  logic        core_sreset_n,
  input  logic        test_mode,
  input  logic        ref_pulse,
  input  logic [31:0] ref_timecode,
  input  logic [63:0] ref_ptp_time,
  input  logic [55:0] edge_core_time,
  input  logic [31:0] phase_held,
  input  logic [31:0] step_held,
  input  logic        every_edge,
  input  logic        ref_align,
  input  logic [31:0] ref_phase,
  input  logic [31:0] phase_slew,
  input  logic        tick,
  input  logic        frame_check,
  input  logic        update,
  input  logic        whole_now,
  input  logic        whole_next,
  output logic        ref_event,
  output logic        capture_enable,
  output logic [31:0] correction,
  output logic [31:0] ref_timecode_captured,
  output logic [63:0] ref_ptp_captured,
  output logic [55:0] ref_core_time_captured,
  output logic        ref_seen
);

  logic        correction_clock_enable;
  logic        gclk_correction;
  logic        ref_level;
  logic        ref_rise;
  logic [31:0] edge_held;
  logic [3:0]  edge_time;
  logic        edge_every_cycle;
  logic [3:0]  edge_offset;
  logic [31:0] edge_step;
  logic [35:0] edge_fold;
  logic [31:0] edge_phase;
  logic [31:0] edge_ref_phase;
  logic [31:0] phase_error;
  logic [31:0] remaining;
  logic        take_error;
  logic [31:0] limit_input;
  logic        limit_whole;
  logic        above_slew;
  logic        below_slew;
  logic [31:0] limited;
  logic        align_reset_n;

  // pulse edge
  assign ref_rise = ref_pulse && !ref_level;

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      ref_level <= 1'b0;
      ref_event <= 1'b0;
    end else begin
      ref_level <= ref_pulse;
      ref_event <= ref_rise;
    end
  end

  // captures at the edge
  // The reference gate opens on ref_rise itself, a term from the port, so
  // the captures take the inputs of the edge cycle and need no hold of them.
  assign capture_enable = ref_rise || !core_sreset_n;

  always_ff @(posedge gclk_reference) begin
    if (!core_sreset_n) begin
      ref_timecode_captured <= 32'd0;
      ref_ptp_captured <= 64'd0;
      ref_core_time_captured <= 56'd0;
    end else if (ref_rise) begin
      ref_timecode_captured <= ref_timecode;
      ref_ptp_captured <= ref_ptp_time;
      ref_core_time_captured <= edge_core_time;
    end
  end

  // The timer phase is rebuilt from captures of its held phase, step and the
  // offset in its block, because forming it in the timer would keep a
  // multiplier there toggling on every clock.
  always_ff @(posedge gclk_reference) begin
    if (ref_rise) begin
      edge_held <= phase_held;
      edge_step <= step_held;
      edge_time <= edge_core_time[3:0];
      edge_every_cycle <= every_edge;
      edge_ref_phase <= ref_phase;
    end
  end

  assign edge_offset = edge_every_cycle ? 4'd0 : edge_time;
  assign edge_fold = edge_offset * edge_step;
  assign edge_phase = edge_held + edge_fold[31:0];
  assign phase_error = edge_ref_phase - edge_phase;

  // correction limit
  assign take_error = ref_event && ref_align;
  assign limit_input = take_error ? phase_error : remaining;
  assign limit_whole = update ? whole_next : whole_now;
  assign above_slew = !limit_input[31] && (limit_input > phase_slew);
  assign below_slew = limit_input[31] && (~limit_input >= phase_slew);

  always_comb begin
    if (!ref_align) begin
      limited = 32'd0;
    end else if (limit_whole) begin
      limited = limit_input;
    end else if (above_slew) begin
      limited = phase_slew;
    end else if (below_slew) begin
      limited = -phase_slew;
    end else begin
      limited = limit_input;
    end
  end

  // correction clock, for the few cycles of a frame that move the correction
  assign correction_clock_enable = ref_event || tick || update || !core_sreset_n;

  asrc_clock_gate u_correction_gate (
    .clk(gclk_control),
    .enable(correction_clock_enable),
    .test_mode(test_mode),
    .gated_clk(gclk_correction)
  );

  // While CTRL.ref_align is 0 the remaining error and the correction are
  // held clear, so nothing measured before the bit was cleared reaches the
  // timer after it is set again. Scan test keeps only the core reset.
  assign align_reset_n = core_reset_n && (ref_align || test_mode);

  // The error was measured before the correction of a tick in this or the
  // previous cycle reached the phase, so that correction is taken off. The
  // sequence started by that tick sets the next correction.
  always_ff @(posedge gclk_correction or negedge align_reset_n) begin
    if (!align_reset_n) begin
      remaining <= 32'd0;
      correction <= 32'd0;
    end else if (take_error) begin
      if (tick || frame_check) begin
        remaining <= phase_error - correction;
      end else begin
        remaining <= phase_error;
        correction <= limited;
      end
    end else if (tick) begin
      remaining <= remaining - correction;
    end else if (update) begin
      correction <= limited;
    end
  end

  always_ff @(posedge gclk_correction) begin
    if (!core_sreset_n) begin
      ref_seen <= 1'b0;
    end else if (ref_event) begin
      ref_seen <= 1'b1;
    end
  end

endmodule
