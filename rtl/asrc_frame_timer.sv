// Core time counter and output frame timer, on the free-running clk_core.
// The timer phase moves in blocks of 16 cycles that follow the low four bits
// of the core time. Inside a block the phase is the held phase plus the
// offset in the block times FRAME_STEP, and the held phase loads only at the
// end of a block or when FRAME_STEP changes. A block in which a carry can
// fall runs on every edge, so ticks, borrows and corrections land on exactly
// the cycles of an add on every edge.
module asrc_frame_timer (
  input  logic        clk_core,
  input  logic        core_reset_n,
  input  logic        test_mode,
  input  logic [31:0] frame_step,
  input  logic [31:0] correction,
  input  logic        input_take,
  input  logic        reference_take,
  output logic [55:0] frame_core_time,
  output logic [31:0] input_core_time,
  output logic [55:0] reference_core_time,
  output logic [31:0] phase_held,
  output logic [31:0] step_held,
  output logic        every_edge,
  output logic        tick,
  output logic        frame_check,
  output logic        frame_start
);

  logic [55:0] core_time;
  logic [3:0]  time_low;
  logic [27:0] time_high;
  logic [23:0] time_top;
  logic        time_carry;
  logic        top_carry;
  logic        gclk_time_high;
  logic        gclk_time_top;
  logic        step_changed;
  logic        phase_load;
  logic        gclk_phase;
  logic [3:0]  fold_count;
  logic [35:0] fold;
  logic [31:0] advance;
  logic [31:0] applied;
  logic [32:0] phase_sum;
  logic        phase_cut;
  logic [31:0] phase_next;
  logic [36:0] block_reach;
  logic        carry;
  logic        borrow;

  // core time
  // 56 bits, so that a presentation time counted from the last reference
  // pulse runs on for 2^56 cycles (30.4 years at 75 MHz) before it wraps.
  // The top 24 bits change once in 2^32 cycles and have a gate of their own,
  // so that idle does not clock them every 16 cycles.
  assign core_time = {time_top, time_high, time_low};
  assign time_carry = time_low == 4'hF;
  assign top_carry = time_carry && (time_high == 28'hFFF_FFFF);

  asrc_clock_gate u_time_gate (
    .clk(clk_core),
    .enable(time_carry),
    .test_mode(test_mode),
    .gated_clk(gclk_time_high)
  );

  asrc_clock_gate u_time_top_gate (
    .clk(clk_core),
    .enable(top_carry),
    .test_mode(test_mode),
    .gated_clk(gclk_time_top)
  );

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      time_low <= 4'd0;
    end else begin
      time_low <= time_low + 4'd1;
    end
  end

  // In scan test the gates are open on every edge, so the carries are
  // checked here as well.
  always_ff @(posedge gclk_time_high or negedge core_reset_n) begin
    if (!core_reset_n) begin
      time_high <= 28'd0;
    end else if (time_carry) begin
      time_high <= time_high + 28'd1;
    end
  end

  always_ff @(posedge gclk_time_top or negedge core_reset_n) begin
    if (!core_reset_n) begin
      time_top <= 24'd0;
    end else if (top_carry) begin
      time_top <= time_top + 24'd1;
    end
  end

  // phase gate
  assign step_changed = frame_step != step_held;
  assign phase_load = every_edge || time_carry || step_changed;

  asrc_clock_gate u_phase_gate (
    .clk(clk_core),
    .enable(phase_load),
    .test_mode(test_mode),
    .gated_clk(gclk_phase)
  );

  // A block adds 16 steps at its end. Only a change of FRAME_STEP inside a
  // block needs the block so far, and the offset is zero otherwise, so that
  // the product and the adders stay still while the core time counts.
  assign fold_count = (step_changed && !every_edge) ? time_low : 4'd0;
  assign fold = fold_count * step_held;
  assign advance = (every_edge || step_changed) ? frame_step : {step_held[27:0], 4'd0};

  // phase correction rides on the add of the tick cycle
  assign applied = tick ? correction : 32'd0;
  assign phase_sum = {1'b0, phase_held} + {1'b0, fold[31:0]} + {1'b0, advance} + {applied[31], applied};
  assign carry = phase_load && phase_sum[32];

  // A correction may leave the phase at most a quarter turn past zero at its
  // tick, so the next frame lasts at least three quarters of a frame period
  // (293 cycles at 192 kHz), enough for a frame of four lanes. The cut part
  // is lost, and the next pulse edge measures it again.
  assign phase_cut = tick && !phase_sum[32] && (phase_sum[31:30] != 2'b00);
  assign phase_next = phase_cut ? 32'h4000_0000 : phase_sum[31:0];

  // A carry can fall in the next block when its last phase reaches 2^32.
  // The reach is taken from the registers alone, to keep FRAME_STEP and the
  // phase add off its path, so it only holds while the step stays.
  assign block_reach = {5'd0, phase_held} + {1'b0, step_held, 4'd0} + (every_edge ? {5'd0, step_held} : {1'b0, step_held, 4'd0});

  // A negative correction can take the phase below zero. Bit 32 then marks
  // the borrow, and the carry that comes back across zero is not a tick, so
  // the frame gets longer instead of ending at once.
  // A change of FRAME_STEP inside a block folds the block so far into the
  // held phase, and the rest of the block then runs on every edge.
  always_ff @(posedge gclk_phase or negedge core_reset_n) begin
    if (!core_reset_n) begin
      phase_held <= 32'd0;
      step_held <= 32'd0;
      borrow <= 1'b0;
      every_edge <= 1'b1;
    end else if (phase_load) begin
      phase_held <= phase_next;
      step_held <= frame_step;
      if (tick) begin
        borrow <= phase_sum[32];
      end else if (phase_sum[32]) begin
        borrow <= 1'b0;
      end
      // A tick or a new step at the end of a block leaves the next one on
      // every edge, because the reach misses the correction and the new step.
      if (time_carry) begin
        every_edge <= tick || step_changed || (block_reach[36:32] != 5'd0);
      end else begin
        every_edge <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      tick <= 1'b0;
    end else begin
      tick <= carry && !tick && !borrow;
    end
  end

  // core time for the takers outside the timer
  asrc_time_isolation u_time_isolation (
    .core_time(core_time),
    .frame_start(frame_start),
    .input_take(input_take),
    .reference_take(reference_take),
    .frame_core_time(frame_core_time),
    .input_core_time(input_core_time),
    .reference_core_time(reference_core_time)
  );

  // The read position moves at the tick and its window is checked in the
  // frame_check cycle, so frame_start follows with the frame flags ready.
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      frame_check <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      frame_check <= tick;
      frame_start <= frame_check;
    end
  end

endmodule
