// Fulda-ASRC: 16-channel genlocked asynchronous sample-rate converter.
// Samples cross from clk_ain into the history SRAMs, the controller steers a
// 56-bit read position from the input time stamps, and the MAC array turns
// each frame's 64-tap window into 16 output samples for the output stage.
module asrc
  import asrc_pkg::*;
(
  // core clock, north
  input  logic        clk_core,
  input  logic        rst_core_n,

  // audio in, west
  input  logic        clk_ain,
  input  logic        rst_ain_n,
  input  logic        ain_valid,
  input  logic [3:0]  ain_chan,
  input  logic [23:0] ain_data,

  // reference, north
  input  logic        ref_pulse,
  input  logic [31:0] ref_timecode,
  input  logic [63:0] ref_ptp_time,

  // output frames, east
  output logic        out_valid,
  input  logic        out_ready,
  output logic [3:0]  out_chan,
  output logic [23:0] out_data,
  output logic        out_last,
  output logic [63:0] out_time,
  output logic        out_wck_strobe,

  // configuration, south
  output logic        clk_cfg_out,
  input  logic        rst_cfg_n,
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [12:0] cfg_awaddr,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  output logic [1:0]  cfg_bresp,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  input  logic [12:0] cfg_araddr,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,

  // test, south
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // clocks and resets
  logic clk_cfg;
  logic gclk_control;
  logic gclk_input;
  logic gclk_array;
  logic gclk_coef;
  logic gclk_output;
  logic gclk_reference;
  logic gclk_ain;
  logic core_reset_n;
  logic core_sreset_n;
  logic ain_reset_n;
  logic cfg_reset_n;
  logic cfg_sreset_n;
  logic enable_control;
  logic enable_input;
  logic enable_array;
  logic enable_coef;
  logic enable_output;
  logic enable_reference;
  logic enable_ain;
  logic enable_config;

  // configuration and status
  config_t config_fields;
  status_t status;
  logic [EVENTS-1:0] events;

  // input capture to history and controller
  logic input_pending;
  logic hist_push;
  logic [2:0] hist_push_sram;
  logic [SRAM_ADDR_W-1:0] hist_push_address;
  logic [SAMPLE_W-1:0] hist_push_data;
  logic hist_push_last;
  logic [FRAME_W-1:0] wr_frame;
  logic [FRAME_W-1:0] complete_frame;
  logic [FRAME_W-1:0] stamp_frame;
  logic [31:0] stamp_time;
  logic stamp_valid;
  logic [19:0] input_period;
  logic input_period_valid;
  logic queue_busy;

  // controller to MAC array and output stage
  logic [31:0] input_core_time;
  logic input_time_request;
  logic frame_start;
  logic frame_run;
  logic frame_mute;
  logic [7:0] frame_rd_ptr;
  logic [4:0] frame_phase;
  logic [FRACTION_W-1:0] frame_fraction;
  logic [63:0] frame_time;

  // MAC array, memories and output stage
  logic array_busy;
  logic coef_read;
  logic [SRAM_ADDR_W-1:0] coef_address_even;
  logic [SRAM_ADDR_W-1:0] coef_address_odd;
  logic [SRAM_DATA_W-1:0] coef_data_even;
  logic [SRAM_DATA_W-1:0] coef_data_odd;
  logic [HIST_SRAMS-1:0] hist_read;
  logic [HIST_SRAMS-1:0][SRAM_ADDR_W-1:0] hist_address;
  logic [HIST_SRAMS-1:0][SRAM_DATA_W-1:0] hist_data;
  logic [LANES-1:0][COEF_W-1:0] dither;
  logic dither_take;
  logic result_valid;
  logic [3:0] result_channel;
  logic [SAMPLE_W-1:0] result_data;

  // coefficient window
  logic window_request;
  logic window_write;
  logic window_bank;
  logic [SRAM_ADDR_W-1:0] window_address;
  logic [SRAM_DATA_W-1:0] window_write_data;
  logic [3:0] window_write_mask;
  logic window_acknowledge;
  logic [SRAM_DATA_W-1:0] window_read_data;

  // root gate enables
  logic frame_pass;
  logic window_pending;

  assign frame_pass = frame_start && frame_run;
  assign window_pending = window_request != window_acknowledge;
  assign enable_array = frame_pass || array_busy || queue_busy || hist_push;
  assign enable_coef = frame_pass || array_busy || window_pending;

  asrc_clocks u_clocks (
    .clk_core(clk_core),
    .clk_ain(clk_ain),
    .rst_core_n(rst_core_n),
    .rst_ain_n(rst_ain_n),
    .rst_cfg_n(rst_cfg_n),
    .test_mode(test_mode),
    .enable_control(enable_control),
    .enable_input(enable_input),
    .enable_array(enable_array),
    .enable_coef(enable_coef),
    .enable_output(enable_output),
    .enable_reference(enable_reference),
    .enable_ain(enable_ain),
    .enable_config(enable_config),
    .clk_cfg(clk_cfg),
    .clk_cfg_out(clk_cfg_out),
    .gclk_control(gclk_control),
    .gclk_input(gclk_input),
    .gclk_array(gclk_array),
    .gclk_coef(gclk_coef),
    .gclk_output(gclk_output),
    .gclk_reference(gclk_reference),
    .gclk_ain(gclk_ain),
    .core_reset_n(core_reset_n),
    .core_sreset_n(core_sreset_n),
    .ain_reset_n(ain_reset_n),
    .cfg_reset_n(cfg_reset_n),
    .cfg_sreset_n(cfg_sreset_n)
  );

  asrc_input_capture u_input (
    .clk_ain(clk_ain),
    .gclk_ain(gclk_ain),
    .ain_reset_n(ain_reset_n),
    .rst_ain_n(rst_ain_n),
    .clk_core(clk_core),
    .gclk_input(gclk_input),
    .core_reset_n(core_reset_n),
    .core_sreset_n(core_sreset_n),
    .rst_core_n(rst_core_n),
    .ain_valid(ain_valid),
    .ain_chan(ain_chan),
    .ain_data(ain_data),
    .core_time(input_core_time),
    .time_request(input_time_request),
    .input_pending(input_pending),
    .clock_enable(enable_input),
    .ain_clock_enable(enable_ain),
    .hist_push(hist_push),
    .hist_push_sram(hist_push_sram),
    .hist_push_address(hist_push_address),
    .hist_push_data(hist_push_data),
    .hist_push_last(hist_push_last),
    .wr_frame(wr_frame),
    .stamp_frame(stamp_frame),
    .stamp_time(stamp_time),
    .stamp_valid(stamp_valid),
    .input_period(input_period),
    .input_period_valid(input_period_valid),
    .event_fifo_overflow(events[EVENT_FIFO_OVERFLOW]),
    .event_capture_error(events[EVENT_CAPTURE_ERROR])
  );

  asrc_history_store u_history (
    .gclk_array(gclk_array),
    .gclk_input(gclk_input),
    .core_reset_n(core_reset_n),
    .core_sreset_n(core_sreset_n),
    .hist_push(hist_push),
    .hist_push_sram(hist_push_sram),
    .hist_push_address(hist_push_address),
    .hist_push_data(hist_push_data),
    .hist_push_last(hist_push_last),
    .hist_read(hist_read),
    .hist_address(hist_address),
    .hist_data(hist_data),
    .complete_frame(complete_frame),
    .queue_busy(queue_busy),
    .event_queue_overflow(events[EVENT_QUEUE_OVERFLOW])
  );

  asrc_controller u_control (
    .clk_core(clk_core),
    .gclk_control(gclk_control),
    .gclk_reference(gclk_reference),
    .gclk_input(gclk_input),
    .core_reset_n(core_reset_n),
    .core_sreset_n(core_sreset_n),
    .test_mode(test_mode),
    .config_fields(config_fields),
    .ref_pulse(ref_pulse),
    .ref_timecode(ref_timecode),
    .ref_ptp_time(ref_ptp_time),
    .input_pending(input_pending),
    .input_time_request(input_time_request),
    .wr_frame(wr_frame),
    .complete_frame(complete_frame),
    .stamp_frame(stamp_frame),
    .stamp_time(stamp_time),
    .stamp_valid(stamp_valid),
    .input_period(input_period),
    .input_period_valid(input_period_valid),
    .input_core_time(input_core_time),
    .frame_start(frame_start),
    .frame_run(frame_run),
    .frame_mute(frame_mute),
    .frame_rd_ptr(frame_rd_ptr),
    .frame_phase(frame_phase),
    .frame_fraction(frame_fraction),
    .frame_time(frame_time),
    .status(status),
    .event_window_lost(events[EVENT_WINDOW_LOST]),
    .clock_enable(enable_control),
    .reference_enable(enable_reference)
  );

  asrc_mac_array u_array (
    .gclk_array(gclk_array),
    .gclk_coef(gclk_coef),
    .core_reset_n(core_reset_n),
    .frame_start(frame_start),
    .frame_run(frame_run),
    .frame_rd_ptr(frame_rd_ptr),
    .frame_phase(frame_phase),
    .frame_fraction(frame_fraction),
    .coef_read(coef_read),
    .coef_address_even(coef_address_even),
    .coef_address_odd(coef_address_odd),
    .coef_data_even(coef_data_even),
    .coef_data_odd(coef_data_odd),
    .hist_read(hist_read),
    .hist_address(hist_address),
    .hist_data(hist_data),
    .dither(dither),
    .dither_take(dither_take),
    .result_valid(result_valid),
    .result_channel(result_channel),
    .result_data(result_data),
    .busy(array_busy)
  );

  asrc_coef_store u_coef (
    .gclk_coef(gclk_coef),
    .core_reset_n(core_reset_n),
    .core_sreset_n(core_sreset_n),
    .coef_read(coef_read),
    .coef_address_even(coef_address_even),
    .coef_address_odd(coef_address_odd),
    .coef_data_even(coef_data_even),
    .coef_data_odd(coef_data_odd),
    .window_request(window_request),
    .window_write(window_write),
    .window_bank(window_bank),
    .window_address(window_address),
    .window_write_data(window_write_data),
    .window_write_mask(window_write_mask),
    .window_acknowledge(window_acknowledge),
    .window_read_data(window_read_data)
  );

  asrc_output_stage u_output (
    .gclk_output(gclk_output),
    .test_mode(test_mode),
    .core_reset_n(core_reset_n),
    .core_sreset_n(core_sreset_n),
    .frame_start(frame_start),
    .frame_run(frame_run),
    .frame_mute(frame_mute),
    .frame_time(frame_time),
    .dither_enable(config_fields.dither),
    .result_valid(result_valid),
    .result_channel(result_channel),
    .result_data(result_data),
    .dither_take(dither_take),
    .dither(dither),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_chan(out_chan),
    .out_data(out_data),
    .out_last(out_last),
    .out_time(out_time),
    .out_wck_strobe(out_wck_strobe),
    .event_frame_dropped(events[EVENT_FRAME_DROPPED]),
    .clock_enable(enable_output)
  );

  asrc_config u_config (
    .clk_cfg(clk_cfg),
    .cfg_reset_n(cfg_reset_n),
    .cfg_sreset_n(cfg_sreset_n),
    .core_reset_n(core_reset_n),
    .core_sreset_n(core_sreset_n),
    .clock_enable(enable_config),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready),
    .cfg_awaddr(cfg_awaddr),
    .cfg_wvalid(cfg_wvalid),
    .cfg_wready(cfg_wready),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(cfg_bready),
    .cfg_bresp(cfg_bresp),
    .cfg_arvalid(cfg_arvalid),
    .cfg_arready(cfg_arready),
    .cfg_araddr(cfg_araddr),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(cfg_rready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .config_fields(config_fields),
    .status(status),
    .wr_frame(wr_frame),
    .complete_frame(complete_frame),
    .input_period(input_period),
    .events(events),
    .window_request(window_request),
    .window_write(window_write),
    .window_bank(window_bank),
    .window_address(window_address),
    .window_write_data(window_write_data),
    .window_write_mask(window_write_mask),
    .window_acknowledge(window_acknowledge),
    .window_read_data(window_read_data)
  );

  // scan chains are stitched after placement
  assign scan_out = 8'h00;

endmodule
