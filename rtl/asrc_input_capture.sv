// Input capture: sample register, input FIFO, channel order check and stamps.
// Each popped sample is checked against the expected channel and pushed to
// the write queue of its history SRAM. Channel 0 stamps the frame with the
// core time, and channel 15 ends the frame and advances wr_frame.
module asrc_input_capture
  import asrc_pkg::*;
(
  input  logic                   clk_ain,
  input  logic                   gclk_ain,
  input  logic                   ain_reset_n,
  input  logic                   rst_ain_n,
  input  logic                   clk_core,
  input  logic                   gclk_input,
  input  logic                   core_reset_n,
  input  logic                   core_sreset_n,
  input  logic                   rst_core_n,
  input  logic                   ain_valid,
  input  logic [3:0]             ain_chan,
  input  logic [SAMPLE_W-1:0]    ain_data,
  input  logic [31:0]            core_time,
  output logic                   time_request,
  output logic                   input_pending,
  output logic                   clock_enable,
  output logic                   ain_clock_enable,
  output logic                   hist_push,
  output logic [2:0]             hist_push_sram,
  output logic [SRAM_ADDR_W-1:0] hist_push_address,
  output logic [SAMPLE_W-1:0]    hist_push_data,
  output logic                   hist_push_last,
  output logic [FRAME_W-1:0]     wr_frame,
  output logic [FRAME_W-1:0]     stamp_frame,
  output logic [31:0]            stamp_time,
  output logic                   stamp_valid,
  output logic [19:0]            input_period,
  output logic                   input_period_valid,
  output logic                   event_fifo_overflow,
  output logic                   event_capture_error
);

  logic                sample_valid;
  logic [3:0]          sample_chan;
  logic [SAMPLE_W-1:0] sample_data;
  logic                read_valid;
  logic [27:0]         read_data;
  logic                flush;
  logic                overflow_toggle;
  logic                write_busy;
  logic                overflow_seen;
  logic                overflow_new;
  logic [3:0]          channel;
  logic [3:0]          expected;
  logic                hunting;
  logic                accept;
  logic                mismatch;
  logic                period_started;
  logic [3:0]          period_frames;
  logic [31:0]         arrival_time;
  logic [31:0]         period_base;
  logic [31:0]         period_cycles;
  logic [31:0]         stamp_gap;
  logic [31:0]         gap_limit;
  logic                input_resumed;
  logic                frame_begins;

  // sample register
  // ain_valid opens the clk_ain gate for the edge that takes the sample.
  assign ain_clock_enable = ain_valid || write_busy;

  always_ff @(posedge gclk_ain or negedge ain_reset_n) begin
    if (!ain_reset_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= ain_valid;
    end
  end

  always_ff @(posedge gclk_ain) begin
    if (ain_valid) begin
      sample_chan <= ain_chan;
      sample_data <= ain_data;
    end
  end

  asrc_input_fifo u_fifo (
    .clk_ain(clk_ain),
    .gclk_ain(gclk_ain),
    .rst_ain_n(rst_ain_n),
    .clk_core(clk_core),
    .gclk_input(gclk_input),
    .rst_core_n(rst_core_n),
    .core_sreset_n(core_sreset_n),
    .write_valid(sample_valid),
    .write_data({sample_chan, sample_data}),
    .read_valid(read_valid),
    .read_data(read_data),
    .flush(flush),
    .overflow_toggle(overflow_toggle),
    .write_busy(write_busy)
  );

  // channel order
  // After a reset, a flush or an order error we wait for channel 0. Only a
  // channel that breaks the order of a frame in progress is an error.
  assign channel = read_data[27:24];
  assign accept = read_valid && (hunting ? (channel == 4'd0) : (channel == expected));
  assign mismatch = read_valid && !hunting && (channel != expected);

  always_ff @(posedge gclk_input or negedge core_reset_n) begin
    if (!core_reset_n) begin
      expected <= 4'd0;
      hunting <= 1'b1;
    end else if (flush || mismatch) begin
      expected <= 4'd0;
      hunting <= 1'b1;
    end else if (accept) begin
      expected <= channel + 4'd1;
      hunting <= 1'b0;
    end
  end

  // history push
  always_ff @(posedge gclk_input or negedge core_reset_n) begin
    if (!core_reset_n) begin
      hist_push <= 1'b0;
    end else begin
      hist_push <= accept;
    end
  end

  always_ff @(posedge gclk_input) begin
    if (accept) begin
      hist_push_sram <= channel[2:0];
      hist_push_address <= {channel[3], wr_frame[7:0]};
      hist_push_data <= read_data[SAMPLE_W-1:0];
      hist_push_last <= channel == 4'd15;
    end
  end

  always_ff @(posedge gclk_input) begin
    if (!core_sreset_n) begin
      wr_frame <= 16'd0;
    end else if (accept && channel == 4'd15) begin
      wr_frame <= wr_frame + 16'd1;
    end
  end

  // frame stamp
  // The frame timer passes the core time only while the FIFO offers a
  // sample and holds it at zero otherwise, so the stamp subtractors below
  // stay still while the input is idle.
  assign time_request = read_valid;
  assign arrival_time = core_time;

  // The controller forms the loop error from these in every frame, so until
  // the first stamp after a core reset they read as frame 0 at core time 0.
  always_ff @(posedge gclk_input or negedge core_reset_n) begin
    if (!core_reset_n) begin
      stamp_time <= 32'd0;
      stamp_frame <= 16'd0;
    end else if (frame_begins) begin
      stamp_time <= arrival_time;
      stamp_frame <= wr_frame;
    end
  end

  always_ff @(posedge gclk_input or negedge core_reset_n) begin
    if (!core_reset_n) begin
      stamp_valid <= 1'b0;
    end else if (flush) begin
      stamp_valid <= 1'b0;
    end else if (frame_begins) begin
      stamp_valid <= 1'b1;
    end
  end

  // T16 from stamps 16 frames apart
  // An order error drops a frame, so the count starts again with the next
  // stamp. A gap in the input also restarts it and drops the old T16,
  // because a count across the gap would set a wrong increment at the next
  // stream start. The gap limit is 2.5 frame periods (T16 / 8 + T16 / 32)
  // once T16 is known, and 4096 cycles before. An early channel 0 drops two
  // frames, so its stamps lie two periods apart, and the half period keeps
  // the jitter of those stamps clear of the limit.
  localparam logic [31:0] GAP_LIMIT_START = 32'd4096;

  assign frame_begins = accept && channel == 4'd0;
  assign period_cycles = arrival_time - period_base;
  assign stamp_gap = arrival_time - stamp_time;
  assign gap_limit = input_period_valid ? {15'd0, input_period[19:3]} + {17'd0, input_period[19:5]} : GAP_LIMIT_START;
  assign input_resumed = !stamp_valid || (stamp_gap > gap_limit);

  always_ff @(posedge gclk_input or negedge core_reset_n) begin
    if (!core_reset_n) begin
      period_started <= 1'b0;
      period_frames <= 4'd0;
      input_period_valid <= 1'b0;
    end else if (flush) begin
      period_started <= 1'b0;
      period_frames <= 4'd0;
      input_period_valid <= 1'b0;
    end else if (mismatch) begin
      period_started <= 1'b0;
      period_frames <= 4'd0;
    end else if (frame_begins && input_resumed) begin
      period_started <= 1'b1;
      period_frames <= 4'd0;
      input_period_valid <= 1'b0;
    end else if (frame_begins) begin
      period_started <= 1'b1;
      if (period_started) begin
        period_frames <= period_frames + 4'd1;
      end
      if (period_started && period_frames == 4'd15) begin
        input_period_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk_input) begin
    if (frame_begins && (input_resumed || !period_started || period_frames == 4'd15)) begin
      period_base <= arrival_time;
    end
  end

  always_ff @(posedge gclk_input) begin
    if (!core_sreset_n) begin
      input_period <= 20'd0;
    end else if (frame_begins && !input_resumed && period_started && period_frames == 4'd15) begin
      input_period <= (period_cycles[31:20] != 12'd0) ? 20'hFFFFF : period_cycles[19:0];
    end
  end

  // sticky events
  assign overflow_new = (overflow_toggle != overflow_seen) && !flush;

  always_ff @(posedge gclk_input or negedge core_reset_n) begin
    if (!core_reset_n) begin
      overflow_seen <= 1'b0;
    end else begin
      overflow_seen <= overflow_toggle;
    end
  end

  always_ff @(posedge gclk_input) begin
    if (!core_sreset_n) begin
      event_fifo_overflow <= 1'b0;
    end else if (overflow_new) begin
      event_fifo_overflow <= !event_fifo_overflow;
    end
  end

  always_ff @(posedge gclk_input) begin
    if (!core_sreset_n) begin
      event_capture_error <= 1'b0;
    end else if (mismatch) begin
      event_capture_error <= !event_capture_error;
    end
  end

  assign input_pending = read_valid;
  assign clock_enable = read_valid || hist_push || flush || (overflow_toggle != overflow_seen) || !core_sreset_n;

endmodule
