`timescale 1ns/1ps

// Fulda-ASRC testbench for each reset alone in mid-traffic; the runs are chosen with +test=NAME
module asrc_reset_tb;

  // register map
  localparam logic [12:0] CTRL_ADDRESS = 13'h004;
  localparam logic [12:0] STATUS_ADDRESS = 13'h008;
  localparam logic [12:0] STICKY_ADDRESS = 13'h00C;
  localparam logic [12:0] FRAME_STEP_ADDRESS = 13'h010;
  localparam logic [12:0] TARGET_DELAY_ADDRESS = 13'h014;
  localparam logic [12:0] IDLE_FRAMES_ADDRESS = 13'h018;
  localparam logic [12:0] LOOP_GAIN_ADDRESS = 13'h01C;
  localparam logic [12:0] LOOP_SLEW_ADDRESS = 13'h020;
  localparam logic [12:0] REF_PHASE_ADDRESS = 13'h02C;
  localparam logic [12:0] LATENCY_NS_ADDRESS = 13'h038;
  localparam logic [12:0] FRAME_POS_ADDRESS = 13'h040;
  localparam logic [12:0] INCR_LO_ADDRESS = 13'h044;
  localparam logic [12:0] INCR_HI_ADDRESS = 13'h048;
  localparam logic [12:0] LOOP_ERROR_ADDRESS = 13'h04C;
  localparam logic [12:0] FRAME_COUNT_ADDRESS = 13'h050;
  localparam logic [12:0] REF_TIMECODE_ADDRESS = 13'h054;
  localparam logic [12:0] REF_PTP_LO_ADDRESS = 13'h058;
  localparam logic [12:0] REF_PTP_HI_ADDRESS = 13'h05C;
  localparam logic [12:0] REF_CORE_TIME_ADDRESS = 13'h060;
  localparam logic [12:0] INPUT_PERIOD_ADDRESS = 13'h064;
  localparam logic [12:0] WRITE_FRAME_ADDRESS = 13'h068;
  localparam logic [12:0] WINDOW_ADDRESS = 13'h1000;

  // RO registers of the core, with their reset values
  localparam int CORE_REGISTERS = 12;
  localparam logic [12:0] CORE_ADDRESSES [CORE_REGISTERS] = '{
    STATUS_ADDRESS, FRAME_POS_ADDRESS, INCR_LO_ADDRESS, INCR_HI_ADDRESS, LOOP_ERROR_ADDRESS, FRAME_COUNT_ADDRESS,
    REF_TIMECODE_ADDRESS, REF_PTP_LO_ADDRESS, REF_PTP_HI_ADDRESS, REF_CORE_TIME_ADDRESS, INPUT_PERIOD_ADDRESS,
    WRITE_FRAME_ADDRESS};
  localparam logic [31:0] CORE_RESET_VALUES [CORE_REGISTERS] = '{
    32'h0000_0010, 32'h0, 32'h0, 32'h0000_0100, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'hFFFF_0000};

  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_DITHER = 32'h2;
  localparam logic [31:0] RESET_STEP = 32'h0029_F16B;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [2:0] STOPPED = 3'd0;
  localparam logic [2:0] FILL = 3'd2;
  localparam logic [2:0] PLAY = 3'd3;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int CORE = 0;
  localparam int AIN = 1;
  localparam int CFG = 2;

  // input frames
  localparam int FRAME_EDGES = 128;
  localparam int HOLD_EDGES = 9;
  // The newest complete frame moves once channel 15 is in its SRAM, which
  // a pass can hold off for some 130 clk_core cycles, so WRITE_FRAME is
  // read at least this many clk_ain cycles after a channel 15.
  localparam int COMPLETE_EDGES = 66;

  real core_period = 13.333;
  real ain_period = 40.690;
  real ain_phase = 3.217;
  logic clk_core = 1'b0;
  logic clk_ain = 1'b0;
  string test_name = "core_axi";

  // ports
  logic        rst_core_n = 1'b0;
  logic        rst_ain_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        ain_valid = 1'b0;
  logic [3:0]  ain_chan = '0;
  logic [23:0] ain_data = '0;
  logic        ref_pulse = 1'b0;
  logic [31:0] ref_timecode = '0;
  logic [63:0] ref_ptp_time = '0;
  logic        out_valid;
  logic        out_ready = 1'b1;
  logic [3:0]  out_chan;
  logic [23:0] out_data;
  logic        out_last;
  logic [63:0] out_time;
  logic        out_wck_strobe;
  logic        clk_cfg_out;
  logic        cfg_awvalid = 1'b0;
  logic        cfg_awready;
  logic [12:0] cfg_awaddr = '0;
  logic        cfg_wvalid = 1'b0;
  logic        cfg_wready;
  logic [31:0] cfg_wdata = '0;
  logic [3:0]  cfg_wstrb = '0;
  logic        cfg_bvalid;
  logic        cfg_bready = 1'b1;
  logic [1:0]  cfg_bresp;
  logic        cfg_arvalid = 1'b0;
  logic        cfg_arready;
  logic [12:0] cfg_araddr = '0;
  logic        cfg_rvalid;
  logic        cfg_rready = 1'b1;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic [7:0]  scan_out;

  // clk_core from +period_ns; clk_ain asynchronous, with an odd phase
  initial begin : core_clock
    real edge_time;
    void'($value$plusargs("period_ns=%f", core_period));
    edge_time = 0.0;
    forever begin
      edge_time = edge_time + core_period / 2.0;
      #(edge_time - $realtime);
      clk_core = !clk_core;
    end
  end

  initial begin : ain_clock
    real edge_time;
    edge_time = ain_phase;
    forever begin
      #(edge_time - $realtime);
      clk_ain = !clk_ain;
      edge_time = edge_time + ain_period / 2.0;
    end
  end

  asrc dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_ain(clk_ain),
    .rst_ain_n(rst_ain_n),
    .ain_valid(ain_valid),
    .ain_chan(ain_chan),
    .ain_data(ain_data),
    .ref_pulse(ref_pulse),
    .ref_timecode(ref_timecode),
    .ref_ptp_time(ref_ptp_time),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_chan(out_chan),
    .out_data(out_data),
    .out_last(out_last),
    .out_time(out_time),
    .out_wck_strobe(out_wck_strobe),
    .clk_cfg_out(clk_cfg_out),
    .rst_cfg_n(rst_cfg_n),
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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // A write from a class method need not wake the logic behind a port, so
  // these inputs are copied at each falling edge of clk_core.
  logic ready_drive = 1'b1;
  logic pulse_drive = 1'b0;
  logic [31:0] timecode_drive = '0;
  logic [63:0] ptp_drive = '0;

  always @(negedge clk_core) begin
    out_ready <= ready_drive;
    ref_pulse <= pulse_drive;
    ref_timecode <= timecode_drive;
    ref_ptp_time <= ptp_drive;
  end

  // Reset changes are made here, for the same reason, at the time that the
  // test sets: which is 0 to 2 for one reset, 3 for all three.
  real reset_change_at = -1.0;
  int reset_change_which = 0;
  logic reset_change_level = 1'b0;

  initial begin : reset_driver
    forever begin
      @(posedge clk_core or negedge clk_core);
      if (reset_change_at >= 0.0 && reset_change_at < $realtime + core_period / 2.0 + 0.001) begin
        if (reset_change_at > $realtime) begin
          #(reset_change_at - $realtime);
        end
        if (reset_change_which == 0 || reset_change_which == 3) begin
          rst_core_n = reset_change_level;
        end
        if (reset_change_which == 1 || reset_change_which == 3) begin
          rst_ain_n = reset_change_level;
        end
        if (reset_change_which == 2 || reset_change_which == 3) begin
          rst_cfg_n = reset_change_level;
        end
        reset_change_at = -1.0;
      end
    end
  end

  // failures

  bit armed = 1'b0;
  string case_name = "power-up";
  int case_offset = -1;
  int case_count = 0;
  int failures = 0;
  int traces_left = 400;

  typedef struct packed {
    logic core_n;
    logic ain_n;
    logic cfg_n;
    logic cfg_edge;
    logic awvalid;
    logic awready;
    logic [12:0] awaddr;
    logic wvalid;
    logic wready;
    logic [31:0] wdata;
    logic bvalid;
    logic bready;
    logic [1:0] bresp;
    logic arvalid;
    logic arready;
    logic [12:0] araddr;
    logic rvalid;
    logic rready;
    logic [31:0] rdata;
    logic [1:0] rresp;
    logic out_valid;
    logic out_ready;
    logic [3:0] out_chan;
    logic [23:0] out_data;
    logic out_last;
    logic [63:0] out_time;
    logic strobe;
  } snapshot_t;

  // port values in the second half of each clk_core cycle, by cycle
  snapshot_t history [$];
  longint cycle = 0;

  function automatic void dump_trace(longint first, longint last);
    snapshot_t s;
    if (first < 1) begin
      first = 1;
    end
    if (last > longint'(history.size()) - 1) begin
      last = longint'(history.size()) - 1;
    end
    $display("  |  cycle  resets   clk_cfg | aw v r addr  w v r data     | b v r rs | ar v r addr | r v r rs data     | out v r ch last strobe");
    for (longint c = first; c <= last; c++) begin
      s = history[c];
      $display("  | %6d   c%b a%b g%b   %s    | %b %b %03h    %b %b %08h | %b %b %0d  | %b %b %03h    | %b %b %0d  %08h | %b %b %2d %b %b",
               c, s.core_n, s.ain_n, s.cfg_n, choose(s.cfg_edge, "^", " "), s.awvalid, s.awready, s.awaddr, s.wvalid,
               s.wready, s.wdata, s.bvalid, s.bready, s.bresp, s.arvalid, s.arready, s.araddr, s.rvalid, s.rready,
               s.rresp, s.rdata, s.out_valid, s.out_ready, s.out_chan, s.out_last, s.strobe);
    end
  endfunction

  string report_lines [$];
  longint report_cycles [$];

  function automatic void fail_at(longint around, string text);
    failures++;
    report_lines.push_back($sformatf("BENCH FAIL at %0.3f ns: run %s, case %s, offset %0d: %s", $realtime, test_name,
                                     case_name, case_offset, text));
    report_cycles.push_back(around);
  endfunction

  // A failure is printed once the cycles after it are in the trace.
  function automatic void print_reports(bit all);
    while (report_lines.size() > 0 && (all || report_cycles[0] + 4 < longint'(history.size()))) begin
      $display("%s", report_lines.pop_front());
      if (traces_left > 0) begin
        traces_left--;
        dump_trace(report_cycles[0] - 8, report_cycles[0] + 4);
      end
      void'(report_cycles.pop_front());
    end
  endfunction

  // A run that hangs fails here; +limit_ns moves the limit.
  initial begin : watchdog
    real limit_ns;
    limit_ns = 3.0e6;
    void'($value$plusargs("limit_ns=%f", limit_ns));
    #(limit_ns);
    print_reports(1'b1);
    $display("BENCH FAIL: watchdog after %0.0f ns in run %s, case %s", limit_ns, test_name, case_name);
    $finish;
  end

  function automatic void fail(string text);
    fail_at(cycle, text);
  endfunction

  function automatic string choose(bit condition, string when_true, string when_false);
    return condition ? when_true : when_false;
  endfunction

  function automatic void begin_case(string name, int offset);
    case_name = name;
    case_offset = offset;
    case_count++;
  endfunction

  // clock arithmetic: cycle c starts at its rising edge, clk_ain edge m is its m-th rising edge

  function automatic real negedge_time(longint c);
    return real'(c) * core_period;
  endfunction

  function automatic longint cycle_at(real t);
    return longint'($floor(t / core_period + 0.5));
  endfunction

  function automatic real ain_time(longint m);
    return ain_phase + real'(m - 1) * ain_period;
  endfunction

  function automatic longint ain_edges_by(real t);
    return longint'($floor((t - ain_phase) / ain_period)) + 1;
  endfunction

  // clear of every rising edge of both clocks by 2 ns
  function automatic bit clean_time(real t);
    real core_offset;
    real ain_offset;
    core_offset = t - (real'(cycle_at(t)) - 0.5) * core_period;
    ain_offset = t - ain_time(ain_edges_by(t));
    return core_offset > 2.0 && core_offset < core_period - 2.0 && ain_offset > 2.0 && ain_offset < ain_period - 2.0;
  endfunction

  int cfg_parity = 0;

  function automatic longint next_cfg_cycle(longint from);
    return (from % 2 == longint'(cfg_parity)) ? from : from + 1;
  endfunction

  // AXI master: one write and one read, each offered from the falling edge of a chosen cycle

  bit write_busy = 1'b0;
  bit write_taken = 1'b0;
  logic [12:0] write_address = '0;
  logic [31:0] write_data = '0;
  longint write_offer = 0;
  longint write_handshake = -1;
  longint write_first = -1;
  longint write_accept = -1;
  logic [1:0] write_response = 2'b11;
  bit read_busy = 1'b0;
  bit read_taken = 1'b0;
  logic [12:0] read_address = '0;
  longint read_offer = 0;
  longint read_handshake = -1;
  longint read_first = -1;
  longint read_accept = -1;
  logic [1:0] read_response = 2'b11;
  logic [31:0] read_data = '0;
  logic bready_level = 1'b1;
  logic rready_level = 1'b1;

  function automatic void drive_master(longint c);
    bit write_offered;
    bit read_offered;
    write_offered = write_busy && !write_taken && c >= write_offer;
    read_offered = read_busy && !read_taken && c >= read_offer;
    cfg_awvalid = write_offered;
    cfg_wvalid = write_offered;
    cfg_awaddr = write_address;
    cfg_wdata = write_data;
    cfg_wstrb = 4'hF;
    cfg_arvalid = read_offered;
    cfg_araddr = read_address;
    cfg_bready = bready_level;
    cfg_rready = rready_level;
  endfunction

  // handshakes and accepted responses at the clk_cfg edge that starts cycle c
  function automatic void note_cfg_edge(longint c);
    snapshot_t p;
    p = history[c - 1];
    if (p.awvalid && p.awready && p.wvalid && p.wready && write_busy && !write_taken) begin
      write_taken = 1'b1;
      write_handshake = c;
    end
    if (p.arvalid && p.arready && read_busy && !read_taken) begin
      read_taken = 1'b1;
      read_handshake = c;
    end
    if (p.bvalid && p.bready) begin
      if (write_busy && write_taken && write_accept < 0) begin
        write_accept = c;
        write_response = p.bresp;
        write_busy = 1'b0;
      end else if (armed) begin
        fail_at(c, "write response accepted with no write outstanding");
      end
    end
    if (p.rvalid && p.rready) begin
      if (read_busy && read_taken && read_accept < 0) begin
        read_accept = c;
        read_response = p.rresp;
        read_data = p.rdata;
        read_busy = 1'b0;
      end else if (armed) begin
        fail_at(c, "read response accepted with no read outstanding");
      end
    end
  endfunction

  function automatic void cancel_write();
    write_busy = 1'b0;
  endfunction

  function automatic void cancel_read();
    read_busy = 1'b0;
  endfunction

  // monitor

  longint core_fall = NEVER;
  longint core_release = NEVER;
  longint core_ready = NEVER;
  longint cfg_fall = NEVER;
  longint cfg_release = NEVER;
  longint cfg_ready = NEVER;
  longint allowed_b_rise = -1;
  longint allowed_r_rise = -1;

  // output frames as a receiver sees them
  logic [31:0] frame_step_now = RESET_STEP;
  longint step_changed = 0;
  bit awaiting_strobe = 1'b0;
  bit strobe_known = 1'b0;
  longint last_strobe = -1;
  longint expect_first_beat = -1;
  bit rx_open = 1'b0;
  int rx_count = 0;
  logic [63:0] rx_time = '0;
  longint rx_strobe = -1;
  longint rx_first_cycle = -1;
  bit rx_stalled = 1'b0;
  logic [15:0][23:0] rx_data = '0;
  int cut_frames = 0;
  int cut_beats = 0;
  int whole_frames = 0;
  int beats_at_fall = 0;
  longint frame_strobes [$];
  bit frame_audio [$];

  function automatic real frame_period();
    return 4294967296.0 / real'(frame_step_now);
  endfunction

  function automatic int beat_cycle(int channel);
    return channel < 8 ? 71 + channel : 127 + channel;
  endfunction

  function automatic bit core_quiet(longint c);
    return c >= core_fall && c < core_release;
  endfunction

  function automatic void note_strobe(longint c);
    real period;
    longint interval;
    period = frame_period();
    if (awaiting_strobe) begin
      awaiting_strobe = 1'b0;
      if (step_changed <= core_release
          && (real'(c - core_release) < period - 8.0 || real'(c - core_release) > period + 8.0)) begin
        fail_at(c, $sformatf("first out_wck_strobe %0d cycles after the core left reset in cycle %0d, a frame is %0.1f",
                             c - core_release, core_release, period));
      end
    end else if (strobe_known && step_changed <= last_strobe) begin
      interval = c - last_strobe;
      if (real'(interval) < $floor(period) || real'(interval) > $ceil(period)) begin
        fail_at(c, $sformatf("out_wck_strobe %0d cycles after the one before, a frame is %0.3f", interval, period));
      end
    end
    if (!rx_open && !history[c].out_valid) begin
      expect_first_beat = c + 71;
    end else begin
      expect_first_beat = -1;
    end
    last_strobe = c;
    strobe_known = 1'b1;
  endfunction

  function automatic void receive_beat(longint c, snapshot_t s);
    if (s.out_chan == 4'd0) begin
      if (rx_open) begin
        cut_frames++;
        cut_beats = rx_count;
        if (!(core_fall != NEVER && core_fall > rx_first_cycle)) begin
          fail_at(c, $sformatf("frame of %0d beats ended by a channel 0 with no core reset since its first beat",
                               rx_count));
        end
      end
      rx_open = 1'b1;
      rx_count = 0;
      rx_time = s.out_time;
      rx_first_cycle = c;
      rx_strobe = last_strobe;
      rx_data = '0;
    end else if (!rx_open) begin
      fail_at(c, $sformatf("beat of channel %0d with no frame in progress", s.out_chan));
      return;
    end
    if (int'(s.out_chan) != rx_count) begin
      fail_at(c, $sformatf("beat of channel %0d where channel %0d was due", s.out_chan, rx_count));
    end
    if (s.out_last != (s.out_chan == 4'd15)) begin
      fail_at(c, $sformatf("out_last %b on channel %0d", s.out_last, s.out_chan));
    end
    if (s.out_time !== rx_time) begin
      fail_at(c, "out_time changed within a frame");
    end
    rx_data[s.out_chan] = s.out_data;
    rx_count++;
    if (s.out_last) begin
      rx_open = 1'b0;
      whole_frames++;
      frame_strobes.push_back(rx_strobe);
      frame_audio.push_back(rx_data !== '0);
    end
  endfunction

  function automatic void check_east(longint c);
    snapshot_t s;
    snapshot_t p;
    bit appear;
    s = history[c];
    p = history[c - 1];
    if (s.strobe) begin
      if (p.strobe) begin
        fail_at(c, "out_wck_strobe high for more than one cycle");
      end
      if (!core_quiet(c)) begin
        note_strobe(c);
      end
    end
    if (core_quiet(c) && (s.out_valid || s.strobe)) begin
      fail_at(c, "out_valid or out_wck_strobe high while the core is in reset");
      return;
    end
    if (p.out_valid && !p.out_ready && s.core_n && p.core_n) begin
      if (!s.out_valid || {s.out_chan, s.out_data, s.out_last, s.out_time} !== {p.out_chan, p.out_data, p.out_last, p.out_time}) begin
        fail_at(c, "output beat changed or withdrawn while out_ready was low");
      end
    end
    appear = s.out_valid && !(p.out_valid && !p.out_ready);
    if (s.out_valid && awaiting_strobe) begin
      fail_at(c, "beat on the east port before the first out_wck_strobe after the core reset");
    end
    if (c == expect_first_beat) begin
      if (!(core_fall != NEVER && core_fall > last_strobe) && !(s.out_valid && appear && s.out_chan == 4'd0)) begin
        fail_at(c, $sformatf("no channel 0 on the port in cycle 71 of the frame of the strobe in cycle %0d", last_strobe));
      end
      expect_first_beat = -1;
    end
    if (appear && rx_open && !rx_stalled && s.out_chan != 4'd0 && c - rx_strobe != longint'(beat_cycle(int'(s.out_chan)))) begin
      fail_at(c, $sformatf("channel %0d on the port in cycle %0d of its frame, expected %0d", s.out_chan,
                           c - rx_strobe, beat_cycle(int'(s.out_chan))));
    end
    if (s.out_valid && s.out_chan == 4'd0 && appear) begin
      rx_stalled = 1'b0;
    end
    if (s.out_valid && s.out_ready) begin
      receive_beat(c, s);
    end else if (s.out_valid) begin
      rx_stalled = 1'b1;
    end
  endfunction

  // response fields count only while their valid is high
  function automatic bit axi_outputs_differ(snapshot_t a, snapshot_t b);
    return {a.awready, a.wready, a.bvalid, a.arready, a.rvalid} !== {b.awready, b.wready, b.bvalid, b.arready, b.rvalid}
        || (a.bvalid && a.bresp !== b.bresp) || (a.rvalid && {a.rresp, a.rdata} !== {b.rresp, b.rdata});
  endfunction

  function automatic void check_south(longint c);
    snapshot_t s;
    snapshot_t p;
    bit fell;
    s = history[c];
    p = history[c - 1];
    if (c >= core_fall && c < core_ready && (s.awready || s.wready || s.arready)) begin
      fail_at(c, $sformatf("AXI ready high while the core is in reset (aw %b w %b ar %b)", s.awready, s.wready,
                           s.arready));
    end
    if (c > core_fall && c < core_ready) begin
      if (s.bvalid && !p.bvalid && c != allowed_b_rise) begin
        fail_at(c, "cfg_bvalid rose while the core is in reset");
      end
      if (s.rvalid && !p.rvalid && c != allowed_r_rise) begin
        fail_at(c, "cfg_rvalid rose while the core is in reset");
      end
    end
    if (c >= cfg_fall && c < cfg_ready && (s.awready || s.wready || s.arready || s.bvalid || s.rvalid)) begin
      fail_at(c, $sformatf("AXI ready or valid high while the configuration domain is in reset (aw %b w %b b %b ar %b r %b)",
                           s.awready, s.wready, s.bvalid, s.arready, s.rvalid));
    end
    if ((s.awvalid || s.wvalid) && s.awready !== s.wready) begin
      fail_at(c, "cfg_awready and cfg_wready differ");
    end
    fell = (!s.core_n && p.core_n) || (!s.cfg_n && p.cfg_n);
    if (!s.cfg_edge && !fell && axi_outputs_differ(s, p)) begin
      fail_at(c, "AXI outputs changed between clk_cfg_out edges");
    end
    if (s.cfg_edge && s.cfg_n) begin
      if (p.bvalid && !p.bready && !(s.bvalid && s.bresp === p.bresp)) begin
        fail_at(c, "write response withdrawn or changed while cfg_bready was low");
      end
      if (p.rvalid && !p.rready && !(s.rvalid && {s.rresp, s.rdata} === {p.rresp, p.rdata})) begin
        fail_at(c, "read response withdrawn or changed while cfg_rready was low");
      end
    end
    if (s.cfg_edge == p.cfg_edge) begin
      fail_at(c, "clk_cfg_out left its period of two clk_core cycles");
    end
  endfunction

  function automatic void take_snapshot(longint c, bit cfg_edge);
    snapshot_t s;
    s.core_n = rst_core_n;
    s.ain_n = rst_ain_n;
    s.cfg_n = rst_cfg_n;
    s.cfg_edge = cfg_edge;
    s.awvalid = cfg_awvalid;
    s.awready = cfg_awready;
    s.awaddr = cfg_awaddr;
    s.wvalid = cfg_wvalid;
    s.wready = cfg_wready;
    s.wdata = cfg_wdata;
    s.bvalid = cfg_bvalid;
    s.bready = cfg_bready;
    s.bresp = cfg_bresp;
    s.arvalid = cfg_arvalid;
    s.arready = cfg_arready;
    s.araddr = cfg_araddr;
    s.rvalid = cfg_rvalid;
    s.rready = cfg_rready;
    s.rdata = cfg_rdata;
    s.rresp = cfg_rresp;
    s.out_valid = out_valid;
    s.out_ready = out_ready;
    s.out_chan = out_chan;
    s.out_data = out_data;
    s.out_last = out_last;
    s.out_time = out_time;
    s.strobe = out_wck_strobe;
    history.push_back(s);
    if (write_busy && write_taken && write_first < 0 && s.bvalid) begin
      write_first = cfg_edge ? c : c - 1;
    end
    if (read_busy && read_taken && read_first < 0 && s.rvalid) begin
      read_first = cfg_edge ? c : c - 1;
    end
  endfunction

  // Outputs are sampled 0.1 ns after each falling edge of clk_core, where
  // inputs and resets change, so a sample shows what the next rising edge
  // takes. clk_cfg_out is read just after each rising edge.
  initial begin : monitor
    bit cfg_edge;
    history.push_back('0);
    forever begin
      @(posedge clk_core);
      #0.05;
      cycle++;
      cfg_edge = clk_cfg_out;
      if (cfg_edge) begin
        note_cfg_edge(cycle);
      end
      @(negedge clk_core);
      drive_master(cycle);
      #0.1;
      take_snapshot(cycle, cfg_edge);
      if (armed) begin
        check_east(cycle);
        check_south(cycle);
      end
      print_reports(1'b0);
    end
  end

  // audio source: a frame every 128 clk_ain cycles, channel c at edge start + 2c

  longint ain_edge = 0;
  bit stream_on = 1'b0;
  longint stream_origin = 0;
  longint frames_planned = 0;
  logic [27:0] sample_plan [longint];

  function automatic longint frame_start(longint index);
    return stream_origin + index * FRAME_EDGES;
  endfunction

  function automatic longint frame_at_or_after(longint from_edge);
    longint index;
    index = (from_edge - stream_origin + FRAME_EDGES - 1) / FRAME_EDGES;
    if (from_edge <= stream_origin) begin
      index = 0;
    end
    return frame_start(index);
  endfunction

  // stream frames from one starting at or after from_start whose channel 15
  // had COMPLETE_EDGES clk_ain cycles before edge by_edge
  function automatic int frames_done(longint from_start, longint by_edge);
    longint first;
    longint last;
    first = (frame_at_or_after(from_start) - stream_origin) / FRAME_EDGES;
    last = by_edge - COMPLETE_EDGES - 30 - stream_origin;
    if (last < 0) begin
      return 0;
    end
    last = last / FRAME_EDGES;
    return last >= first ? int'(last - first + 1) : 0;
  endfunction

  function automatic logic [27:0] sample_word(longint index, int channel);
    return {4'(channel), 24'(32'h10_0000 + index * 4099 + channel * 257 + 1)};
  endfunction

  initial begin : source
    forever begin
      @(posedge clk_ain);
      ain_edge++;
      while (stream_on && frame_start(frames_planned) <= ain_edge + 48) begin
        for (int channel = 0; channel < 16; channel++) begin
          sample_plan[frame_start(frames_planned) + 2 * channel] = sample_word(frames_planned, channel);
        end
        frames_planned++;
      end
      @(negedge clk_ain);
      if (sample_plan.exists(ain_edge + 1)) begin
        ain_valid = 1'b1;
        {ain_chan, ain_data} = sample_plan[ain_edge + 1];
        sample_plan.delete(ain_edge + 1);
      end else begin
        ain_valid = 1'b0;
      end
    end
  end

  // resets

  real fall_time = 0.0;
  longint fall_edge = 0;
  real rise_time = 0.0;
  longint rise_first_edge = 0;
  longint entry_start = 0;
  longint ain_release_edge = 0;

  // a cycle within a pass of the frame of a strobe seen
  function automatic bit near_pass(longint c);
    foreach (frame_strobes[index]) begin
      if (c >= frame_strobes[index] - 6 && c <= frame_strobes[index] + 136) begin
        return 1'b1;
      end
    end
    return strobe_known && c >= last_strobe - 6 && c <= last_strobe + 136;
  endfunction

  // test sequences
  class reset_bench;

    // clock waits

    task automatic wait_negedge(longint target);
      if (cycle == target && $realtime >= negedge_time(target) - 0.01 && $realtime < negedge_time(target) + 0.05) begin
        return;
      end
      if (cycle > target || (cycle == target && $realtime > negedge_time(target))) begin
        fail($sformatf("bench reached the falling edge of cycle %0d late, in cycle %0d", target, cycle));
        return;
      end
      do begin
        @(negedge clk_core);
      end while (cycle < target);
    endtask

    task automatic wait_cycles(int count);
      repeat (count) @(negedge clk_core);
    endtask

    // AXI master

    task automatic start_write(logic [12:0] address, logic [31:0] data, longint at);
      if (write_busy) begin
        fail("bench: write started while another is outstanding");
      end
      write_address = address;
      write_data = data;
      write_offer = at;
      write_taken = 1'b0;
      write_handshake = -1;
      write_first = -1;
      write_accept = -1;
      write_response = 2'b11;
      write_busy = 1'b1;
    endtask

    task automatic start_read(logic [12:0] address, longint at);
      if (read_busy) begin
        fail("bench: read started while another is outstanding");
      end
      read_address = address;
      read_offer = at;
      read_taken = 1'b0;
      read_handshake = -1;
      read_first = -1;
      read_accept = -1;
      read_response = 2'b11;
      read_data = '0;
      read_busy = 1'b1;
    endtask

    task automatic wait_slot(bit write, int limit);
      longint deadline;
      deadline = cycle + longint'(limit);
      while ((write ? write_busy : read_busy) && cycle < deadline) begin
        @(negedge clk_core);
      end
      if (write ? write_busy : read_busy) begin
        fail($sformatf("%s of 0x%04h offered in cycle %0d not answered within %0d cycles", choose(write, "write", "read"),
                       write ? write_address : read_address, write ? write_offer : read_offer, limit));
        if (write) begin
          cancel_write();
        end else begin
          cancel_read();
        end
      end
    endtask

    task automatic release_ready_at(bit write, longint at);
      fork
        begin
          wait_negedge(at);
          if (write) begin
            bready_level = 1'b1;
          end else begin
            rready_level = 1'b1;
          end
        end
      join_none
    endtask

    // audio source

    task automatic start_stream();
      stream_origin = ain_edge + 8;
      frames_planned = 0;
      stream_on = 1'b1;
    endtask

    task automatic wait_ain_edge(longint target);
      while (ain_edge < target) begin
        @(posedge clk_ain);
        #0.01;
      end
    endtask

    // late enough after one frame for WRITE_FRAME to show it, and at least
    // 12 clk_ain cycles before the next frame starts
    task automatic wait_before_frame();
      longint phase;
      forever begin
        phase = (ain_edge - stream_origin - 30) % FRAME_EDGES;
        if (ain_edge - stream_origin >= 30 + COMPLETE_EDGES && phase >= COMPLETE_EDGES && phase <= 84) begin
          break;
        end
        @(posedge clk_ain);
        #0.01;
      end
    endtask

    // between the completion of one frame and channel 15 of the next
    task automatic wait_quiet_input();
      longint phase;
      forever begin
        phase = (ain_edge - stream_origin - 30) % FRAME_EDGES;
        if (ain_edge - stream_origin >= 30 + COMPLETE_EDGES && phase >= COMPLETE_EDGES && phase <= FRAME_EDGES - 8) begin
          break;
        end
        @(posedge clk_ain);
        #0.01;
      end
    endtask

    // resets

    task automatic change_reset(int which, real at, logic level);
      reset_change_which = which;
      reset_change_level = level;
      reset_change_at = at;
    endtask

    task automatic fall_at(int which, longint c);
      change_reset(which, negedge_time(c), 1'b0);
      wait_negedge(c);
      #0.02;
      case (which)
        CORE: begin
          core_fall = c;
          core_release = NEVER;
          core_ready = NEVER;
          awaiting_strobe = 1'b1;
          expect_first_beat = -1;
          beats_at_fall = rx_open ? rx_count : 0;
        end
        AIN: ;
        default: begin
          cfg_fall = c;
          cfg_release = NEVER;
          cfg_ready = NEVER;
        end
      endcase
      fall_time = $realtime;
      fall_edge = ain_edges_by(fall_time) + 1;
    endtask

    // The rise comes between clk_ain edges first_edge - 1 and first_edge, clear
    // of every clock edge, so each domain's release edge is known.
    task automatic plan_rise(int which, longint first_edge);
      real low;
      real high;
      real t;
      longint rise_cycle;
      longint first_cfg;
      low = ain_time(first_edge - 1) + 3.0;
      high = ain_time(first_edge) - 3.0;
      t = low;
      while (!clean_time(t) && t < high) begin
        t = t + 0.1;
      end
      if (!clean_time(t)) begin
        fail($sformatf("bench: no clean time for the rise before clk_ain edge %0d", first_edge));
      end
      if (t - fall_time < 8.2 * ain_period) begin
        fail($sformatf("bench: reset held for only %0.1f ns", t - fall_time));
      end
      rise_time = t;
      rise_first_edge = first_edge;
      rise_cycle = cycle_at(t);
      case (which)
        CORE: begin
          core_release = rise_cycle + 2;
          core_ready = next_cfg_cycle(core_release + 1);
          entry_start = frame_at_or_after(first_edge + 1);
        end
        AIN: begin
          ain_release_edge = first_edge + 1;
          entry_start = frame_at_or_after(first_edge + 2);
        end
        default: begin
          first_cfg = next_cfg_cycle(rise_cycle + 1);
          cfg_release = first_cfg + 2;
          cfg_ready = first_cfg + 4;
        end
      endcase
    endtask

    task automatic rise_now(int which);
      change_reset(which, rise_time, 1'b1);
      #(rise_time - $realtime + 0.02);
    endtask

    task automatic power_up();
      real t;
      longint first_cfg;
      repeat (10) @(posedge clk_ain);
      t = $realtime + 5.0;
      while (!clean_time(t)) begin
        t = t + 0.1;
      end
      change_reset(3, t, 1'b1);
      #(t - $realtime + 0.02);
      core_fall = 0;
      core_release = cycle_at(t) + 2;
      core_ready = core_release + 2;
      awaiting_strobe = 1'b1;
      step_changed = 0;
      first_cfg = -1;
      repeat (12) @(negedge clk_core);
      for (longint c = cycle - 4; c < cycle; c++) begin
        if (history[c].cfg_edge) begin
          first_cfg = c;
        end
      end
      cfg_parity = int'(first_cfg % 2);
      @(negedge clk_core);
      #0.2;
      armed = 1'b1;
    endtask

    // register access

    // Offers at the latency of a free slave: ready in the cycle after the
    // offer, the response from the handshake edge, two clk_cfg cycles later
    // for a window word, or three where a pass holds the bank.
    function automatic void check_latency(bit write, logic [12:0] address, longint offer, longint handshake,
                                          longint first, longint accept, string what);
      longint due;
      due = address >= WINDOW_ADDRESS ? 4 : 0;
      if (handshake != offer + 4) begin
        fail_at(handshake, $sformatf("%s: %s of 0x%04h offered in cycle %0d taken at cycle %0d, expected %0d", what,
                                     choose(write, "write", "read"), address, offer, handshake, offer + 4));
      end else if (!(first == handshake + due || (due == 4 && first == handshake + 6 && near_pass(handshake)))) begin
        fail_at(first, $sformatf("%s: response to the %s of 0x%04h handshaken in cycle %0d valid from cycle %0d, expected %0d",
                                 what, choose(write, "write", "read"), address, handshake, first, handshake + due));
      end else if (accept != first + 2) begin
        fail_at(accept, $sformatf("%s: response to 0x%04h accepted in cycle %0d, expected %0d", what, address, accept,
                                  first + 2));
      end
    endfunction

    task automatic access(bit write, logic [12:0] address, logic [31:0] value, output logic [31:0] data,
                          output logic [1:0] response, input string what);
      longint offer;
      offer = next_cfg_cycle(cycle + 1);
      if (write) begin
        start_write(address, value, offer);
      end else begin
        start_read(address, offer);
      end
      wait_slot(write, 600);
      data = read_data;
      response = write ? write_response : read_response;
      if (write ? write_accept < 0 : read_accept < 0) begin
        return;
      end
      if (write) begin
        check_latency(1'b1, address, offer, write_handshake, write_first, write_accept, what);
      end else begin
        check_latency(1'b0, address, offer, read_handshake, read_first, read_accept, what);
      end
      if (response != OKAY) begin
        fail($sformatf("%s: %s of 0x%04h answered %0d", what, choose(write, "write", "read"), address, response));
      end
    endtask

    task automatic reg_write(logic [12:0] address, logic [31:0] value);
      logic [31:0] data;
      logic [1:0] response;
      access(1'b1, address, value, data, response, "write");
    endtask

    task automatic reg_read(logic [12:0] address, output logic [31:0] data);
      logic [1:0] response;
      access(1'b0, address, '0, data, response, "read");
    endtask

    task automatic expect_register(logic [12:0] address, logic [31:0] expected, string what);
      logic [31:0] data;
      reg_read(address, data);
      if (data !== expected) begin
        fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, address, data, expected));
      end
    endtask

    task automatic set_frame_step(logic [31:0] step);
      reg_write(FRAME_STEP_ADDRESS, step);
      frame_step_now = step;
      step_changed = cycle;
    endtask

    task automatic send_pulse(logic [31:0] timecode, logic [63:0] ptp);
      timecode_drive = timecode;
      ptp_drive = ptp;
      pulse_drive = 1'b1;
      repeat (3) @(negedge clk_core);
      pulse_drive = 1'b0;
      repeat (4) @(negedge clk_core);
    endtask

    // the cycle from which an access of span cycles at offer stays clear of passes
    function automatic longint clear_of_passes(longint from, int span);
      longint strobe;
      longint start;
      real period;
      period = frame_period();
      start = next_cfg_cycle(from);
      if (awaiting_strobe) begin
        strobe = core_release + longint'($floor(period));
      end else if (strobe_known) begin
        strobe = last_strobe + longint'($floor(period));
      end else begin
        return start;
      end
      for (int frame = 0; frame < 3; frame++) begin
        if (start + span >= strobe - 16 && start <= strobe + 146) begin
          start = next_cfg_cycle(strobe + 147);
        end
        strobe = strobe + longint'($floor(period));
      end
      return start;
    endfunction

    // stream set-up

    task automatic configure_stream(real output_rate);
      set_frame_step(32'($rtoi(4294967296.0 * output_rate / 75.0e6 + 0.5)));
      reg_write(TARGET_DELAY_ADDRESS, 32'd8);
      reg_write(IDLE_FRAMES_ADDRESS, 32'h0000_FFFF);
      reg_write(LOOP_GAIN_ADDRESS, 32'h0000_0A04);
      reg_write(LOOP_SLEW_ADDRESS, 32'h1000_0000);
      reg_write(CTRL_ADDRESS, CTRL_ENABLE | CTRL_DITHER);
    endtask

    task automatic wait_for_play(int limit_cycles);
      logic [31:0] data;
      longint deadline;
      deadline = cycle + longint'(limit_cycles);
      data = '0;
      while (cycle < deadline) begin
        reg_read(STATUS_ADDRESS, data);
        if (data[2:0] == PLAY && data[3] && !data[4]) begin
          wait_strobes(2, 4000);
          $display("stream playing and locked at %0.1f us (STATUS 0x%08h)", $realtime / 1000.0, data);
          return;
        end
        wait_cycles(400);
      end
      fail($sformatf("the stream did not play within %0d cycles (STATUS 0x%08h)", limit_cycles, data));
    endtask

    task automatic wait_strobes(int count, int limit);
      longint deadline;
      longint seen;
      deadline = cycle + longint'(limit);
      seen = last_strobe;
      while (count > 0 && cycle < deadline) begin
        @(negedge clk_core);
        #0.2;
        if (last_strobe != seen) begin
          seen = last_strobe;
          count--;
        end
      end
      if (count > 0) begin
        fail("out_wck_strobe missing");
      end
    endtask

    // the next whole frame on the east port
    task automatic wait_whole_frame(int limit);
      int earlier;
      longint deadline;
      earlier = whole_frames;
      deadline = cycle + longint'(limit);
      while (whole_frames == earlier && cycle < deadline) begin
        @(negedge clk_core);
      end
      if (whole_frames == earlier) begin
        fail($sformatf("no whole frame on the east port within %0d cycles", limit));
      end
    endtask

    // input port after a reset of the core or the input

    task automatic read_write_frame(output logic [31:0] data, output longint read_edge);
      reg_read(WRITE_FRAME_ADDRESS, data);
      read_edge = ain_edge;
    endtask

    task automatic check_sticky(string what);
      logic [31:0] data;
      reg_read(STICKY_ADDRESS, data);
      if (data[3] || data[1]) begin
        fail($sformatf("%s: STICKY 0x%08h, capture_error or fifo_overflow set", what, data));
        reg_write(STICKY_ADDRESS, 32'h0000_000A);
      end
    endtask

    // frames entered since the core reset: those from entry_start
    task automatic west_after_core_reset();
      logic [31:0] data;
      logic [31:0] expected;
      longint read_edge;
      int entered;
      wait_ain_edge(entry_start + 30 + COMPLETE_EDGES);
      wait_quiet_input();
      read_write_frame(data, read_edge);
      entered = frames_done(entry_start, read_edge);
      expected = entered == 0 ? 32'hFFFF_0000 : {16'(entered - 1), 16'(entered)};
      if (data !== expected) begin
        fail($sformatf("WRITE_FRAME 0x%08h after the core reset, expected 0x%08h: %0d frames from the one with channel 0 at clk_ain edge %0d after the rise",
                       data, expected, entered, entry_start - rise_first_edge + 1));
      end
      check_sticky("after the core reset");
    endtask

    // AXI accesses cut by the core reset

    function automatic string kind_name(int kind);
      case (kind)
        0: return "register_write";
        1: return "register_read";
        2: return "window_write";
        default: return "window_read";
      endcase
    endfunction

    function automatic string step_name(int step);
      case (step)
        0: return "offered";
        1: return "ready";
        2: return "waiting";
        default: return "response";
      endcase
    endfunction

    function automatic string from_ready(longint c, longint ready);
      if (c < 0) begin
        return "none";
      end
      return c >= ready ? $sformatf("R+%0d", c - ready) : $sformatf("R-%0d", ready - c);
    endfunction

    task automatic expect_cycle(longint got, longint expected, string what, longint ready);
      if (got != expected) begin
        fail_at(expected, $sformatf("%s in cycle %0d (%s), expected cycle %0d (%s), R = %0d", what, got,
                                    from_ready(got, ready), expected, from_ready(expected, ready), ready));
      end
    endtask

    task automatic check_word(int word, logic [31:0] old_value, logic [31:0] new_value, bit want_new, string what);
      logic [31:0] data;
      reg_read(13'(WINDOW_ADDRESS + 4 * word), data);
      if (data !== (want_new ? new_value : old_value)) begin
        fail($sformatf("%s: window word %0d reads 0x%08h, expected the %s word 0x%08h (old 0x%08h, new 0x%08h)%s", what,
                       word, data, choose(want_new, "new", "old"), want_new ? new_value : old_value, old_value, new_value,
                       choose(data !== old_value && data !== new_value, ", a mix of the two", "")));
      end
    endtask

    // The access is offered in cycle o (a clk_cfg edge). A free slave raises
    // ready at o + 2 and takes it at o + 4, where a register answers; a
    // window word answers at o + 8. The core reset falls offset clk_core
    // cycles after the start of the step, at a falling edge.
    task automatic core_access_case(int kind, int step, int offset, int index);
      bit write;
      bit window;
      bit ready_low;
      bit held;
      bit acked;
      bit refused;
      bit pending;
      int word;
      logic [12:0] address;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] before_value;
      logic [31:0] phase_value;
      longint offer;
      longint handshake;
      longint answer;
      longint step_start;
      longint fall;
      longint ready;
      longint got_handshake;
      longint got_first;
      longint got_accept;
      longint following;
      logic [1:0] got_response;
      logic [31:0] got_data;
      string outcome;
      write = kind == 0 || kind == 2;
      window = kind >= 2;
      ready_low = step == 3;
      following = -1;
      word = 96 + index;
      begin_case($sformatf("%s.%s", kind_name(kind), step_name(step)), offset);
      old_value = 32'hA5C3_0000 | 32'(index);
      new_value = 32'h5A3C_F000 ^ 32'(index * 17);
      phase_value = 32'h2468_0000 | 32'(index);
      address = window ? 13'(WINDOW_ADDRESS + 4 * word) : (write ? LATENCY_NS_ADDRESS : REF_TIMECODE_ADDRESS);

      // old value
      before_value = old_value;
      if (kind != 1) begin
        reg_write(address, old_value);
      end else begin
        before_value = 32'hC0DE_0000 | 32'(index);
        send_pulse(before_value, 64'h1797_F5F2_0000_0000 | 64'(index));
        expect_register(REF_TIMECODE_ADDRESS, before_value, "REF_TIMECODE after a reference pulse");
      end

      // the access and the fall
      offer = clear_of_passes(cycle + 16, 24);
      handshake = offer + 4;
      answer = window ? handshake + 4 : handshake;
      case (step)
        0: step_start = offer;
        1: step_start = offer + 2;
        2: step_start = handshake;
        default: step_start = answer;
      endcase
      fall = step_start + offset;
      held = fall < handshake;
      acked = window && !held && fall == answer - 1;
      refused = window && !held && fall < answer - 1;
      pending = refused || ready_low;
      bready_level = !(write && ready_low);
      rready_level = !(!write && ready_low);
      allowed_b_rise = (write && acked) ? answer : -1;
      allowed_r_rise = (!write && acked) ? answer : -1;
      if (write) begin
        start_write(address, new_value, offer);
      end else begin
        start_read(address, offer);
      end
      fall_at(CORE, fall);
      plan_rise(CORE, frame_at_or_after(fall_edge + HOLD_EDGES + 2) - 1);
      ready = core_ready;

      // the first access after the reset
      if (ready_low) begin
        release_ready_at(write, ready);
      end
      if (!held) begin
        if (write) begin
          start_read(REF_TIMECODE_ADDRESS, ready - 2);
        end else begin
          start_write(REF_PHASE_ADDRESS, phase_value, ready - 2);
        end
      end
      rise_now(CORE);
      wait_slot(1'b1, 800);
      wait_slot(1'b0, 800);
      bready_level = 1'b1;
      rready_level = 1'b1;
      allowed_b_rise = -1;
      allowed_r_rise = -1;

      // the cut access
      got_handshake = write ? write_handshake : read_handshake;
      got_first = write ? write_first : read_first;
      got_accept = write ? write_accept : read_accept;
      got_response = write ? write_response : read_response;
      got_data = read_data;
      if (held) begin
        outcome = "held";
        expect_cycle(got_handshake, ready + 2, "handshake of the access held across the reset", ready);
        expect_cycle(got_first, ready + 2 + (window ? 4 : 0), "response to the held access", ready);
        if (got_response !== OKAY) begin
          fail($sformatf("held access answered %0d, expected OKAY", got_response));
        end
        if (!write && got_data !== (window ? old_value : 32'h0)) begin
          fail($sformatf("held read returned 0x%08h, expected 0x%08h", got_data, window ? old_value : 32'h0));
        end
      end else begin
        expect_cycle(got_handshake, handshake, "handshake before the fall", ready);
        if (refused) begin
          outcome = "SLVERR";
          expect_cycle(got_first, ready, "SLVERR response", ready);
          if (got_response !== SLVERR) begin
            fail($sformatf("window access handshaken before the fall answered %0d, expected SLVERR", got_response));
          end
          expect_cycle(got_accept, ready + 2, "SLVERR accepted", ready);
        end else begin
          outcome = "OKAY";
          expect_cycle(got_first, answer, "response", ready);
          if (got_response !== OKAY) begin
            fail($sformatf("access %s before the fall answered %0d, expected OKAY",
                         choose(acked, "acknowledged", "answered"), got_response));
          end
          if (!write && got_data !== before_value) begin
            fail($sformatf("read handshaken before the fall returned 0x%08h, expected 0x%08h", got_data, before_value));
          end
          expect_cycle(got_accept, ready_low ? ready + 2 : answer + 2, "response accepted", ready);
        end

        // taken once the response is accepted
        got_handshake = write ? read_handshake : write_handshake;
        following = got_handshake;
        if (pending) begin
          if (got_handshake != ready + 4 && got_handshake != ready + 6) begin
            fail_at(ready + 4, $sformatf("access offered as the reset ends taken in cycle %0d (%s), expected R+4 or R+6",
                                         got_handshake, from_ready(got_handshake, ready)));
          end
        end else begin
          expect_cycle(got_handshake, ready + 2, "handshake of the access offered as the reset ends", ready);
        end
        if ((write ? read_response : write_response) !== OKAY) begin
          fail("access offered as the reset ends not answered OKAY");
        end
        if (write && read_data !== 32'h0) begin
          fail($sformatf("REF_TIMECODE read as the reset ends returned 0x%08h", read_data));
        end
      end

      // what the access left
      if (kind == 0) begin
        expect_register(LATENCY_NS_ADDRESS, new_value, "register written across the core reset");
      end
      if (window) begin
        check_word(word, old_value, new_value, write, "after the core reset");
      end
      if (!held && !write) begin
        expect_register(REF_PHASE_ADDRESS, phase_value, "REF_PHASE written as the reset ends");
      end
      expect_register(REF_TIMECODE_ADDRESS, 32'h0, "REF_TIMECODE after the core reset");
      expect_register(STATUS_ADDRESS, 32'h0000_0010, "STATUS after the core reset");
      west_after_core_reset();
      $display("case %s offset %0d: fall in cycle %0d, %s, R = cycle %0d%s", case_name, offset, fall, outcome, ready,
             choose(held, "", $sformatf(", access offered as the reset ends taken at %s", from_ready(following, ready))));
    endtask

    task automatic run_core_axi();
      int index;
      power_up();
      set_frame_step(32'h0020_0000);
      reg_write(IDLE_FRAMES_ADDRESS, 32'h0000_FFFF);
      start_stream();
      index = 0;
      for (int kind = 0; kind < 4; kind++) begin
        for (int step = 0; step < 4; step++) begin
          if (step == 2 && kind < 2) begin
            continue;
          end
          for (int offset = 0; offset < 4; offset++) begin
            core_access_case(kind, step, offset, index);
            index++;
          end
        end
      end

      // frames come back after the last reset
      begin_case("frames_after", 0);
      wait_whole_frame(2 * int'(frame_period()) + 400);
    endtask

    // RO registers read across the core reset

    task automatic read_core_registers(string what);
      logic [31:0] data;
      reg_read(WRITE_FRAME_ADDRESS, data);
      if (data !== 32'hFFFF_0000) begin
        fail($sformatf("%s: WRITE_FRAME reads 0x%08h, expected 0xFFFF0000", what, data));
      end
      for (int index = 0; index < CORE_REGISTERS - 1; index++) begin
        reg_read(CORE_ADDRESSES[index], data);
        if (data !== CORE_RESET_VALUES[index]) begin
          fail($sformatf("%s: 0x%03h reads 0x%08h, expected its reset value 0x%08h", what, CORE_ADDRESSES[index], data,
                         CORE_RESET_VALUES[index]));
        end
      end
    endtask

    task automatic wait_not_reset(logic [12:0] address, logic [31:0] reset_value, int limit, output logic [31:0] data);
      longint deadline;
      deadline = cycle + longint'(limit);
      reg_read(address, data);
      while (data === reset_value && cycle < deadline) begin
        wait_cycles(200);
        reg_read(address, data);
      end
      if (data === reset_value) begin
        fail($sformatf("0x%03h kept its reset value 0x%08h for %0d cycles after the core reset", address, reset_value,
                       limit));
      end
    endtask

    function automatic bit status_consistent(logic [31:0] status);
      return status[31:6] == '0 && status[2:0] <= 3'd4 && (status[3] || !(status[2:0] inside {FILL, PLAY}));
    endfunction

    // A STATUS read in PLAY, handshaken at the edge just before the fall, or
    // with its ready high at the fall and so held across the reset.
    task automatic status_in_play(bit handshaken);
      logic [31:0] earlier;
      longint offer;
      longint ready;
      begin_case(choose(handshaken, "status_handshaken_before_fall", "status_ready_at_fall"), 0);
      send_pulse(32'h0102_0304, 64'h1797_F5F2_8C40_0000);
      wait_for_play(120000);
      wait_strobes(1, 2000);
      wait_cycles(150);
      reg_read(STATUS_ADDRESS, earlier);
      if (!status_consistent(earlier) || earlier[2:0] != PLAY || earlier[4]) begin
        fail($sformatf("STATUS 0x%08h before the fall, expected PLAY and locked", earlier));
      end
      offer = next_cfg_cycle(cycle + 2);
      start_read(STATUS_ADDRESS, offer);
      fall_at(CORE, offer + (handshaken ? 4 : 3));
      plan_rise(CORE, frame_at_or_after(fall_edge + HOLD_EDGES + 2) - 1);
      ready = core_ready;
      if (handshaken) begin
        wait_negedge(offer + 7);
        if (read_busy) begin
          fail("STATUS read handshaken before the fall not answered during the reset");
          cancel_read();
        end else begin
          expect_cycle(read_handshake, offer + 4, "handshake of the STATUS read", ready);
          expect_cycle(read_accept, offer + 6, "STATUS response accepted", ready);
          if (read_response !== OKAY || read_data !== earlier || !status_consistent(read_data)) begin
            fail($sformatf("STATUS read handshaken just before the fall returned 0x%08h (response %0d), expected 0x%08h",
                           read_data, read_response, earlier));
          end
        end
        start_read(STATUS_ADDRESS, ready - 2);
      end
      rise_now(CORE);
      wait_slot(1'b0, 800);
      expect_cycle(read_handshake, ready + 2, "handshake of the STATUS read taken as the reset ends", ready);
      if (read_response !== OKAY || read_data !== 32'h0000_0010) begin
        fail($sformatf("STATUS read taken as the reset ends returned 0x%08h (response %0d, %s), expected 0x00000010",
                       read_data, read_response, choose(status_consistent(read_data), "consistent",
                                                        "locked low beside FILL or PLAY")));
      end
      read_core_registers("after the core reset");
      west_after_core_reset();
      $display("case %s: STATUS 0x%08h before the fall", case_name, earlier);
    endtask

    task automatic core_register_case(int register, int offset);
      logic [12:0] address;
      logic [31:0] reset_value;
      logic [31:0] earlier;
      logic [31:0] after;
      longint taken;
      longint fall;
      longint ready;
      address = CORE_ADDRESSES[register];
      reset_value = CORE_RESET_VALUES[register];
      begin_case($sformatf("read_0x%03h", address), offset);

      // a value other than the reset value, then the fall with a read offered
      // offset cycles after it
      send_pulse(32'hC0DE_0000 | 32'(register * 4 + offset), 64'h1797_F5F2_0000_0000 | 64'(cycle));
      wait_not_reset(address, reset_value, 40000, earlier);
      fall = next_cfg_cycle(cycle + 8) + longint'(register % 2);
      start_read(address, fall + offset);
      fall_at(CORE, fall);
      plan_rise(CORE, frame_at_or_after(fall_edge + HOLD_EDGES + 2) - 1);
      ready = core_ready;
      rise_now(CORE);
      wait_slot(1'b0, 800);
      expect_cycle(read_handshake, ready + 2, "handshake of the read offered during the reset", ready);
      expect_cycle(read_first, ready + 2, "response to the read offered during the reset", ready);
      after = read_data;
      taken = read_handshake;
      if (read_response !== OKAY || after !== reset_value) begin
        fail($sformatf("read of 0x%03h offered %0d cycles after the fall returned 0x%08h (response %0d), expected its reset value 0x%08h; before the fall it read 0x%08h",
                       address, offset, after, read_response, reset_value, earlier));
      end
      read_core_registers("after the core reset");
      west_after_core_reset();
      $display("case %s offset %0d: 0x%08h before the fall, 0x%08h (response %0d) from the read taken in cycle %0d (%s)",
               case_name, offset, earlier, after, read_response, taken, from_ready(taken, ready));
    endtask

    task automatic run_core_registers();
      power_up();
      configure_stream(176400.0);
      start_stream();
      status_in_play(1'b0);
      status_in_play(1'b1);
      for (int register = 0; register < CORE_REGISTERS; register++) begin
        for (int offset = 0; offset < 4; offset++) begin
          core_register_case(register, offset);
        end
      end
    endtask

    // output frames cut by the core reset

    task automatic core_output_case(int channel, int offset, bit stalled);
      longint strobe;
      longint beat;
      longint ready;
      int cuts_before;
      int expected_beats;
      begin_case($sformatf("%s_channel_%0d", choose(stalled, "waiting", "flowing"), channel), offset);
      ready_drive = 1'b1;
      wait_strobes(1, 2000);
      strobe = last_strobe;
      beat = strobe + longint'(beat_cycle(channel));
      cuts_before = cut_frames;
      expected_beats = stalled ? channel : channel + offset;
      // out_ready low from the falling edge in the beat's first cycle, and
      // high again one cycle after the fall
      if (stalled) begin
        wait_negedge(beat - 1);
        #1;
        ready_drive = 1'b0;
      end
      fall_at(CORE, beat + offset);
      #1;
      ready_drive = 1'b1;
      if (beats_at_fall != expected_beats) begin
        fail($sformatf("%0d beats of the frame transferred at the fall, expected %0d", beats_at_fall, expected_beats));
      end
      start_read(STATUS_ADDRESS, beat + offset + 3);
      plan_rise(CORE, frame_at_or_after(fall_edge + HOLD_EDGES + 2) - 1);
      ready = core_ready;
      rise_now(CORE);
      wait_slot(1'b0, 800);
      expect_cycle(read_handshake, ready + 2, "handshake of the read offered during the reset", ready);
      if (read_data !== 32'h0000_0010) begin
        fail($sformatf("STATUS read across the reset returned 0x%08h", read_data));
      end
      west_after_core_reset();
      wait_whole_frame(int'(frame_period()) + 600);
      if (cut_frames != cuts_before + (expected_beats > 0 ? 1 : 0)) begin
        fail($sformatf("%0d cut frames seen by the receiver, expected %0d", cut_frames - cuts_before,
                       expected_beats > 0 ? 1 : 0));
      end else if (expected_beats > 0 && cut_beats != expected_beats) begin
        fail($sformatf("cut frame of %0d beats, expected %0d", cut_beats, expected_beats));
      end
      $display("case %s offset %0d: %0d beats of the cut frame transferred, first strobe after the reset in cycle %0d",
               case_name, offset, beats_at_fall, last_strobe);
    endtask

    task automatic run_core_output();
      int channels [4];
      power_up();
      set_frame_step(32'($rtoi(4294967296.0 * 192000.0 / 75.0e6 + 0.5)));
      reg_write(IDLE_FRAMES_ADDRESS, 32'h0000_FFFF);
      reg_write(CTRL_ADDRESS, CTRL_ENABLE);
      start_stream();
      channels = '{0, 5, 8, 15};
      foreach (channels[index]) begin
        for (int offset = 0; offset < 4; offset++) begin
          core_output_case(channels[index], offset, 1'b1);
        end
      end
      for (int offset = 0; offset < 4; offset++) begin
        core_output_case(3, offset, 1'b0);
      end
      for (int offset = 0; offset < 4; offset++) begin
        core_output_case(12, offset, 1'b0);
      end
    endtask

    // input frames cut by the core reset or the input reset

    // the latest falling clk_core edge at least 3 ns inside the clk_ain cycle before edge
    function automatic longint fall_before_edge(longint sample_edge);
      longint c;
      c = longint'($floor((ain_time(sample_edge) - 3.0) / core_period));
      if (negedge_time(c) < ain_time(sample_edge - 1) + 3.0) begin
        fail($sformatf("bench: no falling clk_core edge before clk_ain edge %0d", sample_edge));
      end
      return c;
    endfunction

    // Frame A is cut at the channel given, frame B comes during the reset and frame C
    // starts at clk_ain edge first after the rise; frame D follows.
    task automatic input_case(int which, int variant, int offset);
      int channel;
      int first;
      int dropped_edge;
      bit taken;
      bit maybe_kept;
      longint start;
      longint fall;
      longint read_edge;
      longint release_cycle;
      longint offer;
      logic [31:0] earlier;
      logic [31:0] data;
      logic [31:0] word;
      logic [31:0] after;
      int entered;
      int count;
      int audio_before;
      int audio_after;
      channel = variant == 0 ? 7 : 15;
      dropped_edge = which == CORE ? 1 : 2;
      taken = (offset + variant) % 2 == 1;
      first = dropped_edge + (taken ? 1 : 0);
      maybe_kept = which == AIN && variant == 1 && offset >= 1;
      begin_case($sformatf("%s_channel_%0d_then_channel_0_at_edge_%0d", choose(which == CORE, "core", "input"), channel, first),
                 offset);
      word = 32'h0F0F_0000 | 32'(case_count);
      reg_write(13'(WINDOW_ADDRESS + 4 * 700), word);
      wait_before_frame();
      read_write_frame(earlier, read_edge);
      start = frame_at_or_after(ain_edge + 1);
      fall = fall_before_edge(start + 2 * channel + offset);
      fall_at(which, fall);
      audio_before = 0;
      foreach (frame_audio[index]) begin
        audio_before += frame_audio[index] ? 1 : 0;
      end

      // the south port in the reset
      if (which == CORE) begin
        start_read(STATUS_ADDRESS, fall + 3);
      end else begin
        read_write_frame(data, read_edge);
        if (!(data[15:0] == earlier[15:0] || (maybe_kept && data[15:0] == earlier[15:0] + 16'd1))) begin
          fail($sformatf("WRITE_FRAME 0x%08h during the input reset, 0x%08h before it", data, earlier));
        end
        reg_read(13'(WINDOW_ADDRESS + 4 * 700), data);
        if (data !== word) begin
          fail($sformatf("window word read during the input reset returned 0x%08h, expected 0x%08h", data, word));
        end
      end
      plan_rise(which, start + 2 * FRAME_EDGES - first + 1);
      if (which == AIN) begin
        release_cycle = cycle_at(ain_time(ain_release_edge));
        offer = release_cycle % 2 == longint'(cfg_parity) ? release_cycle : release_cycle - 1;
        start_read(STATUS_ADDRESS, offer);
      end
      rise_now(which);

      // the first access after the reset
      wait_slot(1'b0, 800);
      if (which == CORE) begin
        expect_cycle(read_handshake, core_ready + 2, "handshake of the read offered during the reset", core_ready);
        if (read_data !== 32'h0000_0010) begin
          fail($sformatf("STATUS read across the core reset returned 0x%08h", read_data));
        end
      end else begin
        check_latency(1'b0, STATUS_ADDRESS, offer, read_handshake, read_first, read_accept,
                      "read offered as the input leaves reset");
      end

      // frames C and D
      wait_ain_edge(start + 3 * FRAME_EDGES + 30 + COMPLETE_EDGES);
      read_write_frame(data, read_edge);
      after = data;
      entered = frames_done(entry_start, read_edge);
      if (which == CORE) begin
        if (data !== (entered == 0 ? 32'hFFFF_0000 : {16'(entered - 1), 16'(entered)})) begin
          fail($sformatf("WRITE_FRAME 0x%08h after the core reset, expected %0d frames since it", data, entered));
        end
      end else begin
        count = int'(16'(data[15:0] - earlier[15:0]));
        if (!(count == entered || (maybe_kept && count == entered + 1)) || data[31:16] != data[15:0] - 16'd1) begin
          fail($sformatf("WRITE_FRAME 0x%08h after the input reset, 0x%08h before: %0d frames entered, expected %0d%s",
                         data, earlier, count, entered, choose(maybe_kept, " or one more", "")));
        end
      end
      check_sticky("after the reset");
      reg_read(STATUS_ADDRESS, data);
      if (data[2:0] != STOPPED) begin
        fail($sformatf("STATUS 0x%08h after the reset, expected STOPPED", data));
      end

      // Playing frames before the first input reset, and silent ones from the
      // frame after its fall.
      if (which == AIN && variant == 0 && offset == 0) begin
        audio_after = 0;
        foreach (frame_strobes[index]) begin
          if (frame_strobes[index] > fall + 8 && frame_audio[index]) begin
            audio_after++;
          end
        end
        if (audio_before == 0 || audio_after > 0) begin
          fail($sformatf("%0d frames carried audio before the input reset and %0d after it", audio_before, audio_after));
        end
        $display("input reset from PLAY: %0d frames with audio before the fall, %0d after it", audio_before, audio_after);
      end
      $display("case %s offset %0d: fall %0.1f ns before clk_ain edge %0d, WRITE_FRAME 0x%08h", case_name, offset,
               ain_time(start + 2 * channel + offset) - fall_time, start + 2 * channel + offset, after);
    endtask

    task automatic run_input(int which);
      power_up();
      if (which == AIN) begin
        configure_stream(176400.0);
        for (int phase = 0; phase < 32; phase++) begin
          reg_write(13'(WINDOW_ADDRESS + 4 * ((phase >> 1) * 32 + 15 + 512 * (phase % 2))), 32'h1000_1000);
        end
      end else begin
        set_frame_step(32'($rtoi(4294967296.0 * 192000.0 / 75.0e6 + 0.5)));
        reg_write(IDLE_FRAMES_ADDRESS, 32'h0000_FFFF);
        reg_write(CTRL_ADDRESS, CTRL_ENABLE);
      end
      start_stream();
      if (which == AIN) begin
        begin_case("stream", 0);
        wait_for_play(120000);
      end
      for (int variant = 0; variant < 2; variant++) begin
        for (int offset = 0; offset < 4; offset++) begin
          input_case(which, variant, offset);
        end
      end
    endtask

    // AXI accesses cut by the configuration reset

    // Offsets count clk_cfg cycles from the start of the step; the reset falls
    // in the first half of the clk_cfg cycle.
    task automatic cfg_access_case(int kind, int step, int offset, int index);
      longint cut_handshake;
      longint cut_first;
      longint cut_accept;
      logic [31:0] cut_data;
      bit write;
      bit window;
      bit ready_low;
      bit held;
      bit answered;
      int word;
      logic [12:0] address;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] latency_value;
      logic [31:0] earlier;
      logic [31:0] count_before;
      logic [31:0] data;
      longint edge_before;
      longint read_edge;
      longint offer;
      longint handshake;
      longint answer;
      longint step_start;
      longint fall;
      longint ready;
      int expected;
      string outcome;
      write = kind == 0 || kind == 2;
      window = kind >= 2;
      ready_low = step == 3;
      word = 300 + index;
      begin_case($sformatf("%s.%s", kind_name(kind), step_name(step)), offset);
      old_value = 32'h3C96_0000 | 32'(index);
      new_value = 32'hC369_F000 ^ 32'(index * 19);
      latency_value = 32'h0000_1000 | 32'(index);
      address = window ? 13'(WINDOW_ADDRESS + 4 * word) : LATENCY_NS_ADDRESS;

      // registers away from their reset values
      reg_write(LATENCY_NS_ADDRESS, latency_value);
      reg_write(REF_PHASE_ADDRESS, 32'h1357_0000 | 32'(index));
      reg_write(TARGET_DELAY_ADDRESS, 32'h0000_0021);
      if (window) begin
        reg_write(address, old_value);
      end
      wait_quiet_input();
      read_write_frame(earlier, edge_before);
      reg_read(FRAME_COUNT_ADDRESS, count_before);

      // the access and the fall
      offer = clear_of_passes(cycle + 8, 24);
      handshake = offer + 4;
      answer = window ? handshake + 4 : handshake;
      case (step)
        0: step_start = offer;
        1: step_start = offer + 2;
        2: step_start = handshake;
        default: step_start = answer;
      endcase
      fall = step_start + 2 * offset;
      held = fall < handshake;
      answered = !held && !ready_low && answer + 2 <= fall;
      bready_level = !(write && ready_low);
      rready_level = !(!write && ready_low);
      if (write) begin
        start_write(address, new_value, offer);
      end else begin
        start_read(address, offer);
      end
      fall_at(CFG, fall);
      if (!held && !answered) begin
        if (write) begin
          cancel_write();
        end else begin
          cancel_read();
        end
      end
      cut_handshake = write ? write_handshake : read_handshake;
      cut_first = write ? write_first : read_first;
      cut_accept = write ? write_accept : read_accept;
      cut_data = read_data;
      bready_level = 1'b1;
      rready_level = 1'b1;
      plan_rise(CFG, frame_at_or_after(fall_edge + 1) + 33);
      ready = cfg_ready;
      if (!held) begin
        start_read(CTRL_ADDRESS, cfg_release);
      end
      rise_now(CFG);
      wait_slot(1'b1, 800);
      wait_slot(1'b0, 800);

      // the cut access
      if (held) begin
        outcome = "held";
        if (write) begin
          expect_cycle(write_handshake, ready + 2, "handshake of the write held across the reset", ready);
          check_latency(1'b1, address, ready - 2, write_handshake, write_first, write_accept, "held write");
        end else begin
          expect_cycle(read_handshake, ready + 2, "handshake of the read held across the reset", ready);
          check_latency(1'b0, address, ready - 2, read_handshake, read_first, read_accept, "held read");
          if (read_data !== (window ? old_value : 32'h0)) begin
            fail($sformatf("held read returned 0x%08h, expected 0x%08h", read_data, window ? old_value : 32'h0));
          end
        end
        if ((write ? write_response : read_response) !== OKAY) begin
          fail("held access not answered OKAY");
        end
      end else begin
        expect_cycle(cut_handshake, handshake, "handshake before the fall", ready);
        if (answered) begin
          outcome = "answered before the fall";
          check_latency(write, address, offer, cut_handshake, cut_first, cut_accept, "access answered before the fall");
          if (!write && cut_data !== (window ? old_value : latency_value)) begin
            fail($sformatf("read answered before the fall returned 0x%08h, expected 0x%08h", cut_data,
                           window ? old_value : latency_value));
          end
        end else begin
          outcome = "response dropped";
        end

        // the read offered as the domain leaves reset
        check_latency(1'b0, CTRL_ADDRESS, cfg_release, read_handshake, read_first, read_accept,
                      "read offered as the configuration domain leaves reset");
        if (read_data !== 32'h0) begin
          fail($sformatf("CTRL read as the reset ends returned 0x%08h", read_data));
        end
      end

      // registers at their reset values, core and input going on
      expect_register(LATENCY_NS_ADDRESS, (kind == 0 && held) ? new_value : 32'h0, "LATENCY_NS after the configuration reset");
      expect_register(REF_PHASE_ADDRESS, 32'h0, "REF_PHASE after the configuration reset");
      expect_register(TARGET_DELAY_ADDRESS, 32'h0000_0060, "TARGET_DELAY after the configuration reset");
      expect_register(CTRL_ADDRESS, 32'h0, "CTRL after the configuration reset");
      expect_register(FRAME_STEP_ADDRESS, RESET_STEP, "FRAME_STEP after the configuration reset");
      expect_register(STICKY_ADDRESS, 32'h0, "STICKY after the configuration reset");
      if (window) begin
        check_word(word, old_value, new_value, write, "after the configuration reset");
      end
      reg_read(FRAME_COUNT_ADDRESS, data);
      if (data < count_before) begin
        fail($sformatf("FRAME_COUNT %0d after the configuration reset, %0d before it", data, count_before));
      end
      wait_quiet_input();
      read_write_frame(data, read_edge);
      expected = frames_done(0, read_edge) - frames_done(0, edge_before);
      if (data[15:0] != earlier[15:0] + 16'(expected) || data[31:16] != data[15:0] - 16'd1) begin
        fail($sformatf("WRITE_FRAME 0x%08h across the configuration reset, 0x%08h before it, expected %0d frames more",
                       data, earlier, expected));
      end
      $display("case %s offset %0d: fall in cycle %0d, %s, ready from cycle %0d", case_name, offset, fall, outcome,
               ready);
    endtask

    task automatic run_cfg_axi();
      int index;
      power_up();
      reg_write(IDLE_FRAMES_ADDRESS, 32'h0000_FFFF);
      start_stream();
      index = 0;
      for (int kind = 0; kind < 4; kind++) begin
        for (int step = 0; step < 4; step++) begin
          if (step == 2 && kind < 2) begin
            continue;
          end
          for (int offset = 0; offset < 4; offset++) begin
            cfg_access_case(kind, step, offset, index);
            index++;
          end
        end
      end
    endtask

  endclass

  initial begin : main
    reset_bench bench;
    void'($value$plusargs("test=%s", test_name));
    bench = new();
    #1;
    case (test_name)
      "core_axi": bench.run_core_axi();
      "core_registers": bench.run_core_registers();
      "core_output": bench.run_core_output();
      "core_input": bench.run_input(CORE);
      "ain_input": bench.run_input(AIN);
      "cfg_axi": bench.run_cfg_axi();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    bench.wait_cycles(20);
    print_reports(1'b1);
    $display("run %s: %0d cases, %0d whole frames and %0d cut frames on the east port, %0.1f us simulated", test_name,
             case_count, whole_frames, cut_frames, $realtime / 1000.0);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures in run %s", failures, test_name);
    end
    $finish;
  end

endmodule
