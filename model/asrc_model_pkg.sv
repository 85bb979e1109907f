// Fulda-ASRC reference model: datapath bit-exact, loop arithmetic as specified
package asrc_model_pkg;

  localparam int CHANNELS = 16;
  localparam int TAPS = 64;
  localparam int PHASES = 32;
  localparam int HISTORY = 256;
  localparam int BANK_WORDS = 512;

  localparam logic [42:0] RATIO_MIN = 43'h03A9FBE76C9;
  localparam logic [42:0] RATIO_MAX = 43'h45C28F5C28F;
  localparam logic [31:0] LOCK_TOL = 32'h0010_0000;
  localparam logic [27:0] DT_OUT_MAX = 28'hFFF_FFFF;
  localparam logic [31:0] DITHER_A_RESET = 32'h1234_5678;
  localparam logic [30:0] DITHER_B_RESET = 31'h0234_5678;

  // frame position of one MAC pass
  typedef struct packed {
    logic [7:0] rd_ptr;
    logic [4:0] phase;
    logic [11:0] fraction;
  } position_t;

  // FRAME_POS register fields
  typedef struct packed {
    logic [6:0] sequence_number;
    position_t position;
  } frame_pos_t;

  function automatic logic signed [23:0] saturate_24(logic signed [47:0] value);
    if (value > 48'sd8388607) begin
      return 24'sd8388607;
    end
    if (value < -48'sd8388608) begin
      return -24'sd8388608;
    end
    return value[23:0];
  endfunction

  // linear interpolation between adjacent phases, rounded to Q1.15
  function automatic logic signed [15:0] interpolate(logic signed [15:0] coef, logic signed [15:0] neighbour,
                                                     logic [11:0] fraction);
    longint sum;
    sum = longint'(coef) * 4096 + longint'({20'd0, fraction}) * (longint'(neighbour) - longint'(coef)) + 2048;
    return 16'(sum >>> 12);
  endfunction

  // one dither value from the two registers, stepped 15 times
  function automatic logic signed [15:0] dither_value(logic [31:0] a, logic [30:0] b);
    return 16'(signed'({17'd0, a[14:0]}) - signed'({17'd0, b[14:0]}));
  endfunction

  function automatic logic [42:0] clamp_ratio(longint value);
    if (value < longint'(RATIO_MIN)) begin
      return RATIO_MIN;
    end
    if (value > longint'(RATIO_MAX)) begin
      return RATIO_MAX;
    end
    return 43'(value);
  endfunction

  // increment set at the stream start from the input period T16
  function automatic logic [42:0] start_increment(logic [31:0] frame_step, logic [19:0] period16);
    logic [127:0] numerator;
    logic [127:0] denominator;
    logic [127:0] quotient;
    numerator = 128'd1 << 76;
    denominator = 128'(frame_step) * 128'(period16);
    if (denominator == 0) begin
      return RATIO_MAX;
    end
    quotient = numerator / denominator;
    if (quotient > 128'(RATIO_MAX)) begin
      return RATIO_MAX;
    end
    if (quotient < 128'(RATIO_MIN)) begin
      return RATIO_MIN;
    end
    return quotient[42:0];
  endfunction

  // output frames since the newest stamp, unsigned 4.24
  function automatic logic [27:0] elapsed_output(logic [31:0] tick_time, logic [31:0] stamp_time,
                                                 logic [31:0] frame_step);
    logic [15:0] cycles;
    logic [47:0] scaled;
    cycles = 16'(tick_time - stamp_time);
    scaled = (48'(cycles) * 48'(frame_step)) >> 8;
    if (scaled > 48'(DT_OUT_MAX)) begin
      return DT_OUT_MAX;
    end
    return scaled[27:0];
  endfunction

  // input frames since the newest stamp, unsigned 7.24
  function automatic logic [30:0] elapsed_input(logic [27:0] dt_out, logic [42:0] incr);
    logic [70:0] product;
    product = 71'(dt_out) * 71'(incr);
    return 31'(product >> 40);
  endfunction

  // writer position, unsigned 16.24
  function automatic logic [39:0] writer_position(logic [15:0] stamp_frame, logic [30:0] dt_in);
    return {stamp_frame, 24'd0} + 40'(dt_in);
  endfunction

  // loop error, signed 8.24, with the read position truncated to 16.24
  function automatic logic signed [31:0] loop_error(logic [39:0] writer, logic [7:0] target_delay,
                                                    logic [55:0] read_position);
    logic [39:0] difference;
    logic signed [39:0] signed_difference;
    difference = writer - {8'd0, target_delay, 24'd0} - read_position[55:16];
    signed_difference = signed'(difference);
    if (signed_difference > 40'sh007FFF_FFFF) begin
      return 32'sh7FFF_FFFF;
    end
    if (signed_difference < -40'sh0080000000) begin
      return 32'sh8000_0000;
    end
    return signed_difference[31:0];
  endfunction

  // (e <<< 16) >>> K, saturated to 45 bits like the loop's adder input
  function automatic longint scaled_error(logic signed [31:0] error, logic [4:0] shift);
    longint scaled;
    scaled = (longint'(error) <<< 16) >>> shift;
    if (scaled > (64'sd1 <<< 44) - 1) begin
      return (64'sd1 <<< 44) - 1;
    end
    if (scaled < -(64'sd1 <<< 44)) begin
      return -(64'sd1 <<< 44);
    end
    return scaled;
  endfunction

  // One loop-filter step; integrator and increment are updated in place.
  // The integrator holds in a step that the slew limit cuts. A frame that
  // re-centres clears the error, so the integrator then takes the increment
  // that the frame ends with and the proportional term's share is kept.
  function automatic void loop_step(input logic signed [31:0] error, input logic [4:0] kp, input logic [4:0] ki,
                                    input logic [31:0] slew, input bit manual, input logic [42:0] ratio,
                                    inout longint integrator, inout logic [42:0] incr, input bit recentre = 1'b0);
    longint target;
    longint step;
    bit cut;
    target = manual ? longint'(ratio) : integrator + scaled_error(error, kp);
    step = target - longint'(incr);
    cut = step > longint'(slew) || step < -longint'(slew);
    if (step > longint'(slew)) begin
      step = longint'(slew);
    end
    if (step < -longint'(slew)) begin
      step = -longint'(slew);
    end
    incr = clamp_ratio(longint'(incr) + step);
    if (manual || recentre) begin
      integrator = longint'(incr);
    end else if (!cut) begin
      integrator = longint'(clamp_ratio(integrator + scaled_error(error, ki)));
    end
  endfunction

  // read position after re-centring, 16.40, from the writer position in 16.24
  function automatic logic [55:0] recentre(logic [39:0] writer, logic [7:0] target_delay);
    return {writer - {8'd0, target_delay, 24'd0}, 16'd0};
  endfunction

  // A window is invalid once rd_ptr passes the newest complete frame, or once
  // the writer is 193 or more frames ahead; differences are modulo 2^16.
  function automatic bit window_valid(logic [15:0] rd_ptr, logic [15:0] complete_frame, logic [15:0] wr_frame);
    return $signed(16'(complete_frame - rd_ptr)) >= 0 && 16'(wr_frame - rd_ptr) < 16'd193;
  endfunction

  // stream state codes and the moves between them
  localparam logic [2:0] STREAM_STOPPED = 3'd0;
  localparam logic [2:0] STREAM_LOCKING = 3'd1;
  localparam logic [2:0] STREAM_FILL = 3'd2;
  localparam logic [2:0] STREAM_PLAY = 3'd3;
  localparam logic [2:0] STREAM_IDLE = 3'd4;

  function automatic bit transition_allowed(logic [2:0] from, logic [2:0] to);
    if (from == to || to == STREAM_STOPPED || to == STREAM_IDLE) begin
      return 1'b1;
    end
    return (from == STREAM_STOPPED && to == STREAM_LOCKING) || (from == STREAM_LOCKING && to == STREAM_FILL)
        || (from == STREAM_FILL && to == STREAM_PLAY);
  endfunction

  // Presentation time of the frame at core time tick_time. Core time is 56
  // bits wide, so the time since the pulse wraps only after 2^56 cycles.
  function automatic logic [63:0] presentation_time(logic [63:0] ref_ptp, logic [55:0] tick_time,
                                                    logic [55:0] ref_core_time, logic [31:0] ns_per_cycle,
                                                    logic [31:0] latency_ns);
    logic [55:0] elapsed;
    logic [87:0] product;
    elapsed = tick_time - ref_core_time;
    product = 88'(elapsed) * 88'(ns_per_cycle);
    return ref_ptp + 64'(product >> 24) + 64'(latency_ns);
  endfunction

  class asrc_model;

    logic [31:0] bank_even [BANK_WORDS];
    logic [31:0] bank_odd [BANK_WORDS];
    logic signed [23:0] history [HISTORY][CHANNELS];
    logic [31:0] dither_a;
    logic [30:0] dither_b;
    longint dither_count;

    function new();
      for (int word = 0; word < BANK_WORDS; word++) begin
        bank_even[word] = '0;
        bank_odd[word] = '0;
      end
      for (int frame = 0; frame < HISTORY; frame++) begin
        for (int channel = 0; channel < CHANNELS; channel++) begin
          history[frame][channel] = '0;
        end
      end
      reset_dither();
    endfunction

    // coefficient window
    function void write_word(bit odd, int word, logic [31:0] data, logic [3:0] strobe);
      logic [31:0] old;
      old = odd ? bank_odd[word] : bank_even[word];
      for (int lane = 0; lane < 4; lane++) begin
        if (strobe[lane]) begin
          old[8*lane +: 8] = data[8*lane +: 8];
        end
      end
      if (odd) begin
        bank_odd[word] = old;
      end else begin
        bank_even[word] = old;
      end
    endfunction

    function logic [31:0] read_word(bit odd, int word);
      return odd ? bank_odd[word] : bank_even[word];
    endfunction

    // c[p][j] for p = 0 to 32; phase 32 is phase 0 of the next tap
    function logic signed [15:0] coefficient(int phase, int tap);
      logic [31:0] word;
      if (phase == PHASES) begin
        if (tap == TAPS - 1) begin
          return '0;
        end
        phase = 0;
        tap = tap + 1;
      end
      word = (phase % 2 == 1) ? bank_odd[(phase / 2) * 32 + tap % 32] : bank_even[(phase / 2) * 32 + tap % 32];
      return (tap >= 32) ? word[31:16] : word[15:0];
    endfunction

    function void write_sample(int frame, int channel, logic signed [23:0] sample);
      history[frame % HISTORY][channel] = sample;
    endfunction

    // dither source
    function void reset_dither();
      dither_a = DITHER_A_RESET;
      dither_b = DITHER_B_RESET;
      dither_count = 0;
    endfunction

    function logic signed [15:0] next_dither();
      for (int step = 0; step < 15; step++) begin
        dither_a = {dither_a[30:0], dither_a[31] ^ dither_a[21] ^ dither_a[1] ^ dither_a[0]};
        dither_b = {dither_b[29:0], dither_b[30] ^ dither_b[27]};
      end
      dither_count++;
      return dither_value(dither_a, dither_b);
    endfunction

    // the 16 values of the frame that starts at value index first
    function void frame_dither(longint first, output logic signed [15:0] values [CHANNELS]);
      if (first < dither_count) begin
        reset_dither();
      end
      while (dither_count < first) begin
        void'(next_dither());
      end
      for (int channel = 0; channel < CHANNELS; channel++) begin
        values[channel] = next_dither();
      end
    endfunction

    // interpolated coefficients of one frame, in tap order j
    function void frame_coefficients(logic [4:0] phase, logic [11:0] fraction,
                                     output logic signed [15:0] coefs [TAPS]);
      for (int tap = 0; tap < TAPS; tap++) begin
        coefs[tap] = interpolate(coefficient(int'(phase), tap), coefficient(int'(phase) + 1, tap), fraction);
      end
    endfunction

    // one output frame; taps accumulate in the order 0, 32, 1, 33 and so on
    function void predict(position_t position, logic signed [15:0] dither [CHANNELS],
                          output logic signed [23:0] samples [CHANNELS]);
      logic signed [15:0] coefs [TAPS];
      logic signed [47:0] accumulator;
      int tap;
      frame_coefficients(position.phase, position.fraction, coefs);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        accumulator = 48'sd16384 + 48'(dither[channel]);
        for (int step = 0; step < TAPS; step++) begin
          tap = (step % 2 == 0) ? step / 2 : step / 2 + 32;
          accumulator = accumulator
                      + 48'(history[(int'(position.rd_ptr) - tap + HISTORY) % HISTORY][channel]) * 48'(coefs[tap]);
        end
        samples[channel] = saturate_24(accumulator >>> 15);
      end
    endfunction

  endclass

endpackage
