// Core time counter and output frame timer, on the free-running clk_core.
// Only the low four bits of the core time count on every edge. The upper
// bits sit behind a local gate that opens when the low bits are about to
// carry.
module asrc_frame_timer (
  input  logic        clk_core,
  input  logic        core_reset_n,
  input  logic        test_mode,
  input  logic [31:0] frame_step,
  input  logic [31:0] correction,
  output logic [31:0] core_time,
  output logic [31:0] phase,
  output logic        tick,
  output logic        frame_check,
  output logic        frame_start
);

  logic [3:0]  time_low;
  logic [27:0] time_high;
  logic        time_carry;
  logic        gclk_time_high;
  logic [31:0] applied;
  logic [32:0] phase_sum;
  logic        borrow;

  // core time
  assign core_time = {time_high, time_low};
  assign time_carry = time_low == 4'hF;

  asrc_clock_gate u_time_gate (
    .clk(clk_core),
    .enable(time_carry),
    .test_mode(test_mode),
    .gated_clk(gclk_time_high)
  );

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      time_low <= 4'd0;
    end else begin
      time_low <= time_low + 4'd1;
    end
  end

  // In scan test the gate is open on every edge, so the carry is checked
  // here as well.
  always_ff @(posedge gclk_time_high or negedge core_reset_n) begin
    if (!core_reset_n) begin
      time_high <= 28'd0;
    end else if (time_carry) begin
      time_high <= time_high + 28'd1;
    end
  end

  // phase correction rides on the add of the tick cycle
  assign applied = tick ? correction : 32'd0;
  assign phase_sum = {1'b0, phase} + {1'b0, frame_step} + {applied[31], applied};

  // A negative correction can take the phase below zero. Bit 32 then marks
  // the borrow, and the carry that comes back across zero is not a tick, so
  // the frame gets longer instead of ending at once.
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      phase <= 32'd0;
      tick <= 1'b0;
      borrow <= 1'b0;
    end else begin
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
