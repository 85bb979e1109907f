// Output stage: turns each frame's 16 results into valid/ready beats.
// A frame's beats come from the MAC array in run frames, or from our own
// frame cycle count with zero data in idle frames, and go straight into the
// output register when it is free, otherwise into a one-frame buffer indexed
// by channel. A frame whose first beat finds beats of the previous frame still
// waiting is dropped whole. The dither source for the MAC lanes lives here too.
module asrc_output_stage
  import asrc_pkg::*;
(
  input  logic gclk_output,
  input  logic test_mode,
  input  logic core_reset_n,
  input  logic core_sreset_n,
  input  logic frame_start,
  input  logic frame_run,
  input  logic frame_mute,
  input  logic [63:0] frame_time,
  input  logic dither_enable,
  input  logic result_valid,
  input  logic [3:0] result_channel,
  input  logic [SAMPLE_W-1:0] result_data,
  input  logic dither_take,
  output logic [LANES-1:0][COEF_W-1:0] dither,
  output logic out_valid,
  input  logic out_ready,
  output logic [3:0] out_chan,
  output logic [SAMPLE_W-1:0] out_data,
  output logic out_last,
  output logic [63:0] out_time,
  output logic out_wck_strobe,
  output logic event_frame_dropped,
  output logic clock_enable
);

  localparam int LANE_W = $clog2(LANES);
  localparam int PASS_W = 4 - LANE_W;
  localparam int LAST_SLOT = RESULT_CYCLE + (PASSES - 1) * PASS_CYCLES + LANES - 1;
  localparam int CYCLE_W = $clog2(LAST_SLOT + 1);
  localparam int OFFSET_W = 6 + PASS_W;

  logic frame_active;
  logic [CYCLE_W-1:0] frame_cycle;
  logic [OFFSET_W-1:0] result_offset;
  logic idle_slot;
  logic [3:0] idle_channel;
  logic slot_valid;
  logic [3:0] slot_channel;
  logic [SAMPLE_W-1:0] slot_data;
  logic first_slot;
  logic out_free;
  logic waiting;
  logic taking;
  logic slot_take;
  logic frame_take;
  logic frame_drop;
  logic [3:0] held_count;
  logic [3:0] send_channel;
  logic load_held;
  logic load_slot;
  logic load_beat;
  logic store;
  logic gclk_held;
  logic gclk_beat;
  logic gclk_out_time;
  logic [SAMPLE_W-1:0] held_data [1:15];
  logic [SAMPLE_W-1:0] held_beat;
  logic dither_filling;

  // frame cycle count
  always_ff @(posedge gclk_output or negedge core_reset_n) begin
    if (!core_reset_n) begin
      frame_active <= 1'b0;
      frame_cycle <= '0;
    end else if (frame_start) begin
      frame_active <= 1'b1;
      frame_cycle <= '0;
    end else if (frame_active) begin
      frame_active <= frame_cycle != CYCLE_W'(LAST_SLOT);
      frame_cycle <= frame_cycle + 1'b1;
    end
  end

  always_ff @(posedge gclk_output or negedge core_reset_n) begin
    if (!core_reset_n) begin
      out_wck_strobe <= 1'b0;
    end else begin
      out_wck_strobe <= frame_start;
    end
  end

  // beat slots of idle frames, on the result cycles of a run frame
  assign result_offset = OFFSET_W'(frame_cycle - CYCLE_W'(RESULT_CYCLE));
  assign idle_slot = frame_active && frame_cycle >= CYCLE_W'(RESULT_CYCLE)
                     && result_offset[5:0] < 6'(LANES);
  assign idle_channel = {result_offset[6 +: PASS_W], result_offset[LANE_W-1:0]};

  assign slot_valid = frame_run ? result_valid : idle_slot;
  assign slot_channel = frame_run ? result_channel : idle_channel;
  assign slot_data = frame_run && !frame_mute ? result_data : '0;

  // take or drop the frame at its first beat
  assign first_slot = slot_valid && slot_channel == 4'd0;
  assign out_free = !out_valid || out_ready;
  assign waiting = held_count != 4'd0 || !out_free;
  assign frame_take = first_slot && !waiting;
  assign frame_drop = first_slot && waiting;
  assign slot_take = first_slot ? !waiting : slot_valid && taking;

  always_ff @(posedge gclk_output or negedge core_reset_n) begin
    if (!core_reset_n) begin
      taking <= 1'b0;
    end else if (first_slot) begin
      taking <= !waiting;
    end
  end

  always_ff @(posedge gclk_output) begin
    if (!core_sreset_n) begin
      event_frame_dropped <= 1'b0;
    end else if (frame_drop) begin
      event_frame_dropped <= !event_frame_dropped;
    end
  end

  // Channel 0 always goes straight to the output register, because a frame is
  // taken only when that register is free and the buffer is empty, so the
  // buffer has no entry for it.
  assign load_held = out_free && held_count != 4'd0;
  assign load_slot = out_free && held_count == 4'd0 && slot_take;
  assign load_beat = load_held || load_slot;
  assign store = slot_take && !load_slot;

  // buffer clock, only for the cycles that store a beat
  asrc_clock_gate u_held_gate (
    .clk(gclk_output),
    .enable(store),
    .test_mode(test_mode),
    .gated_clk(gclk_held)
  );

  for (genvar channel = 1; channel < 16; channel++) begin : g_held
    always_ff @(posedge gclk_held) begin
      if (store && slot_channel == 4'(channel)) begin
        held_data[channel] <= slot_data;
      end
    end
  end

  always_ff @(posedge gclk_output or negedge core_reset_n) begin
    if (!core_reset_n) begin
      held_count <= '0;
    end else if (store != load_held) begin
      held_count <= store ? held_count + 1'b1 : held_count - 1'b1;
    end
  end

  // output register
  always_ff @(posedge gclk_output or negedge core_reset_n) begin
    if (!core_reset_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= load_beat;
    end
  end

  // The output word loads 16 times in a frame and its time once, so both
  // have a clock of their own. The output gate stays open for the whole
  // slot walk, idle frames included.
  asrc_clock_gate u_beat_gate (
    .clk(gclk_output),
    .enable(load_beat),
    .test_mode(test_mode),
    .gated_clk(gclk_beat)
  );

  asrc_clock_gate u_out_time_gate (
    .clk(gclk_output),
    .enable(frame_take),
    .test_mode(test_mode),
    .gated_clk(gclk_out_time)
  );

  // Each taken frame numbers its beats from channel 0, so a frame that was
  // cut short leaves no offset in the numbering of the frames after it.
  always_ff @(posedge gclk_beat or negedge core_reset_n) begin
    if (!core_reset_n) begin
      send_channel <= '0;
      out_chan <= '0;
      out_last <= 1'b0;
    end else if (frame_take) begin
      send_channel <= 4'd1;
      out_chan <= 4'd0;
      out_last <= 1'b0;
    end else if (load_beat) begin
      send_channel <= send_channel + 1'b1;
      out_chan <= send_channel;
      out_last <= send_channel == 4'd15;
    end
  end

  always_comb begin
    held_beat = '0;
    for (int channel = 1; channel < 16; channel++) begin
      if (send_channel == 4'(channel)) begin
        held_beat = held_data[channel];
      end
    end
  end

  always_ff @(posedge gclk_beat) begin
    if (load_beat) begin
      out_data <= load_held ? held_beat : slot_data;
    end
  end

  // frame_time is valid from cycle 64, and the first beat loads in cycle 70
  always_ff @(posedge gclk_out_time) begin
    if (frame_take) begin
      out_time <= frame_time;
    end
  end

  // dither source
  asrc_dither u_dither (
    .clk(gclk_output),
    .test_mode(test_mode),
    .core_reset_n(core_reset_n),
    .dither_enable(dither_enable),
    .dither_take(dither_take),
    .dither(dither),
    .filling(dither_filling)
  );

  // Beats in the buffer always keep out_valid high, and the dither fill after
  // a reset keeps the gate open for the synchronous reset of the event toggle.
  assign clock_enable = frame_start || frame_active || out_valid || dither_filling;

endmodule
