// Loop error, second-order loop filter and start-up increment.
// After dt_in arrives we form the loop error, then run the target, the slew
// limit, the increment and last the integrator through one shared 48-bit
// adder that takes two cycles a sum, low half first. The integrator holds in
// a frame whose step the slew limit cut, and a re-centring sets it to the
// increment. At stream start the divider gives the increment from T16, and
// the final stage waits for it.
module asrc_ratio_loop
  import asrc_pkg::*;
(
  input  logic              gclk_control,
  input  logic              core_reset_n,
  input  logic              test_mode,
  input  logic              core_sreset_n,
  input  logic              manual,
  input  logic [4:0]        kp,
  input  logic [4:0]        ki,
  input  logic [31:0]       loop_slew,
  input  logic [INCR_W-1:0] ratio,
  input  logic [7:0]        target_delay,
  input  logic              start,
  input  logic [30:0]       dt_in,
  input  logic [15:0]       frame_index,
  input  logic [39:0]       read_position,
  input  logic              filter_enable,
  input  logic              divide_start,
  input  logic [51:0]       divisor_product,
  input  logic              start_load,
  input  logic              recentre,
  output logic [INCR_W-1:0] start_increment,
  output logic [INCR_W-1:0] incr,
  output logic [31:0]       loop_error,
  output logic [39:0]       writer_position,
  output logic              start_valid,
  output logic              busy,
  output logic              done
);

  localparam logic [3:0] STAGE_ERROR = 4'd1;
  localparam logic [3:0] STAGE_SHIFT_P = 4'd2;
  localparam logic [3:0] STAGE_TARGET_LOW = 4'd3;
  localparam logic [3:0] STAGE_TARGET_HIGH = 4'd4;
  localparam logic [3:0] STAGE_DIFF_LOW = 4'd5;
  localparam logic [3:0] STAGE_DIFF_HIGH = 4'd6;
  localparam logic [3:0] STAGE_SLEW = 4'd7;
  localparam logic [3:0] STAGE_INCR_LOW = 4'd8;
  localparam logic [3:0] STAGE_INCR_HIGH = 4'd9;
  localparam logic [3:0] STAGE_INCR_CLAMP = 4'd10;
  localparam logic [3:0] STAGE_INTEGRATE_LOW = 4'd11;
  localparam logic [3:0] STAGE_INTEGRATE_HIGH = 4'd12;
  localparam logic [3:0] STAGE_CLAMP_I = 4'd13;
  localparam logic [3:0] STAGE_DONE = 4'd14;

  // 2^76 / D has a quotient inside the ratio range only for 2^33 < D < 2^39
  localparam logic [38:0] DIVIDEND_HIGH = 39'h02_0000_0000;

  logic              loop_clock_enable;
  logic              gclk_loop;
  logic [3:0]        stage;
  logic              active;
  logic [15:0]       writer_frame;
  logic [23:0]       writer_fraction;
  logic [24:0]       fraction_difference;
  logic [15:0]       error_frames;
  logic              error_fits;
  logic [31:0]       error_saturated;
  logic [INCR_W-1:0] integrator;

  logic [47:0]       error_scaled;
  logic [47:0]       error_shifted;
  logic [47:0]       error_limited;
  logic [4:0]        shift;
  logic [47:0]       shifted;
  logic              negate;

  logic [47:0]       alu;
  logic              alu_carry;
  logic [47:0]       operand_a;
  logic [47:0]       operand_b;
  logic              carry_in;
  logic [24:0]       low_sum;
  logic [23:0]       high_sum;
  logic              alu_low;
  logic              alu_high;
  logic              clamp_low;
  logic              clamp_high;
  logic [INCR_W-1:0] alu_clamped;

  logic              slew_above;
  logic              slew_below;
  logic              slew_cut;

  logic              divider_busy;
  logic [INCR_W-1:0] quotient;
  logic              divisor_small;
  logic              divisor_large;

  // loop clock
  // The loop works for a few cycles of each frame sequence, and the divider
  // only at a stream start, so the loop has its own gate behind the control
  // gate. Every register of the loop loads only under one of these terms.
  assign loop_clock_enable = start || active || divider_busy || divide_start || start_load || !core_sreset_n;

  asrc_clock_gate u_loop_gate (
    .clk(gclk_control),
    .enable(loop_clock_enable),
    .test_mode(test_mode),
    .gated_clk(gclk_loop)
  );

  assign writer_position = {writer_frame, writer_fraction};

  // loop error from P - TARGET_DELAY - R
  assign error_frames = writer_frame - read_position[39:24] - {15'd0, fraction_difference[24]};
  assign error_fits = error_frames[15:7] == {9{error_frames[7]}};
  assign error_saturated = error_fits ? {error_frames[7:0], fraction_difference[23:0]} : {error_frames[15], {31{!error_frames[15]}}};

  // (e <<< 16) >>> K, limited to 45 bits, which leaves every clamp exact
  assign shift = (stage == STAGE_INCR_CLAMP) ? ki : kp;
  assign error_scaled = {loop_error, 16'd0};
  assign error_shifted = $signed(error_scaled) >>> shift;
  assign error_limited = (error_shifted[47:44] == {4{error_shifted[44]}}) ? error_shifted : {{4{error_shifted[47]}}, {44{!error_shifted[47]}}};

  // shared adder operands
  always_comb begin
    carry_in = 1'b0;
    case (stage)
      STAGE_INTEGRATE_LOW, STAGE_INTEGRATE_HIGH: begin
        operand_a = {5'd0, integrator};
        operand_b = shifted;
      end
      STAGE_TARGET_LOW, STAGE_TARGET_HIGH: begin
        operand_a = {5'd0, manual ? ratio : integrator};
        operand_b = manual ? 48'd0 : shifted;
      end
      STAGE_DIFF_LOW, STAGE_DIFF_HIGH: begin
        operand_a = alu;
        operand_b = ~{5'd0, incr};
        carry_in = 1'b1;
      end
      default: begin
        operand_a = {5'd0, incr};
        operand_b = shifted;
        carry_in = negate;
      end
    endcase
  end

  assign alu_low = (stage == STAGE_INTEGRATE_LOW) || (stage == STAGE_TARGET_LOW) || (stage == STAGE_DIFF_LOW) || (stage == STAGE_INCR_LOW);
  assign alu_high = (stage == STAGE_INTEGRATE_HIGH) || (stage == STAGE_TARGET_HIGH) || (stage == STAGE_DIFF_HIGH) || (stage == STAGE_INCR_HIGH);
  assign low_sum = {1'b0, operand_a[23:0]} + {1'b0, operand_b[23:0]} + {24'd0, carry_in};
  assign high_sum = operand_a[47:24] + operand_b[47:24] + {23'd0, alu_carry};

  // clamp of the adder result to the ratio range
  assign clamp_low = alu[47] || ((alu[46:43] == 4'd0) && (alu[42:0] < RATIO_MIN));
  assign clamp_high = !alu[47] && ((alu[46:43] != 4'd0) || (alu[42:0] > RATIO_MAX));

  always_comb begin
    if (clamp_low) begin
      alu_clamped = RATIO_MIN;
    end else if (clamp_high) begin
      alu_clamped = RATIO_MAX;
    end else begin
      alu_clamped = alu[42:0];
    end
  end

  // slew limit of target - incr
  assign slew_above = !alu[47] && ((alu[46:32] != 15'd0) || (alu[31:0] > loop_slew));
  assign slew_below = alu[47] && ((alu[46:32] != 15'h7FFF) || (~alu[31:0] >= loop_slew));

  // stage sequence
  always_ff @(posedge gclk_loop or negedge core_reset_n) begin
    if (!core_reset_n) begin
      active <= 1'b0;
      stage <= 4'd0;
    end else if (start) begin
      active <= 1'b1;
      stage <= STAGE_ERROR;
    end else if (active) begin
      if (stage == STAGE_ERROR && !filter_enable) begin
        stage <= STAGE_DONE;
      end else if (stage != STAGE_DONE) begin
        stage <= stage + 4'd1;
      end else if (!divider_busy) begin
        active <= 1'b0;
      end
    end
  end

  assign done = active && (stage == STAGE_DONE) && !divider_busy;
  assign busy = active || divider_busy;

  // writer position and the fraction of the error
  always_ff @(posedge gclk_loop) begin
    if (start) begin
      writer_frame <= frame_index + {9'd0, dt_in[30:24]} - {8'd0, target_delay};
      writer_fraction <= dt_in[23:0];
      fraction_difference <= {1'b0, dt_in[23:0]} - {1'b0, read_position[23:0]};
    end
  end

  always_ff @(posedge gclk_loop) begin
    if (!core_sreset_n) begin
      loop_error <= 32'd0;
    end else if (active && stage == STAGE_ERROR) begin
      loop_error <= error_saturated;
    end
  end

  // shifted error, the slew-limited step, then the integrator's term
  always_ff @(posedge gclk_loop) begin
    if (stage == STAGE_SHIFT_P || stage == STAGE_INCR_CLAMP) begin
      shifted <= error_limited;
    end else if (stage == STAGE_SLEW) begin
      if (slew_above) begin
        shifted <= {16'd0, loop_slew};
      end else if (slew_below) begin
        shifted <= ~{16'd0, loop_slew};
      end else begin
        shifted <= alu;
      end
      negate <= slew_below;
      slew_cut <= slew_above || slew_below;
    end
  end

  always_ff @(posedge gclk_loop) begin
    if (alu_low) begin
      alu[23:0] <= low_sum[23:0];
      alu_carry <= low_sum[24];
    end else if (alu_high) begin
      alu[47:24] <= high_sum;
    end
  end

  // integrator, clamped like the increment
  // It holds while the slew limit cuts the step, because adding the error
  // there winds it up and the loop then overshoots further each half cycle.
  // A re-centring clears the error and with it the proportional term, so it
  // moves that term's share of the increment into the integrator. Otherwise
  // the increment falls back towards the integrator after each re-centring,
  // and in LOCKING a start-up increment more than about 2^(1 - KP) off
  // would never be taken out.
  always_ff @(posedge gclk_loop or negedge core_reset_n) begin
    if (!core_reset_n) begin
      integrator <= RATIO_ONE;
    end else if (start_load) begin
      integrator <= start_increment;
    end else if (recentre) begin
      integrator <= incr;
    end else if (stage == STAGE_CLAMP_I && !manual && !slew_cut) begin
      integrator <= alu_clamped;
    end else if (stage == STAGE_INCR_CLAMP && manual) begin
      integrator <= alu_clamped;
    end
  end

  always_ff @(posedge gclk_loop) begin
    if (!core_sreset_n) begin
      incr <= RATIO_ONE;
    end else if (start_load) begin
      incr <= start_increment;
    end else if (stage == STAGE_INCR_CLAMP) begin
      incr <= alu_clamped;
    end
  end

  // start-up increment 2^76 / (FRAME_STEP * T16)
  asrc_divider #(
    .DIVISOR_W(39),
    .QUOTIENT_W(INCR_W)
  ) u_divider (
    .clk(gclk_loop),
    .core_reset_n(core_reset_n),
    .start(divide_start),
    .remainder_start(DIVIDEND_HIGH),
    .divisor(divisor_product[38:0]),
    .busy(divider_busy),
    .quotient(quotient)
  );

  always_ff @(posedge gclk_loop) begin
    if (divide_start) begin
      divisor_small <= (divisor_product[51:34] == 18'd0) && !(divisor_product[33] && (divisor_product[32:0] != 33'd0));
      divisor_large <= divisor_product[51:39] != 13'd0;
    end
  end

  always_comb begin
    if (divisor_small) begin
      start_increment = RATIO_MAX;
    end else if (divisor_large) begin
      start_increment = RATIO_MIN;
    end else if (quotient < RATIO_MIN) begin
      start_increment = RATIO_MIN;
    end else if (quotient > RATIO_MAX) begin
      start_increment = RATIO_MAX;
    end else begin
      start_increment = quotient;
    end
  end

  // a division result is good for the frame that ran it
  always_ff @(posedge gclk_loop or negedge core_reset_n) begin
    if (!core_reset_n) begin
      start_valid <= 1'b0;
    end else if (divide_start) begin
      start_valid <= 1'b1;
    end else if (done) begin
      start_valid <= 1'b0;
    end
  end

endmodule
