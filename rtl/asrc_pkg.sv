// Fulda-ASRC sizes, formats and shared types
package asrc_pkg;

  // lanes run in lockstep, 4 or 8
  localparam int LANES = 8;
  localparam int PASSES = 16 / LANES;
  localparam int TAPS = 64;

  localparam int SAMPLE_W = 24;
  localparam int COEF_W = 16;
  localparam int FRACTION_W = 12;
  localparam int ACC_W = 48;
  localparam int POS_FRAC_W = 40;
  localparam int INCR_W = 43;
  localparam int FRAME_W = 16;

  localparam int HIST_SRAMS = 8;
  localparam int SRAM_ADDR_W = 9;
  localparam int SRAM_DATA_W = 32;

  // first cycle of each pass relative to cycle 0 of the frame
  localparam int PASS_CYCLES = 64;
  localparam int RESULT_CYCLE = 70;
  localparam int FRAME_CYCLES = PASSES * PASS_CYCLES + 15;

  localparam logic [INCR_W-1:0] RATIO_MIN = 43'h03A9FBE76C9;
  localparam logic [INCR_W-1:0] RATIO_MAX = 43'h45C28F5C28F;
  localparam logic [INCR_W-1:0] RATIO_ONE = 43'h10000000000;
  localparam logic [31:0] LOCK_TOL = 32'h0010_0000;

  localparam logic [31:0] ASRC_ID = 32'h4153_5243;

  typedef enum logic [2:0] {
    STATE_STOPPED = 3'd0,
    STATE_LOCKING = 3'd1,
    STATE_FILL = 3'd2,
    STATE_PLAY = 3'd3,
    STATE_IDLE = 3'd4
  } stream_state_t;

  // register file fields, held in the clk_cfg domain
  typedef struct packed {
    logic enable;
    logic dither;
    logic manual;
    logic ref_align;
    logic [31:0] frame_step;
    logic [7:0] target_delay;
    logic [15:0] idle_frames;
    logic [4:0] kp;
    logic [4:0] ki;
    logic [31:0] loop_slew;
    logic [INCR_W-1:0] ratio;
    logic [31:0] ref_phase;
    logic [31:0] phase_slew;
    logic [31:0] ns_per_cycle;
    logic [31:0] latency_ns;
  } config_t;

  // controller state read back by the register file
  typedef struct packed {
    stream_state_t state;
    logic locked;
    logic muted;
    logic ref_seen;
    logic [31:0] frame_pos;
    logic [INCR_W-1:0] incr;
    logic [31:0] loop_error;
    logic [31:0] frame_count;
    logic [31:0] ref_timecode;
    logic [63:0] ref_ptp;
    logic [31:0] ref_core_time;
  } status_t;

  // sticky event toggles, in the order of the STICKY register bits
  localparam int EVENT_FRAME_DROPPED = 0;
  localparam int EVENT_FIFO_OVERFLOW = 1;
  localparam int EVENT_QUEUE_OVERFLOW = 2;
  localparam int EVENT_CAPTURE_ERROR = 3;
  localparam int EVENT_WINDOW_LOST = 4;
  localparam int EVENTS = 5;

endpackage
