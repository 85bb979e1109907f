// Core time counter and output frame timer, on the free-running clk_core
module asrc_frame_timer (
  input  logic        clk_core,
  input  logic        core_reset_n,
  input  logic [31:0] frame_step,
  input  logic [31:0] correction,
  output logic [31:0] core_time,
  output logic [31:0] phase,
  output logic        tick,
  output logic        frame_check,
  output logic        frame_start
);

  logic [31:0] applied;
  logic [32:0] phase_sum;
  logic        borrow;

  // phase correction rides on the add of the tick cycle
  assign applied = tick ? correction : 32'd0;
  assign phase_sum = {1'b0, phase} + {1'b0, frame_step} + {applied[31], applied};

  // A negative correction can take the phase below zero. Bit 32 then marks
  // the borrow, and the carry that comes back across zero is not a tick, so
  // the frame gets longer instead of ending at once.
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_time <= 32'd0;
      phase <= 32'd0;
      tick <= 1'b0;
      borrow <= 1'b0;
    end else begin
      core_time <= core_time + 32'd1;
      phase <= phase_sum[31:0];
      tick <= phase_sum[32] && !tick && !borrow;
      if (tick) begin
        borrow <= phase_sum[32];
      end else if (phase_sum[32]) begin
        borrow <= 1'b0;
      end
    end
  end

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
