// Configuration register file.
// The RW registers drive the configuration fields for the core, RO registers
// read the core's status directly, STICKY collects the event toggles, and the
// upper 4 KB start coefficient window accesses through a toggle handshake with
// the coefficient store. Everything the core reads resets synchronously.
module asrc_register_file
  import asrc_pkg::*;
(
  input  logic clk_cfg,
  input  logic cfg_sreset_n,
  input  logic core_sreset_n,

  // access from the slave
  input  logic access_write,
  input  logic access_read,
  input  logic [12:2] access_address,
  input  logic [31:0] access_data,
  input  logic [3:0] access_strobe,
  output logic access_done,
  output logic [31:0] read_data,

  // core domain
  output config_t config_fields,
  input  status_t status,
  input  logic [FRAME_W-1:0] wr_frame,
  input  logic [FRAME_W-1:0] complete_frame,
  input  logic [19:0] input_period,
  input  logic [EVENTS-1:0] events,

  // coefficient window
  output logic window_request,
  output logic window_write,
  output logic window_bank,
  output logic [SRAM_ADDR_W-1:0] window_address,
  output logic [SRAM_DATA_W-1:0] window_write_data,
  output logic [3:0] window_write_mask,
  input  logic window_acknowledge,
  input  logic [SRAM_DATA_W-1:0] window_read_data,
  output logic busy
);

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] STICKY = 12'h00C;
  localparam logic [11:0] FRAME_STEP = 12'h010;
  localparam logic [11:0] TARGET_DELAY = 12'h014;
  localparam logic [11:0] IDLE_FRAMES = 12'h018;
  localparam logic [11:0] LOOP_GAIN = 12'h01C;
  localparam logic [11:0] LOOP_SLEW = 12'h020;
  localparam logic [11:0] RATIO_LO = 12'h024;
  localparam logic [11:0] RATIO_HI = 12'h028;
  localparam logic [11:0] REF_PHASE = 12'h02C;
  localparam logic [11:0] PHASE_SLEW = 12'h030;
  localparam logic [11:0] NS_PER_CYCLE = 12'h034;
  localparam logic [11:0] LATENCY_NS = 12'h038;
  localparam logic [11:0] FRAME_POS = 12'h040;
  localparam logic [11:0] INCR_LO = 12'h044;
  localparam logic [11:0] INCR_HI = 12'h048;
  localparam logic [11:0] LOOP_ERROR = 12'h04C;
  localparam logic [11:0] FRAME_COUNT = 12'h050;
  localparam logic [11:0] REF_TIMECODE = 12'h054;
  localparam logic [11:0] REF_PTP_LO = 12'h058;
  localparam logic [11:0] REF_PTP_HI = 12'h05C;
  localparam logic [11:0] REF_CORE_TIME = 12'h060;
  localparam logic [11:0] INPUT_PERIOD = 12'h064;
  localparam logic [11:0] WRITE_FRAME = 12'h068;

  logic [11:0] offset;
  logic window_select;
  logic register_write;
  logic [3:0] control;
  logic [31:0] ratio_low;
  logic [10:0] ratio_high;
  logic [EVENTS-1:0] event_copy;
  logic [EVENTS-1:0] event_change;
  logic [EVENTS-1:0] event_set;
  logic [EVENTS-1:0] sticky;
  logic [EVENTS-1:0] sticky_clear;
  logic sticky_write;
  logic core_running;
  logic window_start;
  logic window_busy;
  logic window_finished;
  logic [31:0] register_data;

  assign offset = {access_address[11:2], 2'b00};
  assign window_select = access_address[12];
  assign register_write = access_write && !window_select;

  // RW registers
  asrc_config_register #(.WIDTH(4), .RESET_VALUE(4'h0)) u_ctrl (
    .clk(clk_cfg),
    .sreset_n(cfg_sreset_n),
    .write(register_write && offset == CTRL),
    .strobe(access_strobe[0]),
    .data(access_data[3:0]),
    .value(control)
  );

  asrc_config_register #(.WIDTH(32), .RESET_VALUE(32'h0029_F16B)) u_frame_step (
    .clk(clk_cfg),
    .sreset_n(cfg_sreset_n),
    .write(register_write && offset == FRAME_STEP),
    .strobe(access_strobe),
    .data(access_data),
    .value(config_fields.frame_step)
  );

  asrc_config_register #(.WIDTH(8), .RESET_VALUE(8'h60)) u_target_delay (
    .clk(clk_cfg),
    .sreset_n(cfg_sreset_n),
    .write(register_write && offset == TARGET_DELAY),
    .strobe(access_strobe[0]),
    .data(access_data[7:0]),
    .value(config_fields.target_delay)
  );

  asrc_config_register #(.WIDTH(16), .RESET_VALUE(16'h0400)) u_idle_frames (
    .clk(clk_cfg),
    .sreset_n(cfg_sreset_n),
    .write(register_write && offset == IDLE_FRAMES),
    .strobe(access_strobe[1:0]),
    .data(access_data[15:0]),
    .value(config_fields.idle_frames)
  );

  asrc_config_register #(.WIDTH(5), .RESET_VALUE(5'd6)) u_kp (
    .clk(clk_cfg),
    .sreset_n(cfg_sreset_n),
    .write(register_write && offset == LOOP_GAIN),
    .strobe(access_strobe[0]),
    .data(access_data[4:0]),
    .value(config_fields.kp)
  );

  asrc_config_register #(.WIDTH(5), .RESET_VALUE(5'd14)) u_ki (
    .clk(clk_cfg),
    .sreset_n(cfg_sreset_n),
    .write(register_write && offset == LOOP_GAIN),
    .strobe(access_strobe[1]),
    .data(access_data[12:8]),
    .value(config_fields.ki)
  );

  asrc_config_register #(.WIDTH(32), .RESET_VALUE(32'h0100_0000)) u_loop_slew (
    .clk(clk_cfg),
    .sreset_n(cfg_sreset_n),
    .write(register_write && offset == LOOP_SLEW),
    .strobe(access_strobe),
    .data(access_data),
    .value(config_fields.loop_slew)
  );

  asrc_config_register #(.WIDTH(32), .RESET_VALUE(32'h0000_0000)) u_ratio_low (
    .clk(clk_cfg),
    .sreset_n(cfg_sreset_n),
    .write(register_write && offset == RATIO_LO),
    .strobe(access_strobe),
    .data(access_data),
    .value(ratio_low)
  );

  asrc_config_register #(.WIDTH(11), .RESET_VALUE(11'h100)) u_ratio_high (
    .clk(clk_cfg),
    .sreset_n(cfg_sreset_n),
    .write(register_write && offset == RATIO_HI),
    .strobe(access_strobe[1:0]),
    .data(access_data[10:0]),
    .value(ratio_high)
  );

  asrc_config_register #(.WIDTH(32), .RESET_VALUE(32'h0000_0000)) u_ref_phase (
    .clk(clk_cfg),
    .sreset_n(cfg_sreset_n),
    .write(register_write && offset == REF_PHASE),
    .strobe(access_strobe),
    .data(access_data),
    .value(config_fields.ref_phase)
  );

  asrc_config_register #(.WIDTH(32), .RESET_VALUE(32'h0010_0000)) u_phase_slew (
    .clk(clk_cfg),
    .sreset_n(cfg_sreset_n),
    .write(register_write && offset == PHASE_SLEW),
    .strobe(access_strobe),
    .data(access_data),
    .value(config_fields.phase_slew)
  );

  asrc_config_register #(.WIDTH(32), .RESET_VALUE(32'h0D55_5555)) u_ns_per_cycle (
    .clk(clk_cfg),
    .sreset_n(cfg_sreset_n),
    .write(register_write && offset == NS_PER_CYCLE),
    .strobe(access_strobe),
    .data(access_data),
    .value(config_fields.ns_per_cycle)
  );

  asrc_config_register #(.WIDTH(32), .RESET_VALUE(32'h0000_0000)) u_latency_ns (
    .clk(clk_cfg),
    .sreset_n(cfg_sreset_n),
    .write(register_write && offset == LATENCY_NS),
    .strobe(access_strobe),
    .data(access_data),
    .value(config_fields.latency_ns)
  );

  assign config_fields.enable = control[0];
  assign config_fields.dither = control[1];
  assign config_fields.manual = control[2];
  assign config_fields.ref_align = control[3];
  assign config_fields.ratio = {ratio_high, ratio_low};

  // STICKY
  // The copies follow the toggles, also in reset. Bits are set only when the
  // core is out of reset now and was at the previous edge, because the units
  // clear their toggles at the first clk_core edge with core_sreset_n low,
  // which need not be a clk_cfg edge.
  assign event_change = events ^ event_copy;
  assign event_set = (core_running && core_sreset_n) ? event_change : '0;
  assign sticky_write = register_write && offset == STICKY && access_strobe[0];
  assign sticky_clear = sticky_write ? access_data[EVENTS-1:0] : '0;

  always_ff @(posedge clk_cfg) begin
    core_running <= core_sreset_n;
  end

  always_ff @(posedge clk_cfg) begin
    if (!cfg_sreset_n || event_change != '0) begin
      event_copy <= events;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (!cfg_sreset_n) begin
      sticky <= '0;
    end else if (sticky_write || event_set != '0) begin
      sticky <= sticky & ~sticky_clear | event_set;
    end
  end

  // coefficient window
  assign window_start = (access_write || access_read) && window_select;
  assign window_finished = window_busy && window_request == window_acknowledge;

  always_ff @(posedge clk_cfg) begin
    if (!cfg_sreset_n) begin
      window_write <= 1'b0;
      window_bank <= 1'b0;
      window_address <= '0;
      window_write_data <= '0;
      window_write_mask <= '0;
    end else if (window_start) begin
      window_write <= access_write;
      window_bank <= access_address[11];
      window_address <= access_address[10:2];
      window_write_data <= access_data;
      window_write_mask <= access_strobe;
    end
  end

  // In either reset the request follows the acknowledge, so the two agree
  // whatever the coefficient store held and no stale request is seen later.
  always_ff @(posedge clk_cfg) begin
    if (!cfg_sreset_n || !core_sreset_n) begin
      window_request <= window_acknowledge;
    end else if (window_start) begin
      window_request <= !window_request;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (!cfg_sreset_n || !core_sreset_n) begin
      window_busy <= 1'b0;
    end else if (window_start || window_finished) begin
      window_busy <= window_start;
    end
  end

  // read data
  always_comb begin
    case (offset)
      ID: register_data = ASRC_ID;
      CTRL: register_data = {28'd0, control};
      STATUS: register_data = {26'd0, status.ref_seen, status.muted, status.locked, status.state};
      STICKY: register_data = {{(32 - EVENTS){1'b0}}, sticky};
      FRAME_STEP: register_data = config_fields.frame_step;
      TARGET_DELAY: register_data = {24'd0, config_fields.target_delay};
      IDLE_FRAMES: register_data = {16'd0, config_fields.idle_frames};
      LOOP_GAIN: register_data = {19'd0, config_fields.ki, 3'd0, config_fields.kp};
      LOOP_SLEW: register_data = config_fields.loop_slew;
      RATIO_LO: register_data = ratio_low;
      RATIO_HI: register_data = {21'd0, ratio_high};
      REF_PHASE: register_data = config_fields.ref_phase;
      PHASE_SLEW: register_data = config_fields.phase_slew;
      NS_PER_CYCLE: register_data = config_fields.ns_per_cycle;
      LATENCY_NS: register_data = config_fields.latency_ns;
      FRAME_POS: register_data = status.frame_pos;
      INCR_LO: register_data = status.incr[31:0];
      INCR_HI: register_data = {21'd0, status.incr[INCR_W-1:32]};
      LOOP_ERROR: register_data = status.loop_error;
      FRAME_COUNT: register_data = status.frame_count;
      REF_TIMECODE: register_data = status.ref_timecode;
      REF_PTP_LO: register_data = status.ref_ptp[31:0];
      REF_PTP_HI: register_data = status.ref_ptp[63:32];
      REF_CORE_TIME: register_data = status.ref_core_time;
      INPUT_PERIOD: register_data = {12'd0, input_period};
      WRITE_FRAME: register_data = {complete_frame, wr_frame};
      default: register_data = '0;
    endcase
  end

  assign read_data = window_busy ? window_read_data : register_data;

  // clk_cfg activity, a new event, a window access or a reset that settles
  assign busy = event_change != '0 || window_busy || !cfg_sreset_n || !core_sreset_n || !core_running;
  assign access_done = (access_write || access_read) && !window_select || window_finished;

endmodule
