// Stream state machine with its idle, lock and window checks.
// The state moves once a frame, when the ratio loop has finished. The frame
// flags for the MAC array and output stage are set in the frame_check cycle
// after each tick, where a frame whose new window is invalid, or that comes
// without an input period measurement, is muted and later stops the stream.
// The idle detector counts frame ticks without input on the control clock,
// which opens for the first pending sample after each tick, so it sees the
// input come back while that clock is otherwise stopped.
module asrc_stream_control
  import asrc_pkg::*;
(
  input  logic          gclk_control,
  input  logic          gclk_input,
  input  logic          core_reset_n,
  input  logic          core_sreset_n,
  input  logic          enable,
  input  logic [15:0]   idle_frames,
  input  logic          tick,
  input  logic          frame_check,
  input  logic          input_pending,
  input  logic          input_period_valid,
  input  logic          start_check,
  input  logic          update,
  input  logic [31:0]   loop_error,
  input  logic          start_valid,
  input  logic [15:0]   frame_index,
  input  logic          stamp_valid,
  input  logic [15:0]   stamp_frame,
  input  logic [15:0]   wr_frame,
  input  logic [15:0]   complete_frame,
  input  logic [15:0]   read_pointer,
  output stream_state_t state,
  output logic          locked,
  output logic          frame_run,
  output logic          frame_mute,
  output logic          frame_runs_next,
  output logic          filter_enable,
  output logic          stopped,
  output logic          whole_now,
  output logic          whole_next,
  output logic          recentre,
  output logic          start_next,
  output logic          start_load,
  output logic          event_window_lost,
  output logic          input_arrival
);

  localparam logic [4:0] LOCK_FRAMES = 5'd16;
  localparam logic [15:0] WINDOW_SPAN = 16'd193;
  localparam logic [15:0] FIRST_FRAME_SPAN = 16'd512;

  logic [15:0]   idle_count;
  logic          input_seen;
  logic          wake;
  logic          idle_now;

  stream_state_t next_state;
  logic          streaming;
  logic          streaming_next;
  logic          enter_recentre;
  logic          enter_start;
  logic          window_lost;
  logic [4:0]    lock_count;
  logic [4:0]    lock_next;
  logic [15:0]   first_frame;
  logic          first_frame_old;
  logic [15:0]   frames_stamped;
  logic          frames_enough;
  logic          start_ready;
  logic [15:0]   ahead_of_writer;
  logic [15:0]   behind_writer;
  logic          window_invalid;
  logic          frame_window_invalid;
  logic          frame_period_lost;
  logic          start_chosen;
  logic [15:0]   fill_margin;
  logic          filled;
  logic          error_small;
  logic          error_large;

  // idle detector
  assign input_arrival = input_pending && !input_seen;

  always_ff @(posedge gclk_control or negedge core_reset_n) begin
    if (!core_reset_n) begin
      idle_count <= 16'd0;
      input_seen <= 1'b0;
    end else begin
      input_seen <= input_pending || (input_seen && !tick);
      if (tick) begin
        if (input_seen || input_pending) begin
          idle_count <= 16'd0;
        end else if (idle_count != 16'hFFFF) begin
          idle_count <= idle_count + 16'd1;
        end
      end
    end
  end

  assign wake = input_seen || (idle_count == 16'd0);
  assign idle_now = !wake && (idle_count >= idle_frames);

  // loop error checks, 8.24
  assign error_small = ($signed(loop_error) < $signed(LOCK_TOL)) && ($signed(loop_error) > -$signed(LOCK_TOL));
  assign error_large = !((loop_error[31:25] == 7'h00) || ((loop_error[31:25] == 7'h7F) && (loop_error[24:0] != 25'd0)));

  // frame index differences are read as signed
  assign frames_stamped = frame_index - first_frame;
  assign frames_enough = $signed(frames_stamped) >= 16;
  assign first_frame_old = $signed(frames_stamped) >= $signed(FIRST_FRAME_SPAN);
  assign start_ready = start_valid && stamp_valid && frames_enough;
  assign ahead_of_writer = read_pointer - complete_frame;
  assign behind_writer = wr_frame - read_pointer;
  assign window_invalid = (!ahead_of_writer[15] && (ahead_of_writer != 16'd0)) || (!behind_writer[15] && (behind_writer >= WINDOW_SPAN));
  assign fill_margin = read_pointer - 16'd63 - first_frame;
  assign filled = $signed(fill_margin) >= 0;

  assign streaming = (state == STATE_LOCKING) || (state == STATE_FILL) || (state == STATE_PLAY);
  assign lock_next = error_small ? ((lock_count == LOCK_FRAMES) ? LOCK_FRAMES : lock_count + 5'd1) : 5'd0;

  // next state
  always_comb begin
    next_state = state;
    enter_recentre = 1'b0;
    enter_start = 1'b0;
    window_lost = 1'b0;
    if (state == STATE_IDLE) begin
      if (wake) begin
        next_state = STATE_STOPPED;
      end
    end else if (start_chosen) begin
      enter_start = 1'b1;
      enter_recentre = 1'b1;
      next_state = STATE_LOCKING;
    end else if (idle_now) begin
      next_state = STATE_IDLE;
    end else if (!enable) begin
      next_state = STATE_STOPPED;
    end else if (state == STATE_STOPPED) begin
      next_state = STATE_STOPPED;
    end else if (frame_window_invalid) begin
      window_lost = 1'b1;
      next_state = STATE_STOPPED;
    end else if (frame_period_lost) begin
      next_state = STATE_STOPPED;
    end else if (state == STATE_LOCKING) begin
      if (error_large) begin
        enter_recentre = 1'b1;
      end else if (lock_next == LOCK_FRAMES) begin
        next_state = STATE_FILL;
      end
    end else if (state == STATE_FILL) begin
      if (filled) begin
        next_state = STATE_PLAY;
      end
    end
  end

  assign streaming_next = (next_state == STATE_LOCKING) || (next_state == STATE_FILL) || (next_state == STATE_PLAY);
  assign recentre = update && enter_recentre;
  assign start_load = update && enter_start;

  // start_check is the step at which the multiplier takes the increment
  // for dt_in, the start-up one when start_next is set. start_chosen keeps
  // that one decision for the update, so that P, the error and the state
  // agree. A change of CTRL.enable, or a start that becomes due, later in
  // the frame counts from the next frame.
  assign start_next = (state == STATE_STOPPED) && !idle_now && enable && start_ready;

  always_ff @(posedge gclk_control or negedge core_reset_n) begin
    if (!core_reset_n) begin
      start_chosen <= 1'b0;
    end else if (start_check) begin
      start_chosen <= start_next;
    end else if (update) begin
      start_chosen <= 1'b0;
    end
  end

  always_ff @(posedge gclk_control) begin
    if (!core_sreset_n) begin
      state <= STATE_STOPPED;
    end else if (update) begin
      state <= next_state;
    end
  end

  // lock detector
  always_ff @(posedge gclk_control) begin
    if (!core_sreset_n) begin
      lock_count <= 5'd0;
    end else if (update) begin
      if (streaming && streaming_next && !enter_recentre) begin
        lock_count <= lock_next;
      end else begin
        lock_count <= 5'd0;
      end
    end
  end

  assign locked = lock_count == LOCK_FRAMES;

  // first frame stamped after entering STOPPED
  // The frame differences are read as signed 16-bit values, so first_frame
  // is kept at most FIRST_FRAME_SPAN frames behind frame_index. Both checks
  // on it already hold once it is 256 frames old, so moving it up changes
  // no decision.
  always_ff @(posedge gclk_control or negedge core_reset_n) begin
    if (!core_reset_n) begin
      first_frame <= 16'd0;
    end else if (update && next_state == STATE_STOPPED && state != STATE_STOPPED) begin
      if (stamp_valid && stamp_frame == wr_frame) begin
        first_frame <= wr_frame + 16'd1;
      end else begin
        first_frame <= wr_frame;
      end
    end else if (update && first_frame_old) begin
      first_frame <= frame_index - FIRST_FRAME_SPAN;
    end
  end

  always_ff @(posedge gclk_control) begin
    if (!core_sreset_n) begin
      event_window_lost <= 1'b0;
    end else if (update && window_lost) begin
      event_window_lost <= !event_window_lost;
    end
  end

  // frame flags and the checks of the new read position
  always_ff @(posedge gclk_control or negedge core_reset_n) begin
    if (!core_reset_n) begin
      frame_run <= 1'b0;
      frame_window_invalid <= 1'b0;
      frame_period_lost <= 1'b0;
    end else if (frame_check) begin
      frame_run <= frame_runs_next;
      frame_window_invalid <= window_invalid;
      frame_period_lost <= !input_period_valid;
    end
  end

  always_ff @(posedge gclk_control) begin
    if (!core_sreset_n) begin
      frame_mute <= 1'b1;
    end else if (frame_check) begin
      frame_mute <= (state != STATE_PLAY) || window_invalid || !input_period_valid;
    end
  end

  assign frame_runs_next = state != STATE_IDLE;
  assign filter_enable = enable && streaming;
  assign stopped = state == STATE_STOPPED;
  assign whole_now = !((state == STATE_FILL) || (state == STATE_PLAY));
  assign whole_next = !((next_state == STATE_FILL) || (next_state == STATE_PLAY));

endmodule
