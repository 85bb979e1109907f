`timescale 1ns/1ps

// Fulda-ASRC testbench for the faults that releases 2.1 and 2.2 fix; the runs are chosen with +test=NAME
module asrc_fix_tb;

  // register map
  localparam logic [12:0] CTRL_ADDRESS = 13'h004;
  localparam logic [12:0] STATUS_ADDRESS = 13'h008;
  localparam logic [12:0] STICKY_ADDRESS = 13'h00C;
  localparam logic [12:0] FRAME_STEP_ADDRESS = 13'h010;
  localparam logic [12:0] TARGET_DELAY_ADDRESS = 13'h014;
  localparam logic [12:0] IDLE_FRAMES_ADDRESS = 13'h018;
  localparam logic [12:0] REF_PHASE_ADDRESS = 13'h02C;
  localparam logic [12:0] PHASE_SLEW_ADDRESS = 13'h030;
  localparam logic [12:0] NS_PER_CYCLE_ADDRESS = 13'h034;
  localparam logic [12:0] LATENCY_NS_ADDRESS = 13'h038;
  localparam logic [12:0] FRAME_POS_ADDRESS = 13'h040;
  localparam logic [12:0] REF_PTP_LO_ADDRESS = 13'h058;
  localparam logic [12:0] REF_PTP_HI_ADDRESS = 13'h05C;
  localparam logic [12:0] REF_CORE_TIME_ADDRESS = 13'h060;
  localparam logic [12:0] WRITE_FRAME_ADDRESS = 13'h068;

  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_REF_ALIGN = 32'h8;
  localparam logic [31:0] STEP_48K = 32'h0029_F16B;
  localparam logic [31:0] STEP_192K = 32'h00A7_C5AC;
  localparam logic [31:0] WINDOW_LOST = 32'h10;
  localparam logic [31:0] QUEUE_OVERFLOW = 32'h4;
  localparam logic [31:0] STATUS_AFTER_RESET = 32'h0000_0010;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [2:0] STOPPED = 3'd0;
  localparam logic [2:0] LOCKING = 3'd1;
  localparam logic [2:0] PLAY = 3'd3;
  localparam logic [2:0] IDLE = 3'd4;

  // input frame periods in clk_ain cycles
  localparam int EDGES_48K = 512;
  localparam int EDGES_192K = 128;

  real core_period = 13.333;
  real ain_period = 40.690;
  real ain_phase = 3.217;
  logic clk_core = 1'b0;
  logic clk_ain = 1'b0;
  string test_name = "";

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
  logic [3:0]  cfg_wstrb = 4'hF;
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

  // ain_held stops clk_ain low before its next rising edge; the first
  // rising edge after the release comes half a period later.
  bit ain_held = 1'b0;

  initial begin : ain_clock
    real edge_time;
    edge_time = ain_phase;
    forever begin
      #(edge_time - $realtime);
      if (ain_held && !clk_ain) begin
        wait (!ain_held);
        edge_time = $realtime + ain_period / 2.0;
        #(edge_time - $realtime);
      end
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

  // Inputs written by a task are copied at the next falling edge of their
  // clock, so every change lands clear of the edges that sample it.
  logic        awvalid_drive = 1'b0;
  logic [12:0] awaddr_drive = '0;
  logic [31:0] wdata_drive = '0;
  logic        arvalid_drive = 1'b0;
  logic [12:0] araddr_drive = '0;
  logic        pulse_drive = 1'b0;
  logic [31:0] timecode_drive = '0;
  logic [63:0] ptp_drive = '0;

  always @(negedge clk_core) begin
    cfg_awvalid <= awvalid_drive;
    cfg_wvalid <= awvalid_drive;
    cfg_awaddr <= awaddr_drive;
    cfg_wdata <= wdata_drive;
    cfg_arvalid <= arvalid_drive;
    cfg_araddr <= araddr_drive;
    ref_pulse <= pulse_drive;
    ref_timecode <= timecode_drive;
    ref_ptp_time <= ptp_drive;
  end

  // trace and failures

  longint cycle = 0;
  int failures = 0;
  string first_failure = "";
  longint first_failure_cycle = 0;
  string trace_lines [$];
  int traces_left = 3;

  bit verbose = 1'b0;

  function automatic void note(string text);
    trace_lines.push_back($sformatf("  | cycle %0d: %s", cycle, text));
    if (verbose) begin
      $display("%s", trace_lines[trace_lines.size() - 1]);
    end
    if (trace_lines.size() > 14) begin
      void'(trace_lines.pop_front());
    end
  endfunction

  function automatic void fail(string text);
    failures++;
    if (failures == 1) begin
      first_failure = text;
      first_failure_cycle = cycle;
    end
    $display("BENCH FAIL at cycle %0d (%0.1f ns): run %s: %s", cycle, $realtime, test_name, text);
    if (traces_left > 0) begin
      traces_left--;
      foreach (trace_lines[index]) begin
        $display("%s", trace_lines[index]);
      end
    end
  endfunction

  // A run that hangs fails here; +limit_ns moves the limit.
  real limit_ns = 3.0e6;

  initial begin : watchdog
    #1;
    #(limit_ns);
    fail($sformatf("watchdog after %0.0f ns", limit_ns));
    $fatal(1, "BENCH FAIL: run %s: watchdog after %0.0f ns, %0d failures", test_name, limit_ns, failures);
  end

  // monitor
  // Outputs are sampled 0.1 ns after each falling edge of clk_core, so a
  // sample shows what the next rising edge takes. A clk_cfg edge is seen as
  // clk_cfg_out high just after a rising edge of clk_core.

  typedef struct packed {
    logic awvalid;
    logic awready;
    logic wready;
    logic bvalid;
    logic [1:0] bresp;
    logic arvalid;
    logic arready;
    logic rvalid;
    logic [1:0] rresp;
    logic [31:0] rdata;
  } axi_sample_t;

  axi_sample_t axi_before;
  axi_sample_t axi_taken;
  event cfg_edge;
  longint cfg_edge_cycle = -1;
  longint strobes [$];
  int strobe_count = 0;
  logic [63:0] frame_times [longint];
  longint last_cfg_edge = -1;

  initial begin : monitor
    forever begin
      @(posedge clk_core);
      #0.05;
      cycle++;
      if (clk_cfg_out) begin
        last_cfg_edge = cycle;
        cfg_edge_cycle = cycle;
        axi_taken = axi_before;
        ->cfg_edge;
      end
      @(negedge clk_core);
      #0.1;
      axi_before = '{awvalid: cfg_awvalid, awready: cfg_awready, wready: cfg_wready, bvalid: cfg_bvalid,
                     bresp: cfg_bresp, arvalid: cfg_arvalid, arready: cfg_arready, rvalid: cfg_rvalid,
                     rresp: cfg_rresp, rdata: cfg_rdata};
      if (out_wck_strobe === 1'b1) begin
        strobes.push_back(cycle);
        strobe_count++;
      end
      if (out_valid === 1'b1 && out_ready && out_chan == 4'd0 && strobes.size() > 0) begin
        frame_times[strobes[strobes.size() - 1]] = out_time;
      end
    end
  end

  function automatic longint last_strobe();
    return strobes.size() > 0 ? strobes[strobes.size() - 1] : -1;
  endfunction

  function automatic bit cfg_edge_at(longint c);
    return last_cfg_edge >= 0 && ((c - last_cfg_edge) % 2 == 0);
  endfunction

  // clock waits

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target) begin
      @(negedge clk_core);
    end
  endtask

  // the next strobe, then offset cycles into its frame
  task automatic next_frame(int offset);
    int seen;
    seen = strobe_count;
    wait (strobe_count > seen);
    wait_until_cycle(last_strobe() + longint'(offset));
  endtask

  // AXI master, one access at a time

  task automatic wait_cfg_edge();
    @(cfg_edge);
  endtask

  task automatic access(bit write, logic [12:0] address, logic [31:0] value, output logic [31:0] data);
    longint deadline;
    logic [1:0] response;
    deadline = cycle + 400;
    @(negedge clk_core);
    if (write) begin
      awaddr_drive = address;
      wdata_drive = value;
      awvalid_drive = 1'b1;
    end else begin
      araddr_drive = address;
      arvalid_drive = 1'b1;
    end
    forever begin
      wait_cfg_edge();
      if (write ? (axi_taken.awvalid && axi_taken.awready && axi_taken.wready) : (axi_taken.arvalid && axi_taken.arready)) begin
        break;
      end
      if (cycle > deadline) begin
        fail($sformatf("%s of 0x%03h not taken within 400 cycles", write ? "write" : "read", address));
        awvalid_drive = 1'b0;
        arvalid_drive = 1'b0;
        data = 'x;
        return;
      end
    end
    awvalid_drive = 1'b0;
    arvalid_drive = 1'b0;
    forever begin
      wait_cfg_edge();
      if (write ? axi_taken.bvalid : axi_taken.rvalid) begin
        break;
      end
      if (cycle > deadline) begin
        fail($sformatf("no response to the %s of 0x%03h within 400 cycles", write ? "write" : "read", address));
        data = 'x;
        return;
      end
    end
    response = write ? axi_taken.bresp : axi_taken.rresp;
    data = axi_taken.rdata;
    if (response !== OKAY) begin
      fail($sformatf("%s of 0x%03h answered %0d", write ? "write" : "read", address, response));
    end
  endtask

  task automatic reg_write(logic [12:0] address, logic [31:0] value);
    logic [31:0] data;
    access(1'b1, address, value, data);
    note($sformatf("write 0x%03h = 0x%08h", address, value));
  endtask

  task automatic reg_read(logic [12:0] address, output logic [31:0] data);
    access(1'b0, address, '0, data);
    note($sformatf("read 0x%03h = 0x%08h", address, data));
  endtask

  task automatic expect_register(logic [12:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
    end
  endtask

  task automatic read_state(output logic [2:0] state, output logic [31:0] status);
    reg_read(STATUS_ADDRESS, status);
    state = status[2:0];
  endtask

  // audio source
  // A frame is channels 0 to 15, one sample every source_spacing clk_ain
  // cycles, and frames start source_period cycles apart. Stopping lets the
  // frame in progress end.

  int source_period = EDGES_48K;
  int source_spacing = 2;
  bit source_on = 1'b0;
  longint ain_edge = 0;
  longint frame_edge = -1;
  int next_channel = 16;
  longint next_start = 0;
  int frames_sent = 0;
  int frames_completed = 0;
  real frame_zero_times [$];
  real frame_last_times [$];

  function automatic logic [23:0] sample_value(int frame, int channel);
    return 24'(32'h10_0000 + frame * 4099 + channel * 257 + 1);
  endfunction

  initial begin : source
    forever begin
      @(posedge clk_ain);
      ain_edge++;
      if (ain_valid) begin
        if (ain_chan == 4'd0) begin
          frame_zero_times.push_back($realtime);
        end
        if (ain_chan == 4'd15) begin
          frame_last_times.push_back($realtime);
          frames_completed++;
        end
      end
      @(negedge clk_ain);
      ain_valid = 1'b0;
      if (next_channel == 16 && source_on && ain_edge + 1 >= next_start) begin
        frame_edge = ain_edge + 1;
        next_start = frame_edge + source_period;
        next_channel = 0;
        frames_sent++;
      end
      if (next_channel < 16 && ain_edge + 1 == frame_edge + longint'(next_channel * source_spacing)) begin
        ain_valid = 1'b1;
        ain_chan = 4'(next_channel);
        ain_data = sample_value(frames_sent, next_channel);
        next_channel++;
      end
    end
  end

  task automatic start_source(int period, int spacing);
    source_period = period;
    source_spacing = spacing;
    next_start = ain_edge + 4;
    source_on = 1'b1;
    note($sformatf("input on, a frame every %0d clk_ain cycles", period));
  endtask

  task automatic stop_source();
    source_on = 1'b0;
    wait (next_channel == 16);
    note($sformatf("input off after %0d frames", frames_sent));
  endtask

  // frames whose channel 0 came after time t
  function automatic int stamped_since(real t);
    int count;
    count = 0;
    foreach (frame_zero_times[index]) begin
      if (frame_zero_times[index] > t) begin
        count++;
      end
    end
    return count;
  endfunction

  // A deposit is a quiet time of the input: the last channel 15 is in its
  // SRAM (a pass holds a queue for at most 130 cycles) and the next frame
  // is at least 40 cycles away.
  task automatic wait_quiet_input();
    real since_last;
    real to_next;
    forever begin
      @(negedge clk_core);
      since_last = frame_last_times.size() > 0 ? $realtime - frame_last_times[frame_last_times.size() - 1] : 1.0e9;
      to_next = real'(next_start - ain_edge) * ain_period;
      if (next_channel == 16 && since_last > 260.0 * core_period && (!source_on || to_next > 40.0 * core_period)) begin
        break;
      end
    end
  endtask

  // resets

  task automatic power_up();
    repeat (10) @(posedge clk_ain);
    @(negedge clk_core);
    #2.0;
    rst_core_n = 1'b1;
    rst_ain_n = 1'b1;
    rst_cfg_n = 1'b1;
    note("resets released");
    wait_cycles(12);
    expect_register(STATUS_ADDRESS, STATUS_AFTER_RESET, "after the power-up reset");
  endtask

  // The fall comes 2 ns after the falling edge of a cycle that ends at a
  // clk_cfg edge (cfg_first = 1) or at the edge before one.
  task automatic core_reset(bit cfg_first);
    longint fall_cycle;
    @(negedge clk_core);
    fall_cycle = cycle;
    if (cfg_edge_at(fall_cycle + 1) != cfg_first) begin
      @(negedge clk_core);
      fall_cycle = cycle;
    end
    #2.0;
    rst_core_n = 1'b0;
    note($sformatf("rst_core_n falls in cycle %0d, the next clk_core edge %s a clk_cfg edge", fall_cycle,
                   cfg_first ? "is" : "is not"));
    wait_cycles(40);
    #2.0;
    rst_core_n = 1'b1;
    note("rst_core_n rises");
    wait_cycles(6);
  endtask

  // reference pulses, edge in the cycle after the falling edge that raises ref_pulse
  longint pulse_cycles [$];

  task automatic send_pulse(logic [31:0] timecode, logic [63:0] ptp);
    #1.0;
    timecode_drive = timecode;
    ptp_drive = ptp;
    pulse_drive = 1'b1;
    @(negedge clk_core);
    pulse_cycles.push_back(cycle);
    note($sformatf("ref_pulse edge, PTP 0x%016h", ptp));
    repeat (3) @(negedge clk_core);
    pulse_drive = 1'b0;
  endtask

  // deposits
  // Long stays are shortened by moving a counter close to the point where
  // the fault shows. On a netlist the include from the netlist run script
  // defines these tasks on the flops instead. A build for a copy of the
  // design that keeps no names inside (the sign-off's mutants) leaves them
  // out, and the runs that need them then fail.
`ifdef FIX_BENCH_NO_DEPOSIT
  task automatic deposit_frames(logic [15:0] written);
    fail("bench: this build has no deposits");
  endtask

  task automatic advance_core_time(logic [27:0] blocks);
    fail("bench: this build has no deposits");
  endtask
`elsif FIX_BENCH_NETLIST
  `include "fix_bench_deposit.svh"
`elsif FIX_BENCH_CORE_TIME_32
  // Release 2.1's core time: 32 bits, so a move wraps at 2^28 blocks
  task automatic deposit_frames(logic [15:0] written);
    dut.u_input.wr_frame = written;
    dut.u_history.complete_frame = written - 16'd1;
  endtask

  task automatic advance_core_time(logic [27:0] blocks);
    dut.u_control.u_timer.time_high = dut.u_control.u_timer.time_high + blocks;
  endtask
`else
  task automatic deposit_frames(logic [15:0] written);
    dut.u_input.wr_frame = written;
    dut.u_history.complete_frame = written - 16'd1;
  endtask

  task automatic advance_core_time(logic [27:0] blocks);
    {dut.u_control.u_timer.time_top, dut.u_control.u_timer.time_high} =
        {dut.u_control.u_timer.time_top, dut.u_control.u_timer.time_high} + 52'(blocks);
  endtask
`endif

  // R15: STICKY over a core reset

  // One window loss: a 192 kHz stream starts with the target delay at its
  // least, and the read position runs past the writer once the input stops.
  task automatic lose_window();
    logic [31:0] sticky;
    logic [2:0] state;
    logic [31:0] status;
    reg_write(TARGET_DELAY_ADDRESS, 32'd4);
    reg_write(IDLE_FRAMES_ADDRESS, 32'h0000_FFFF);
    reg_write(CTRL_ADDRESS, CTRL_ENABLE);
    start_source(EDGES_192K, 2);
    for (int frame = 0; frame < 30; frame++) begin
      next_frame(150);
      read_state(state, status);
      if (state == LOCKING) begin
        break;
      end
    end
    if (state != LOCKING) begin
      fail($sformatf("bench: the stream did not reach LOCKING (STATUS 0x%08h)", status));
    end
    stop_source();
    for (int frame = 0; frame < 20; frame++) begin
      next_frame(150);
      reg_read(STICKY_ADDRESS, sticky);
      if (sticky & WINDOW_LOST) begin
        break;
      end
    end
    if (sticky !== WINDOW_LOST) begin
      fail($sformatf("bench: STICKY reads 0x%08h after the input stopped, expected the window loss alone (0x10)", sticky));
    end
  endtask

  task automatic run_sticky_reset(bit cfg_first);
    logic [31:0] sticky;
    power_up();
    lose_window();
    reg_write(STICKY_ADDRESS, WINDOW_LOST);
    expect_register(STICKY_ADDRESS, 32'h0, "STICKY after the clear");
    wait_cycles(37);
    core_reset(cfg_first);
    expect_register(STICKY_ADDRESS, 32'h0, "STICKY after the core reset, which records no core event");
    expect_register(STATUS_ADDRESS, STATUS_AFTER_RESET, "STATUS after the core reset");
    for (int frame = 0; frame < 3; frame++) begin
      next_frame(200);
      expect_register(STICKY_ADDRESS, 32'h0, "STICKY in the frames after the core reset");
    end
  endtask

  // R16: the stream start after a stay in STOPPED

  // Checks the state in every frame from now until the stream leaves
  // STOPPED. The entry to STOPPED came after the first time given and
  // before the second (or before the first read here that finds STOPPED,
  // when the second is negative). The stream must stay while fewer than 17
  // frames have channel 0 after the first, and must leave within three
  // frames once 17 have it after the second.
  task automatic expect_start(real entry_not_before, real entry_not_after, int frame_limit, string what);
    logic [2:0] state;
    logic [31:0] status;
    int late;
    late = 0;
    for (int frame = 0; frame < frame_limit; frame++) begin
      next_frame(150);
      read_state(state, status);
      if (state == IDLE && status === 32'h0000_0014 && entry_not_after < 0.0) begin
        continue;
      end
      if (state == STOPPED && entry_not_after < 0.0) begin
        entry_not_after = $realtime;
      end
      if (state != STOPPED) begin
        if (stamped_since(entry_not_before) < 17) begin
          fail($sformatf("%s: the stream left STOPPED (STATUS 0x%08h) with at most %0d frames stamped since the entry, 17 are needed",
                         what, status, stamped_since(entry_not_before)));
        end else if (state != LOCKING || status !== 32'h0000_0011) begin
          fail($sformatf("%s: STATUS 0x%08h as the stream starts, expected LOCKING (0x00000011)", what, status));
        end else begin
          note($sformatf("%s: LOCKING with %0d to %0d frames stamped since the entry", what, stamped_since(entry_not_after),
                         stamped_since(entry_not_before)));
        end
        return;
      end
      if (status !== STATUS_AFTER_RESET) begin
        fail($sformatf("%s: STATUS 0x%08h in STOPPED, expected 0x00000010", what, status));
      end
      if (stamped_since(entry_not_after) >= 17) begin
        late++;
        if (late > 3) begin
          fail($sformatf("%s: still STOPPED with %0d frames stamped since the entry, 17 are needed", what,
                         stamped_since(entry_not_after)));
          return;
        end
      end
    end
    fail($sformatf("%s: still STOPPED after %0d frames", what, frame_limit));
  endtask

  // CTRL.enable held low with a 48 kHz input for more than 32,768 frames,
  // then the stream starts. The input frame counters are moved to 0x7FF8 in
  // a quiet time of the input instead of sending 32,760 frames (0.68 s);
  // the index then passes 0x8000 with frames sent after the deposit.
  task automatic long_stop(int frame_limit);
    logic [31:0] written;
    real enable_time;
    reg_write(IDLE_FRAMES_ADDRESS, 32'h0000_FFFF);
    start_source(EDGES_48K, 2);
    wait (frames_completed >= 20);
    wait_quiet_input();
    deposit_frames(16'h7FF8);
    note("input frame counters moved to 0x7FF8");
    wait (frames_completed >= 34);
    wait_quiet_input();
    reg_read(WRITE_FRAME_ADDRESS, written);
    if (written[15:0] < 16'h8004 || written[15:0] > 16'h8010 || written[31:16] !== written[15:0] - 16'd1) begin
      fail($sformatf("bench: WRITE_FRAME reads 0x%08h after the deposit, expected wr_frame 0x8004 to 0x8010 and the frame before it",
                     written));
    end
    enable_time = $realtime;
    reg_write(CTRL_ADDRESS, CTRL_ENABLE);
    expect_start(0.0, 0.0, frame_limit, "start after a long stop");
  endtask

  task automatic run_long_stop();
    power_up();
    long_stop(8);
  endtask

  // Stop and restart after 2 frames, once the long stop has left its mark.
  task automatic run_restart_short();
    logic [2:0] state;
    logic [31:0] status;
    real stop_time;
    real entered_by;
    power_up();
    long_stop(8);
    next_frame(150);
    next_frame(150);
    stop_time = $realtime;
    reg_write(CTRL_ADDRESS, 32'h0);
    do begin
      next_frame(150);
      read_state(state, status);
    end while (state != STOPPED && $realtime - stop_time < 10.0 * 1562.5 * core_period);
    if (state != STOPPED) begin
      fail($sformatf("bench: the stream did not stop (STATUS 0x%08h)", status));
    end
    entered_by = $realtime;
    while (stamped_since(entered_by) < 2) begin
      @(negedge clk_core);
    end
    wait_cycles(200);
    reg_write(CTRL_ADDRESS, CTRL_ENABLE);
    note("restart with 2 frames stamped");
    expect_start(stop_time, entered_by, 26, "restart after 2 frames");
  endtask

  // Wake from IDLE. Output frames at 192 kHz leave three ticks with no
  // sample between 48 kHz input frames, so IDLE_FRAMES of 2 idles the block
  // between two frames of a steady input, whose period stays measured.
  task automatic run_idle_wake();
    logic [2:0] state;
    logic [31:0] status;
    real idle_time;
    power_up();
    reg_write(FRAME_STEP_ADDRESS, STEP_192K);
    long_stop(16);
    repeat (8) begin
      next_frame(150);
    end
    reg_write(IDLE_FRAMES_ADDRESS, 32'd2);
    for (int frame = 0; frame < 20; frame++) begin
      next_frame(150);
      read_state(state, status);
      if (state == IDLE) begin
        break;
      end
    end
    idle_time = $realtime;
    reg_write(IDLE_FRAMES_ADDRESS, 32'h0000_FFFF);
    if (state != IDLE || status !== 32'h0000_0014) begin
      fail($sformatf("bench: no IDLE between input frames (STATUS 0x%08h, expected 0x00000014)", status));
      return;
    end
    note("IDLE between two input frames");
    expect_start(idle_time, -1.0, 100, "wake from IDLE");
  endtask

  // R17: phase corrections around a change of CTRL.ref_align
  // The frame timer is observed through the out_wck_strobe intervals. A
  // correction c at a tick moves the phase by c, so the next tick comes
  // c / FRAME_STEP cycles early: over the ticks from a start strobe, the sum
  // of 2^32 - interval x FRAME_STEP is the sum of the corrections applied,
  // give or take one step of the phase left at the start tick. The model
  // below follows the specification: a pulse with ref_align set measures
  // REF_PHASE - phase, and the error is removed at the ticks that follow,
  // clamped to PHASE_SLEW in FILL and PLAY and whole otherwise. No tick
  // corrects while ref_align is clear, and clearing it drops what is left.

  localparam logic [31:0] SLEW = 32'h0400_0000;
  localparam longint STEP = 64'h0029_F16B;

  longint model_remaining = 0;
  bit model_align = 1'b0;
  bit model_whole = 1'b0;
  longint model_tick_correction [longint];
  longint check_from_strobe = -1;
  longint checked_strobes = 0;

  // The phase in the cycle of a pulse edge, from the last strobe (cycle 0 is
  // the third after the tick) with half a step for the part left at the tick.
  function automatic longint phase_at(longint pulse_cycle);
    longint tick;
    longint after_tick;
    tick = last_strobe() - 3;
    after_tick = model_tick_correction.exists(last_strobe()) ? model_tick_correction[last_strobe()] : 0;
    return (pulse_cycle - tick) * STEP + STEP / 2 + after_tick;
  endfunction

  function automatic longint clamp_correction(longint remaining);
    if (model_whole) begin
      return remaining;
    end
    if (remaining > longint'(SLEW)) begin
      return longint'(SLEW);
    end
    if (remaining < -longint'(SLEW)) begin
      return -longint'(SLEW);
    end
    return remaining;
  endfunction

  // Model of the tick that starts the frame of the strobe just seen
  initial begin : correction_model
    int seen;
    longint correction;
    seen = 0;
    forever begin
      wait (strobe_count > seen);
      seen = strobe_count;
      correction = model_align ? clamp_correction(model_remaining) : 0;
      model_remaining -= correction;
      model_tick_correction[last_strobe()] = correction;
    end
  end

  // Sum of the corrections of the ticks from the check's start strobe,
  // measured and modelled, after each new interval.
  initial begin : correction_check
    longint measured;
    longint modelled;
    longint interval;
    forever begin
      do begin
        @(negedge clk_core);
      end while (!(check_from_strobe >= 0 && strobes.size() > 0 && last_strobe() > check_from_strobe
                   && longint'(strobes.size()) > checked_strobes));
      measured = 0;
      modelled = 0;
      interval = 0;
      foreach (strobes[position]) begin
        if (strobes[position] > check_from_strobe) begin
          interval = strobes[position] - strobes[position - 1];
          measured += 64'd4294967296 - interval * STEP;
          modelled += model_tick_correction.exists(strobes[position - 1]) ? model_tick_correction[strobes[position - 1]] : 0;
        end
      end
      checked_strobes = longint'(strobes.size());
      note($sformatf("strobe interval %0d cycles; corrections since the start strobe %0.2f steps, model %0.2f",
                     interval, real'(measured) / real'(STEP), real'(modelled) / real'(STEP)));
      if (measured - modelled > 5 * STEP || modelled - measured > 5 * STEP) begin
        fail($sformatf("frame timer: the ticks since cycle %0d moved its phase by %0.1f cycles of FRAME_STEP, the specification gives %0.1f",
                       check_from_strobe, real'(measured) / real'(STEP), real'(modelled) / real'(STEP)));
        check_from_strobe = last_strobe();
      end
    end
  end

  // REF_PHASE for an error of about wanted at a pulse offset cycles after a strobe
  logic [31:0] ref_phase_value = '0;

  task automatic aim_pulse(int offset, longint wanted);
    ref_phase_value = 32'((longint'(offset) + 4) * STEP + STEP / 2 + wanted);
    reg_write(REF_PHASE_ADDRESS, ref_phase_value);
  endtask

  task automatic pulse_at(int offset, logic [31:0] ptp_low);
    longint error;
    next_frame(offset);
    send_pulse(32'(pulse_cycles.size()), {32'd0, ptp_low});
    error = longint'($signed(ref_phase_value - 32'(phase_at(pulse_cycles[pulse_cycles.size() - 1]))));
    if (model_align) begin
      model_remaining = error;
    end
    note($sformatf("pulse measures an error of %0.1f steps, ref_align %0d", real'(error) / real'(STEP), model_align));
  endtask

  task automatic set_align(bit align, logic [31:0] control);
    reg_write(CTRL_ADDRESS, control | (align ? CTRL_REF_ALIGN : 32'h0));
    model_align = align;
    if (!align) begin
      model_remaining = 0;
    end
    note($sformatf("ref_align %0d", align));
  endtask

  // A 192 kHz stream plays into 48 kHz frames.
  task automatic reach_play();
    logic [2:0] state;
    logic [31:0] status;
    reg_write(TARGET_DELAY_ADDRESS, 32'd64);
    reg_write(IDLE_FRAMES_ADDRESS, 32'h0000_FFFF);
    reg_write(PHASE_SLEW_ADDRESS, SLEW);
    reg_write(CTRL_ADDRESS, CTRL_ENABLE);
    start_source(EDGES_192K, 2);
    for (int frame = 0; frame < 120; frame++) begin
      next_frame(150);
      read_state(state, status);
      if (state == PLAY && status[4] == 1'b0) begin
        break;
      end
    end
    if (state != PLAY || status[4] !== 1'b0) begin
      fail($sformatf("bench: the stream did not reach PLAY (STATUS 0x%08h)", status));
    end
  endtask

  // In PLAY a pulse measures an error of 12 slews; ref_align is cleared
  // after three of them, two pulses pass, and ref_align is set again.
  task automatic clear_during_slew();
    next_frame(200);
    aim_pulse(600, 64'sh3000_0000);
    set_align(1'b1, CTRL_ENABLE);
    check_from_strobe = last_strobe();
    pulse_at(600, 32'h1000_0000);
    repeat (3) begin
      next_frame(300);
    end
    set_align(1'b0, CTRL_ENABLE);
  endtask

  task automatic pass_pulses_and_realign();
    pulse_at(600, 32'h2000_0000);
    pulse_at(600, 32'h3000_0000);
    next_frame(900);
    set_align(1'b1, CTRL_ENABLE);
    repeat (3) begin
      next_frame(300);
    end
  endtask

  task automatic run_reenable_play();
    power_up();
    reach_play();
    model_whole = 1'b0;
    clear_during_slew();
    pass_pulses_and_realign();
    next_frame(200);
    aim_pulse(600, -64'sh0C00_0000);
    pulse_at(600, 32'h4000_0000);
    repeat (6) begin
      next_frame(300);
    end
  endtask

  // The same with the input stopped, where STOPPED applies an error whole.
  // Last, a pulse is measured and ref_align cleared before its tick.
  task automatic run_reenable_stopped();
    logic [2:0] state;
    logic [31:0] status;
    power_up();
    reach_play();
    model_whole = 1'b0;
    clear_during_slew();
    stop_source();
    for (int frame = 0; frame < 40; frame++) begin
      next_frame(150);
      read_state(state, status);
      if (state == STOPPED) begin
        break;
      end
    end
    if (state != STOPPED) begin
      fail($sformatf("bench: the stream did not stop with the input (STATUS 0x%08h)", status));
      return;
    end
    next_frame(150);
    model_whole = 1'b1;
    pass_pulses_and_realign();
    next_frame(200);
    aim_pulse(600, -64'sh1000_0000);
    pulse_at(600, 32'h4000_0000);
    repeat (3) begin
      next_frame(300);
    end
    aim_pulse(400, 64'sh0800_0000);
    pulse_at(400, 32'h5000_0000);
    wait_cycles(300);
    set_align(1'b0, CTRL_ENABLE);
    repeat (3) begin
      next_frame(300);
    end
  endtask

  // R18: presentation time without a reference pulse for 2^32 cycles
  // out_time of frame n is ref_ptp + LATENCY_NS + ((t_n - ref_core_time) x
  // NS_PER_CYCLE >> 24), with t_n the core time of the cycle before the
  // frame's strobe and the difference kept wide. Instead of 57 s of
  // simulation the core time is moved forward by 2^32 - 16,384 cycles two
  // frames after the pulse, so the 32-bit difference wraps 8 frames later.

  localparam logic [27:0] TIME_BLOCKS = 28'hFFF_FC00;
  localparam logic [31:0] LATENCY = 32'h0000_1000;
  localparam longint NS_PER_CYCLE = 64'h0D55_5555;

  task automatic run_lost_reference();
    logic [63:0] ptp;
    logic [31:0] value;
    longint pulse_cycle;
    longint deposit_cycle;
    longint elapsed;
    longint offset;
    logic [63:0] expected;
    logic [63:0] previous;
    longint previous_strobe;
    bit calibrated;
    int frames_checked;
    power_up();
    reg_write(IDLE_FRAMES_ADDRESS, 32'd2);
    reg_write(LATENCY_NS_ADDRESS, LATENCY);
    repeat (4) begin
      next_frame(200);
    end
    expect_register(STATUS_ADDRESS, 32'h0000_0014, "STATUS in IDLE");
    ptp = 64'h0000_1234_5678_9ABC;
    next_frame(700);
    send_pulse(32'h0102_0304, ptp);
    pulse_cycle = pulse_cycles[0];
    expect_register(STATUS_ADDRESS, 32'h0000_0034, "STATUS in IDLE after a pulse");
    reg_read(REF_PTP_LO_ADDRESS, value);
    if (value !== ptp[31:0]) begin
      fail($sformatf("REF_PTP_LO reads 0x%08h, expected 0x%08h", value, ptp[31:0]));
    end
    calibrated = 1'b0;
    offset = 0;
    previous = '0;
    previous_strobe = -1;
    frames_checked = 0;
    deposit_cycle = -1;
    elapsed = 0;
    while (frames_checked < 16) begin
      next_frame(160);
      if (last_strobe() - 1 <= pulse_cycle) begin
        continue;
      end
      if (!frame_times.exists(last_strobe())) begin
        fail($sformatf("no beat of the frame of the strobe in cycle %0d", last_strobe()));
        continue;
      end
      elapsed = last_strobe() - 1 - pulse_cycle;
      if (deposit_cycle >= 0 && last_strobe() - 1 > deposit_cycle) begin
        elapsed += 64'(TIME_BLOCKS) * 16;
      end
      if (!calibrated) begin
        // t_n and the edge cycle are counted from the port, which may place
        // them a cycle or two off the core's own count
        for (longint shift = -3; shift <= 3; shift++) begin
          if (frame_times[last_strobe()] == ptp + LATENCY + (((elapsed + shift) * NS_PER_CYCLE) >> 24)) begin
            offset = shift;
            calibrated = 1'b1;
          end
        end
        if (!calibrated) begin
          fail($sformatf("out_time 0x%016h of the first frame after the pulse is not ref_ptp + LATENCY_NS + elapsed x NS_PER_CYCLE for %0d cycles",
                         frame_times[last_strobe()], elapsed));
          return;
        end
      end
      expected = ptp + LATENCY + (((elapsed + offset) * NS_PER_CYCLE) >> 24);
      note($sformatf("frame of strobe %0d: out_time 0x%016h, expected 0x%016h", last_strobe(), frame_times[last_strobe()],
                     expected));
      if (previous_strobe >= 0 && frame_times[last_strobe()] < previous) begin
        fail($sformatf("out_time stepped back by %0.6f s, from 0x%016h to 0x%016h, %0d cycles after the last pulse",
                       real'(previous - frame_times[last_strobe()]) * 1.0e-9, previous, frame_times[last_strobe()],
                       elapsed));
      end else if (frame_times[last_strobe()] !== expected) begin
        fail($sformatf("out_time 0x%016h, expected 0x%016h, %0d cycles after the last pulse", frame_times[last_strobe()],
                       expected, elapsed));
      end
      previous = frame_times[last_strobe()];
      previous_strobe = last_strobe();
      frames_checked++;
      if (frames_checked == 2) begin
        @(negedge clk_core);
        advance_core_time(TIME_BLOCKS);
        deposit_cycle = cycle;
        note($sformatf("core time moved forward by 0x%08h cycles", 64'(TIME_BLOCKS) * 16));
      end
    end
    if (elapsed <= 64'd4294967296 + 3000) begin
      fail($sformatf("bench: the last frame checked came only %0d cycles after the pulse", elapsed));
    end
    expect_register(STATUS_ADDRESS, 32'h0000_0034, "STATUS in IDLE past 2^32 cycles");
  endtask

  // R19: WRITE_FRAME after a queue overflow drops a channel-15 sample
  // A burst of frames with a sample on every clk_ain edge brings a sample
  // to queue 7 (channels 7 and 15) every 24.4 cycles, and a pass holds the
  // queue for 128 cycles, so the fifth and any sixth sample of each pass
  // are dropped. At 176.4 kHz frames the passes fall at changing points of
  // the burst, and channel-15 samples are among those dropped.

  task automatic expect_written_frames(string what);
    logic [31:0] written;
    wait_quiet_input();
    reg_read(WRITE_FRAME_ADDRESS, written);
    if (written[15:0] !== 16'(frames_completed)) begin
      fail($sformatf("%s: WRITE_FRAME bits 15:0 read 0x%04h after %0d whole frames", what, written[15:0], frames_completed));
    end
    if (written[31:16] !== written[15:0] - 16'd1) begin
      fail($sformatf("%s: WRITE_FRAME reads 0x%08h, so the newest complete frame is 0x%04h, expected 0x%04h", what,
                     written, written[31:16], written[15:0] - 16'd1));
    end
  endtask

  task automatic run_overflow_last();
    logic [31:0] sticky;
    logic [31:0] position;
    logic [31:0] written;
    logic [31:0] status;
    logic [2:0] state;
    logic [15:0] newest;
    bit lost;
    power_up();
    reg_write(IDLE_FRAMES_ADDRESS, 32'h0000_FFFF);
    reg_write(FRAME_STEP_ADDRESS, 32'h009A_2403);
    start_source(EDGES_48K, 2);
    wait (frames_completed >= 3);
    expect_written_frames("before the burst");
    start_source(16, 1);
    wait (frames_completed >= 3 + 16);
    stop_source();
    reg_read(STICKY_ADDRESS, sticky);
    if ((sticky & QUEUE_OVERFLOW) == 0) begin
      fail($sformatf("bench: no queue overflow in the burst (STICKY 0x%08h)", sticky));
    end
    reg_write(FRAME_STEP_ADDRESS, STEP_48K);
    start_source(EDGES_48K, 2);
    wait (frames_completed >= 3 + 16 + 3);
    expect_written_frames("after the overflow");

    // the window check against the newest complete frame
    reg_write(STICKY_ADDRESS, 32'h1F);
    reg_write(TARGET_DELAY_ADDRESS, 32'd4);
    wait (frames_completed >= 3 + 16 + 20);
    reg_write(CTRL_ADDRESS, CTRL_ENABLE);
    for (int frame = 0; frame < 20; frame++) begin
      next_frame(150);
      read_state(state, status);
      if (state == LOCKING) begin
        break;
      end
    end
    if (state != LOCKING) begin
      fail($sformatf("bench: the stream did not reach LOCKING (STATUS 0x%08h)", status));
      return;
    end
    stop_source();
    expect_written_frames("with the input stopped");
    reg_read(WRITE_FRAME_ADDRESS, written);
    newest = 16'(frames_completed) - 16'd1;
    lost = 1'b0;
    for (int frame = 0; frame < 20 && !lost; frame++) begin
      next_frame(150);
      reg_read(FRAME_POS_ADDRESS, position);
      reg_read(STICKY_ADDRESS, sticky);
      lost = (sticky & WINDOW_LOST) != 0;
      if (position[24:17] == newest[7:0] && lost) begin
        fail($sformatf("the window of the frame at rd_ptr[7:0] 0x%02h, the newest complete frame, was judged invalid (FRAME_POS 0x%08h)",
                       position[24:17], position));
      end else if (lost && position[24:17] != 8'(newest + 16'd1)) begin
        fail($sformatf("window lost at rd_ptr[7:0] 0x%02h, expected at 0x%02h, one past the newest complete frame 0x%04h",
                       position[24:17], 8'(newest + 16'd1), newest));
      end
    end
    if (!lost) begin
      fail("bench: the window was not lost with the input stopped");
    end
  endtask

  // R19 with the dropped last sample owed: bursts at several frame periods,
  // so that a channel 15 that a full queue drops meets the push of a queued
  // channel 15 to SRAM 7 in some of them. The complete-frame count must stay
  // one behind the written one after every burst.
  task automatic run_overflow_owed();
    logic [31:0] sticky;
    int bursts_overflowed;
    int base;
    power_up();
    reg_write(IDLE_FRAMES_ADDRESS, 32'h0000_FFFF);
    reg_write(FRAME_STEP_ADDRESS, 32'h009A_2403);
    bursts_overflowed = 0;
    for (int period = 15; period <= 22; period++) begin
      base = frames_completed;
      start_source(EDGES_48K, 2);
      wait (frames_completed >= base + 2);
      expect_written_frames($sformatf("before the burst of period %0d", period));
      reg_write(STICKY_ADDRESS, 32'h1F);
      base = frames_completed;
      start_source(period, 1);
      wait (frames_completed >= base + 12);
      stop_source();
      reg_read(STICKY_ADDRESS, sticky);
      if ((sticky & QUEUE_OVERFLOW) != 0) begin
        bursts_overflowed++;
      end
      expect_written_frames($sformatf("after the burst of period %0d", period));
    end
    if (bursts_overflowed == 0) begin
      fail("bench: no burst overflowed the queue");
    end
  endtask

  // Faults of release 2.1 (items 1, 2, 5, 6 and 7)

  localparam logic [12:0] INPUT_PERIOD_ADDRESS = 13'h064;
  localparam logic [31:0] CAPTURE_ERROR = 32'h8;

  function automatic string state_name(logic [2:0] state);
    case (state)
      STOPPED: return "STOPPED";
      LOCKING: return "LOCKING";
      3'd2: return "FILL";
      PLAY: return "PLAY";
      IDLE: return "IDLE";
      default: return $sformatf("state %0d", state);
    endcase
  endfunction

  // A quiet time of the input as wait_quiet_input gives it, but not in the
  // clk_ain half cycle in which channel 15 is on the port and not yet taken.
  task automatic wait_input_settled();
    do begin
      wait_quiet_input();
    end while (ain_valid);
  endtask

  // Item 1: an early channel 0 in PLAY
  // The source's frame in progress ends after channel last, and the next
  // frame still starts on time with its channel 0.
  task automatic cut_frame_after(int last);
    wait (next_channel == 16);
    wait (next_channel == last + 1);
    next_channel = 16;
    note($sformatf("input frame %0d cut after channel %0d", frames_sent, last));
  endtask

  // A 48 kHz stream plays into 48 kHz frames, and every 40 input frames one
  // frame stops after channel k, k from 0 to 13. clk_ain runs 135 ppm slow,
  // so two input periods are 3125.5 clk_core cycles and the stamps of the
  // frames either side of a cut fall on both sides of two measured periods.
  task automatic run_early_channel0();
    logic [2:0] state;
    logic [31:0] status;
    logic [31:0] sticky;
    logic [31:0] written;
    logic [31:0] period;
    int offset;
    int cut_frame;
    ain_period = 40.6956;
    power_up();
    reg_write(TARGET_DELAY_ADDRESS, 32'd64);
    reg_write(IDLE_FRAMES_ADDRESS, 32'h0000_FFFF);
    reg_write(CTRL_ADDRESS, CTRL_ENABLE);
    start_source(EDGES_48K, 2);
    for (int frame = 0; frame < 300; frame++) begin
      next_frame(150);
      read_state(state, status);
      if (state == PLAY && status[4] == 1'b0) begin
        break;
      end
    end
    if (state != PLAY || status[4] !== 1'b0) begin
      fail($sformatf("bench: the stream did not reach PLAY (STATUS 0x%08h)", status));
      return;
    end
    wait_input_settled();
    reg_read(WRITE_FRAME_ADDRESS, written);
    offset = frames_completed - int'(written[15:0]);
    for (int last = 0; last <= 13; last++) begin
      reg_write(STICKY_ADDRESS, 32'h1F);
      cut_frame_after(last);
      cut_frame = frames_sent;
      offset++;
      for (int frame = 0; frame < 40; frame++) begin
        next_frame(150);
        read_state(state, status);
        if (state != PLAY || status[4] !== 1'b0) begin
          reg_read(STICKY_ADDRESS, sticky);
          reg_read(INPUT_PERIOD_ADDRESS, period);
          fail($sformatf("input frame %0d cut after channel %0d and frame %0d on time: %0d frames later STATUS reads 0x%08h (%s%s), STICKY 0x%08h, INPUT_PERIOD 0x%05h; expected PLAY with the output playing and the last T16 kept",
                         cut_frame, last, cut_frame + 1, frame + 1, status, state_name(state), status[4] ? ", muted" : "",
                         sticky, period[19:0]));
          return;
        end
      end
      reg_read(STICKY_ADDRESS, sticky);
      if ((sticky & CAPTURE_ERROR) == 0 || (sticky & WINDOW_LOST) != 0) begin
        fail($sformatf("input frame %0d cut after channel %0d: STICKY reads 0x%08h, expected capture_error set and window_lost clear",
                       cut_frame, last, sticky));
      end
      wait_input_settled();
      reg_read(WRITE_FRAME_ADDRESS, written);
      if (written[15:0] !== 16'(frames_completed - offset)) begin
        fail($sformatf("input frame %0d cut after channel %0d: WRITE_FRAME bits 15:0 read 0x%04h, expected 0x%04h with the cut frame and the one after it dropped",
                       cut_frame, last, written[15:0], 16'(frames_completed - offset)));
      end
    end
  endtask

  localparam logic [31:0] STEP_44K1 = 32'h0026_8901;

  // Item 2: 33,000 input frames at 192 kHz with CTRL.enable low, then a
  // start into 44.1 kHz frames. The stream must play about 160 input frames
  // after the start, as after a short stay; 400 frames are allowed.
  task automatic run_long_stop_fill();
    logic [2:0] state;
    logic [31:0] status;
    logic [2:0] last_state;
    int enabled_at;
    power_up();
    reg_write(FRAME_STEP_ADDRESS, STEP_44K1);
    reg_write(TARGET_DELAY_ADDRESS, 32'd96);
    reg_write(IDLE_FRAMES_ADDRESS, 32'h0000_FFFF);
    start_source(EDGES_192K, 2);
    wait (frames_completed >= 33000);
    next_frame(150);
    expect_register(STATUS_ADDRESS, STATUS_AFTER_RESET, "STATUS after 33,000 input frames with CTRL.enable low");
    reg_write(CTRL_ADDRESS, CTRL_ENABLE);
    enabled_at = frames_completed;
    note($sformatf("CTRL.enable set after %0d input frames", enabled_at));
    last_state = STOPPED;
    forever begin
      next_frame(150);
      read_state(state, status);
      if (state != last_state) begin
        note($sformatf("%s after %0d input frames", state_name(state), frames_completed - enabled_at));
      end
      if (state == PLAY && status[4] == 1'b0) begin
        return;
      end
      if (state == STOPPED && last_state != STOPPED) begin
        fail($sformatf("the stream went back to STOPPED (STATUS 0x%08h) %0d input frames after the start, expected PLAY",
                       status, frames_completed - enabled_at));
        return;
      end
      if (frames_completed - enabled_at > 400) begin
        fail($sformatf("%0d input frames after CTRL.enable was set the stream is in %s (STATUS 0x%08h), expected PLAY about 160 input frames after the start",
                       frames_completed - enabled_at, state_name(state), status));
        return;
      end
      last_state = state;
    end
  endtask

  // Item 5: a second stay in STOPPED with no input since the first
  // 20 input frames, then none. The stream starts, stops again three frames
  // later, and is enabled once more; it must wait for 17 new stamped frames.
  task automatic run_reenter_stopped();
    logic [2:0] state;
    logic [31:0] status;
    real entered;
    power_up();
    reg_write(TARGET_DELAY_ADDRESS, 32'd64);
    reg_write(IDLE_FRAMES_ADDRESS, 32'h0000_FFFF);
    start_source(EDGES_48K, 2);
    wait (frames_completed >= 20);
    stop_source();
    reg_write(CTRL_ADDRESS, CTRL_ENABLE);
    for (int frame = 0; frame < 4; frame++) begin
      next_frame(150);
      read_state(state, status);
      if (state == LOCKING) begin
        break;
      end
    end
    if (state != LOCKING) begin
      fail($sformatf("bench: the stream did not start after 20 input frames (STATUS 0x%08h)", status));
      return;
    end
    repeat (3) begin
      next_frame(150);
    end
    reg_write(CTRL_ADDRESS, 32'h0);
    for (int frame = 0; frame < 3; frame++) begin
      next_frame(150);
      read_state(state, status);
      if (state == STOPPED) begin
        break;
      end
    end
    if (state != STOPPED) begin
      fail($sformatf("bench: the stream did not stop with CTRL.enable cleared (STATUS 0x%08h)", status));
      return;
    end
    entered = $realtime;
    reg_write(CTRL_ADDRESS, CTRL_ENABLE);
    note("CTRL.enable set again with no input");
    for (int frame = 0; frame < 20; frame++) begin
      next_frame(150);
      read_state(state, status);
      if (status !== STATUS_AFTER_RESET) begin
        fail($sformatf("%0d frames after CTRL.enable was set again, with no input frame stamped since the state came back to STOPPED, STATUS reads 0x%08h (%s), expected STOPPED (0x00000010) until 17 input frames are stamped",
                       frame + 1, status, state_name(state)));
        return;
      end
    end
    start_source(EDGES_48K, 2);
    expect_start(entered, entered, 40, "input back after the second stay");
  endtask

  localparam logic [12:0] LOOP_ERROR_ADDRESS = 13'h04C;

  // Item 6: LOOP_ERROR after a reset
  // Reads LOOP_ERROR in the first frames after a reset, with no input.
  task automatic loop_errors_after_reset(output logic [31:0] errors [3], input string what);
    for (int frame = 0; frame < 3; frame++) begin
      next_frame(150);
      reg_read(LOOP_ERROR_ADDRESS, errors[frame]);
      if ($isunknown(errors[frame])) begin
        fail($sformatf("LOOP_ERROR reads 0x%08h in frame %0d after %s with no input, expected a value that depends on nothing from before the reset",
                       errors[frame], frame + 1, what));
      end
    end
  endtask

  task automatic compare_loop_errors(logic [31:0] first [3], logic [31:0] second [3], string first_case, string second_case);
    for (int frame = 0; frame < 3; frame++) begin
      if (first[frame] !== second[frame]) begin
        fail($sformatf("LOOP_ERROR reads 0x%08h in frame %0d after %s and 0x%08h after %s, expected the same value, since it must depend on nothing from before the reset",
                       second[frame], frame + 1, second_case, first[frame], first_case));
        return;
      end
    end
  endtask

  // power-up with no input, then a core reset with none either
  task automatic run_loop_error_power();
    logic [31:0] powered [3];
    logic [31:0] reset [3];
    power_up();
    loop_errors_after_reset(powered, "the power-up reset");
    repeat (4) begin
      next_frame(150);
    end
    core_reset(1'b1);
    loop_errors_after_reset(reset, "a core reset");
    compare_loop_errors(powered, reset, "the power-up reset", "a core reset");
  endtask

  // N input frames at 48 kHz, no input, a core reset; N of 40 and then 77
  task automatic run_loop_error_core();
    logic [31:0] errors [2][3];
    int counts [2] = '{40, 77};
    int sent;
    power_up();
    reg_write(TARGET_DELAY_ADDRESS, 32'd20);
    reg_write(IDLE_FRAMES_ADDRESS, 32'h0000_FFFF);
    for (int round = 0; round < 2; round++) begin
      sent = frames_completed;
      start_source(EDGES_48K, 2);
      wait (frames_completed >= sent + counts[round]);
      stop_source();
      repeat (2) begin
        next_frame(150);
      end
      core_reset(1'b1);
      loop_errors_after_reset(errors[round], $sformatf("a core reset that followed %0d input frames", counts[round]));
      repeat (2) begin
        next_frame(150);
      end
    end
    compare_loop_errors(errors[0], errors[1], "a core reset that followed 40 input frames",
                        "a core reset that followed 77 input frames");
  endtask

  localparam logic [12:0] INCR_LO_ADDRESS = 13'h044;
  localparam logic [12:0] INCR_HI_ADDRESS = 13'h048;
  localparam logic [42:0] INCREMENT_ONE = 43'h100_0000_0000;
  localparam logic [42:0] INCREMENT_MIN = 43'h03A_9FBE_76C9;
  localparam logic [42:0] INCREMENT_MAX = 43'h45C_28F5_C28F;

  // cycle of the bench count in which a port event at time t falls
  function automatic longint cycle_at(real t);
    return longint'($floor(t / core_period + 0.5));
  endfunction

  // cycle of the clk_cfg edge that took the last write
  longint write_taken_cycle = -1;

  initial begin : write_handshakes
    forever begin
      @(cfg_edge);
      if (axi_taken.awvalid && axi_taken.awready && axi_taken.wready) begin
        write_taken_cycle = cfg_edge_cycle;
      end
    end
  end

  // Item 7: CTRL.enable cleared in the frame of a start
  // P is j + dt_in, with dt_in = ((age x FRAME_STEP) >> 8) x incr >> 40 for a
  // stamp age in cycles. Its fraction is that of dt_in, since j is whole.
  function automatic logic [31:0] writer_offset(longint age, logic [42:0] increment);
    logic [127:0] dt_out;
    logic [127:0] dt_in;
    dt_out = (128'(age > 65535 ? 65535 : age) * 128'(STEP_48K)) >> 8;
    if (dt_out > 128'h0FFF_FFFF) begin
      dt_out = 128'h0FFF_FFFF;
    end
    dt_in = (dt_out * 128'(increment)) >> 40;
    return dt_in[31:0];
  endfunction

  function automatic logic [42:0] startup_increment(logic [19:0] period, logic [31:0] step = STEP_48K);
    logic [127:0] quotient;
    quotient = (128'd1 << 76) / (128'(step) * 128'(period));
    if (quotient < 128'(INCREMENT_MIN)) begin
      return INCREMENT_MIN;
    end
    if (quotient > 128'(INCREMENT_MAX)) begin
      return INCREMENT_MAX;
    end
    return quotient[42:0];
  endfunction

  // The stamp age for which the frame's error e, read position and target
  // delay give P = j + dt_in with this increment, and j within three frames
  // of the writer read after it; -1 if none. FRAME_POS holds R to 2^-17, so
  // P is known to 2^-17 from below.
  function automatic longint age_for_error(logic [31:0] error, logic [31:0] position, logic [7:0] delay,
                                           logic [42:0] increment, longint frame_start, logic [7:0] writer);
    logic [31:0] writer_seen;
    logic [31:0] offset;
    logic [31:0] rest;
    logic [7:0] stamped;
    longint arrival;
    writer_seen = error + {delay, 24'd0} + {position[24:0], 7'd0};
    for (int back = 1; back <= 3 && back <= frame_zero_times.size(); back++) begin
      arrival = cycle_at(frame_zero_times[frame_zero_times.size() - back]);
      for (longint age = frame_start - arrival - 24; age <= frame_start - arrival + 2; age++) begin
        if (age < 0) begin
          continue;
        end
        offset = writer_offset(age, increment);
        rest = offset - writer_seen;
        if (rest[23:0] < 24'd128) begin
          stamped = 8'((writer_seen + rest[23:0] - offset) >> 24);
          if (8'(writer - stamped) <= 8'd3) begin
            return age;
          end
        end
      end
    end
    return -1;
  endfunction

  // One trial: the core reset, a start due after seven 48 kHz frames of
  // 192 kHz input, CTRL.enable seen high from about cycle 150 of frame n - 1
  // and low from cycle k of frame n (k < 0 keeps it high). Returns k as the
  // bench saw it.
  task automatic enable_cut_trial(int target, int lead, int frames, output int seen);
    int base;
    longint previous;
    longint start;
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] error;
    logic [31:0] position;
    logic [31:0] written;
    logic [31:0] period;
    logic [42:0] increment;
    logic [42:0] other;
    logic [42:0] startup;
    longint age;
    longint other_age;
    bit startup_seen;
    string trial;
    core_reset(1'b1);
    base = strobe_count;
    wait (strobe_count >= base + frames - 1);
    previous = last_strobe();
    wait_until_cycle(previous + 146);
    reg_write(CTRL_ADDRESS, CTRL_ENABLE);
    if (write_taken_cycle + 1 - previous < 112) begin
      fail($sformatf("bench: CTRL.enable set in cycle %0d of frame n - 1", write_taken_cycle + 1 - previous));
    end
    wait (strobe_count >= base + frames);
    start = last_strobe();
    seen = -1;
    if (target >= 0) begin
      wait_until_cycle(start + target - lead);
      reg_write(CTRL_ADDRESS, 32'h0);
      seen = int'(write_taken_cycle + 1 - start);
    end
    wait_until_cycle(start + 150);
    reg_read(STATUS_ADDRESS, status);
    reg_read(INCR_LO_ADDRESS, low);
    reg_read(INCR_HI_ADDRESS, high);
    reg_read(LOOP_ERROR_ADDRESS, error);
    reg_read(FRAME_POS_ADDRESS, position);
    reg_read(WRITE_FRAME_ADDRESS, written);
    reg_read(INPUT_PERIOD_ADDRESS, period);
    if (cycle >= start + 1500) begin
      fail("bench: the reads of frame n ran into the next frame");
    end
    trial = seen >= 0 ? $sformatf("CTRL.enable low from cycle %0d of the frame", seen) : "CTRL.enable kept high";
    increment = {high[10:0], low};
    startup = INCREMENT_ONE;
    startup_seen = 1'b0;
    for (int delta = -2; delta <= 2; delta++) begin
      if (increment == startup_increment(20'(int'(period[19:0]) + delta))) begin
        startup_seen = 1'b1;
      end
    end
    startup = startup_increment(period[19:0]);
    if (status[2:0] == STOPPED) begin
      other = startup;
      if (increment !== INCREMENT_ONE) begin
        fail($sformatf("%s: STOPPED with INCR 0x%011h, expected the old increment 0x%011h", trial, increment, INCREMENT_ONE));
        return;
      end
    end else if (status[2:0] == LOCKING) begin
      other = INCREMENT_ONE;
      if (!startup_seen) begin
        fail($sformatf("%s: LOCKING with INCR 0x%011h, expected the start-up increment 2^76 / (FRAME_STEP x T16), 0x%011h for INPUT_PERIOD 0x%05h",
                       trial, increment, startup, period[19:0]));
        return;
      end
    end else begin
      fail($sformatf("%s: STATUS 0x%08h in the frame of a start, expected STOPPED or LOCKING", trial, status));
      return;
    end
    if (error == 32'h7FFF_FFFF || error == 32'h8000_0000) begin
      fail($sformatf("bench: LOOP_ERROR saturated (0x%08h)", error));
      return;
    end
    age = age_for_error(error, position, 8'd128, increment, start - 1, written[7:0]);
    note($sformatf("%s: %s, INCR 0x%011h, LOOP_ERROR 0x%08h, stamp age %0d", trial, state_name(status[2:0]), increment, error, age));
    if (age < 0) begin
      other_age = age_for_error(error, position, 8'd128, other, start - 1, written[7:0]);
      if (other_age >= 0) begin
        fail($sformatf("%s: %s with INCR 0x%011h, but LOOP_ERROR 0x%08h is formed with the increment 0x%011h (stamp age %0d cycles); the frame's increment gives 0x%08h",
                       trial, state_name(status[2:0]), increment, error, other, other_age,
                       error + writer_offset(other_age, increment) - writer_offset(other_age, other)));
      end else begin
        fail($sformatf("%s: %s with INCR 0x%011h, but LOOP_ERROR 0x%08h is formed with neither that increment nor 0x%011h",
                       trial, state_name(status[2:0]), increment, error, other));
      end
    end
  endtask

  // k from 70 to 111: frames n of both parities against clk_cfg, each
  // aimed at the first k not yet seen; last, a start with CTRL.enable kept
  // high must be taken.
  task automatic run_enable_cut();
    bit covered [70:111];
    int lead;
    int seen;
    int target;
    int left;
    logic [31:0] status;
    power_up();
    reg_write(TARGET_DELAY_ADDRESS, 32'd128);
    reg_write(IDLE_FRAMES_ADDRESS, 32'h0000_FFFF);
    start_source(EDGES_192K, 2);
    wait (frames_completed >= 4);
    lead = 4;
    for (int attempt = 0; attempt < 120; attempt++) begin
      target = -1;
      for (int k = 111; k >= 70; k--) begin
        if (!covered[k]) begin
          target = k;
        end
      end
      if (target < 0) begin
        break;
      end
      enable_cut_trial(target, lead, 7 + attempt % 2, seen);
      lead = seen - (target - lead);
      if (seen >= 70 && seen <= 111) begin
        covered[seen] = 1'b1;
      end
      if (failures > 0) begin
        return;
      end
    end
    left = 0;
    foreach (covered[k]) begin
      if (!covered[k]) begin
        left++;
      end
    end
    if (left > 0) begin
      fail($sformatf("bench: %0d of the cycles 70 to 111 were not reached", left));
    end
    enable_cut_trial(-1, lead, 7, seen);
    reg_read(STATUS_ADDRESS, status);
    if (status[2:0] != LOCKING) begin
      fail($sformatf("bench: no start with CTRL.enable kept high (STATUS 0x%08h)", status));
    end
  endtask

  // Faults of release 2.1

  // lane count of the design, from +lanes
  int lanes = 8;

  initial begin
    void'($value$plusargs("lanes=%d", lanes));
  end

  // Netlists and the sign-off's copies of the design have 8 lanes.
`ifdef FIX_BENCH_NETLIST
  function automatic int design_lanes();
    return 8;
  endfunction
`elsif FIX_BENCH_NO_DEPOSIT
  function automatic int design_lanes();
    return 8;
  endfunction
`else
  function automatic int design_lanes();
    return asrc_pkg::LANES;
  endfunction
`endif

  task automatic expect_lanes(int wanted);
    if (lanes != wanted || design_lanes() != wanted) begin
      fail($sformatf("bench: the run needs LANES = %0d, and has +lanes=%0d on a design of %0d lanes", wanted, lanes,
                     design_lanes()));
    end
  endtask

  // frame watch
  // Every strobe starts a frame of 16 beats, channel c in cycle
  // 71 + 64 (c / LANES) + c mod LANES of the frame, out_last on channel 15
  // alone and one out_time for all 16. With out_ready held high nothing
  // waits, so a frame also ends before the next strobe, and no frame may be
  // shorter than half a frame period. A frame reports its first wrong beat.

  typedef struct {
    longint strobe;
    int beats;
    bit reported;
    logic [63:0] time_value;
  } watched_frame_t;

  bit watching = 1'b0;
  watched_frame_t watched [$];
  longint watch_strobe = -1;
  longint watch_step = 0;
  int watch_frames = 0;
  int watch_moved = 0;
  longint watch_shortest = 0;

  function automatic int beat_cycle(int channel);
    return 71 + 64 * (channel / lanes) + channel % lanes;
  endfunction

  function automatic longint half_frame_cycles();
    return (64'd2147483648 + watch_step - 1) / watch_step;
  endfunction

  task automatic start_watch(logic [31:0] step);
    watch_step = longint'(step);
    watch_strobe = -1;
    watch_frames = 0;
    watch_moved = 0;
    watch_shortest = 0;
    watched.delete();
    watching = 1'b1;
  endtask

  task automatic stop_watch();
    wait_cycles(beat_cycle(15) + 2);
    watching = 1'b0;
    note($sformatf("%0d frames watched, %0d moved by a correction, the shortest %0d cycles", watch_frames, watch_moved,
                   watch_shortest));
  endtask

  function automatic void watch_strobe_seen();
    longint interval;
    if (watch_strobe >= 0) begin
      interval = cycle - watch_strobe;
      watch_frames++;
      if (watch_shortest == 0 || interval < watch_shortest) begin
        watch_shortest = interval;
      end
      if (interval * watch_step < 64'd4294967296 - watch_step * 2 || interval * watch_step > 64'd4294967296 + watch_step * 2) begin
        watch_moved++;
        note($sformatf("frame of the strobe in cycle %0d: %0d cycles", watch_strobe, interval));
      end
      if (interval < longint'(beat_cycle(15) + 1)) begin
        fail($sformatf("the frame of the strobe in cycle %0d ended after %0d cycles, at the next strobe; a whole frame at LANES = %0d takes %0d cycles, channel 15 in cycle %0d",
                       watch_strobe, interval, lanes, beat_cycle(15) + 1, beat_cycle(15)));
      end
      if (interval < half_frame_cycles()) begin
        fail($sformatf("the frame of the strobe in cycle %0d lasted %0d cycles, less than half a frame period (%0.2f cycles at FRAME_STEP 0x%08h)",
                       watch_strobe, interval, 2147483648.0 / real'(watch_step), watch_step));
      end
    end
    watch_strobe = cycle;
    watched.push_back('{strobe: cycle, beats: 0, reported: 1'b0, time_value: '0});
  endfunction

  function automatic void watch_beat_seen();
    int channel;
    longint due;
    if (watched.size() == 0) begin
      if (watch_strobe >= 0) begin
        fail($sformatf("beat of out_chan %0d in cycle %0d, with no frame due", out_chan, cycle));
      end
      return;
    end
    channel = watched[0].beats;
    due = watched[0].strobe + longint'(beat_cycle(channel));
    if ((out_chan !== 4'(channel) || out_last !== (channel == 15) || cycle != due) && !watched[0].reported) begin
      watched[0].reported = 1'b1;
      fail($sformatf("beat in cycle %0d of the frame of the strobe in cycle %0d carries out_chan %0d, out_last %0d; expected channel %0d in cycle %0d, out_last %0d",
                     cycle, watched[0].strobe, out_chan, out_last, channel, due, channel == 15));
    end
    if (channel == 0) begin
      watched[0].time_value = out_time;
    end else if (out_time !== watched[0].time_value && !watched[0].reported) begin
      watched[0].reported = 1'b1;
      fail($sformatf("out_time 0x%016h on the beat of channel %0d of the frame of the strobe in cycle %0d, 0x%016h on its channel 0",
                     out_time, channel, watched[0].strobe, watched[0].time_value));
    end
    watched[0].beats++;
    if (watched[0].beats == 16) begin
      void'(watched.pop_front());
    end
  endfunction

  always @(negedge clk_core) begin
    #0.1;
    if (watching) begin
      while (watched.size() > 0 && cycle > watched[0].strobe + longint'(beat_cycle(15))) begin
        fail($sformatf("the frame of the strobe in cycle %0d sent %0d of its 16 beats, channels %0d to 15 missing",
                       watched[0].strobe, watched[0].beats, watched[0].beats));
        void'(watched.pop_front());
      end
      if (out_wck_strobe === 1'b1) begin
        watch_strobe_seen();
      end
      if (out_valid === 1'b1 && out_ready === 1'b1) begin
        watch_beat_seen();
      end
    end
  end

  // Phase corrections in STOPPED, each applied whole at the next tick. A
  // pulse edge comes d cycles after a tick, for each d of the list, one
  // pulse every five frames so that the phase left at the tick varies.
  task automatic sweep_pulses(int first, int last, int rounds);
    for (int round = 0; round < rounds; round++) begin
      for (int offset = first; offset <= last; offset++) begin
        next_frame(offset - 5);
        send_pulse(32'(offset), {32'd0, 32'(offset)});
        repeat (4) begin
          next_frame(10);
        end
      end
    end
  endtask

  task automatic corrections_in_stopped(logic [31:0] step, int first, int last);
    logic [2:0] state;
    logic [31:0] status;
    power_up();
    reg_write(IDLE_FRAMES_ADDRESS, 32'h0000_FFFF);
    reg_write(FRAME_STEP_ADDRESS, step);
    reg_write(REF_PHASE_ADDRESS, 32'h0);
    reg_write(CTRL_ADDRESS, CTRL_REF_ALIGN);
    repeat (3) begin
      next_frame(10);
    end
    read_state(state, status);
    if (status !== 32'h0000_0010) begin
      fail($sformatf("bench: STATUS 0x%08h with CTRL.enable clear, expected STOPPED (0x00000010)", status));
    end
    start_watch(step);
    sweep_pulses(first, last, 2);
    stop_watch();
    if (watch_moved == 0) begin
      fail("bench: no correction moved a tick");
    end
  endtask

  // Item: LANES = 4 at 192 kHz, errors just under +1/2 frame
  task automatic run_lanes4_short_frame();
    expect_lanes(4);
    corrections_in_stopped(STEP_192K, 188, 204);
  endtask

  // Item: LANES = 8 at 48 kHz, edges around half a frame (781.25 cycles)
  task automatic run_half_frame_limit();
    expect_lanes(8);
    corrections_in_stopped(STEP_48K, 775, 788);
  endtask

  // One input frame without channel 5 at 192 kHz in and out, in PLAY with
  // the loop at its reset settings. The error steps by about one frame. It
  // must never grow past that step (plus 1/32 frame of stamp jitter), the
  // stream must stay in PLAY, and the loop must lock again: the last 100
  // frames of the 1,600 after the loss read |e| below LOCK_TOL and locked.

  localparam logic [12:0] LOOP_GAIN_OFFSET = 13'h01C;
  localparam logic [12:0] LOOP_SLEW_OFFSET = 13'h020;
  localparam logic [12:0] INCR_LO_OFFSET = 13'h044;
  localparam logic [12:0] INCR_HI_OFFSET = 13'h048;
  localparam logic [12:0] LOOP_ERROR_OFFSET = 13'h04C;
  localparam logic [31:0] LOCK_TOLERANCE = 32'h0010_0000;
  localparam logic [31:0] FRAME_ONE = 32'h0100_0000;
  localparam logic [31:0] STATUS_PLAY_LOCKED = 32'h0000_000B;

  localparam int LOOP_FRAMES = 1600;

  function automatic real frames_of(logic [31:0] error);
    return real'($signed(error)) / 16777216.0;
  endfunction

  function automatic longint magnitude(logic [31:0] error);
    longint value;
    value = longint'($signed(error));
    return value < 0 ? -value : value;
  endfunction

  task automatic drop_channel(int frame, int channel);
    forever begin
      @(negedge clk_ain);
      #0.01;
      if (ain_valid && ain_chan == 4'(channel) && frames_sent == frame) begin
        ain_valid = 1'b0;
        note($sformatf("channel %0d of input frame %0d left out", channel, frame));
        return;
      end
    end
  endtask

  task automatic run_loop_lost_frame();
    logic [2:0] state;
    logic [31:0] status;
    logic [31:0] error;
    logic [31:0] sticky;
    logic [31:0] incr_low;
    logic [31:0] incr_high;
    logic [31:0] step_error;
    longint largest;
    int steady;
    int lost_frame;
    int stepped;
    bit exceeded;
    power_up();
    expect_register(LOOP_GAIN_OFFSET, 32'h0000_0E06, "LOOP_GAIN at reset");
    expect_register(LOOP_SLEW_OFFSET, 32'h0100_0000, "LOOP_SLEW at reset");
    reg_write(FRAME_STEP_ADDRESS, STEP_192K);
    reg_write(TARGET_DELAY_ADDRESS, 32'd96);
    reg_write(IDLE_FRAMES_ADDRESS, 32'h0000_FFFF);
    reg_write(CTRL_ADDRESS, CTRL_ENABLE);
    start_source(EDGES_192K, 2);

    // locked in PLAY with |e| under 1/256 frame for 16 frames
    steady = 0;
    for (int frame = 0; frame < 3000 && steady < 16; frame++) begin
      next_frame(150);
      read_state(state, status);
      reg_read(LOOP_ERROR_OFFSET, error);
      steady = (status === STATUS_PLAY_LOCKED && magnitude(error) < 64'h1_0000) ? steady + 1 : 0;
    end
    if (steady < 16) begin
      fail($sformatf("bench: the stream did not settle in PLAY (STATUS 0x%08h, LOOP_ERROR 0x%08h)", status, error));
      return;
    end
    reg_write(STICKY_ADDRESS, 32'h1F);
    note($sformatf("PLAY, LOOP_ERROR %0.4f frames", frames_of(error)));

    // the lost frame
    lost_frame = frames_sent + 2;
    drop_channel(lost_frame, 5);
    largest = 0;
    stepped = -1;
    step_error = '0;
    exceeded = 1'b0;
    for (int frame = 0; frame < LOOP_FRAMES; frame++) begin
      next_frame(150);
      read_state(state, status);
      reg_read(LOOP_ERROR_OFFSET, error);
      if (state != PLAY || status[4] !== 1'b0) begin
        fail($sformatf("STATUS 0x%08h %0d frames after the lost frame, expected PLAY unmuted (0x00000003 or 0x0000000b); LOOP_ERROR %0.4f frames",
                       status, frame, frames_of(error)));
        break;
      end
      if (stepped < 0) begin
        if (magnitude(error) > 64'h80_0000) begin
          stepped = frame;
          step_error = error;
          note($sformatf("the error steps to %0.4f frames", frames_of(error)));
        end else if (frame >= 8) begin
          fail($sformatf("bench: no step of the loop error within 8 frames of the lost frame (LOOP_ERROR 0x%08h)", error));
          return;
        end
        continue;
      end
      if (magnitude(error) > largest) begin
        largest = magnitude(error);
      end
      if (!exceeded && magnitude(error) > magnitude(step_error) + 64'h8_0000) begin
        exceeded = 1'b1;
        reg_read(INCR_LO_OFFSET, incr_low);
        reg_read(INCR_HI_OFFSET, incr_high);
        fail($sformatf("LOOP_ERROR 0x%08h (%0.4f frames) %0d frames after the lost frame, past the step of %0.4f frames; INCR %0.6f",
                       error, frames_of(error), frame, frames_of(step_error),
                       real'({incr_high[10:0], incr_low}) / 1099511627776.0));
      end
      if (frame >= LOOP_FRAMES - 100) begin
        if (magnitude(error) >= longint'(LOCK_TOLERANCE) || status[3] !== 1'b1) begin
          fail($sformatf("not locked again %0d frames after the lost frame: LOOP_ERROR 0x%08h (%0.4f frames), STATUS 0x%08h, expected |e| under 1/16 frame and locked",
                         frame, error, frames_of(error), status));
          break;
        end
      end
    end
    reg_read(STICKY_ADDRESS, sticky);
    if ((sticky & 32'h8) == 0) begin
      fail($sformatf("bench: STICKY 0x%08h after the lost frame, no capture_error", sticky));
    end
    if ((sticky & WINDOW_LOST) != 0) begin
      fail($sformatf("STICKY 0x%08h after the lost frame, window_lost set", sticky));
    end
    note($sformatf("step %0.4f frames, largest |e| after it %0.4f frames", frames_of(step_error), real'(largest) / 16777216.0));
  endtask

  // Presentation time long after the last pulse
  // The check of R18 continued: out_time of every frame checked must be
  // ref_ptp + LATENCY_NS + ((t_n - ref_core_time) x NS_PER_CYCLE >> 24),
  // with the difference counted without a wrap. Core time is moved forward
  // by deposit to four frames before 2^32 and 2^33 cycles after the pulse in
  // STOPPED, then in IDLE to four frames before 2^44 cycles and to 15 years.

  localparam longint FIFTEEN_YEARS = 64'd35_502_300_000_000_000;

  task automatic move_core_time(longint blocks);
`ifdef FIX_BENCH_NETLIST
    if (blocks >= 64'h1000_0000) begin
      fail($sformatf("bench: a netlist deposit moves core time by less than 2^32 cycles, not 0x%0h blocks", blocks));
      return;
    end
    advance_core_time(28'(blocks));
`elsif FIX_BENCH_NO_DEPOSIT
    advance_core_time(28'(blocks));
`elsif FIX_BENCH_CORE_TIME_32
    advance_core_time(28'(blocks));
`else
    {dut.u_control.u_timer.time_top, dut.u_control.u_timer.time_high} =
        {dut.u_control.u_timer.time_top, dut.u_control.u_timer.time_high} + 52'(blocks);
`endif
  endtask

  task automatic run_lost_reference_long();
    logic [63:0] ptp;
    logic [63:0] expected;
    logic [127:0] product;
    longint pulse_cycle;
    longint moved;
    longint elapsed;
    longint offset;
    longint targets [4];
    string stages [4];
    bit stage_failed;
    bit calibrated;
    power_up();
    reg_write(FRAME_STEP_ADDRESS, STEP_192K);
    reg_write(IDLE_FRAMES_ADDRESS, 32'h0000_FFFF);
    reg_write(LATENCY_NS_ADDRESS, LATENCY);
    repeat (4) begin
      next_frame(200);
    end
    ptp = 64'h0000_1234_5678_9ABC;
    next_frame(200);
    send_pulse(32'h0102_0304, ptp);
    pulse_cycle = pulse_cycles[0];
    targets = '{64'd4294967296, 64'd8589934592, 64'd17592186044416, FIFTEEN_YEARS};
    stages = '{"2^32 cycles", "2^33 cycles", "2^44 cycles", "15 years"};
    moved = 0;
    offset = 0;
    calibrated = 1'b0;
    for (int stage = -1; stage < 4; stage++) begin
      if (stage == 2) begin
        reg_write(IDLE_FRAMES_ADDRESS, 32'd2);
        repeat (4) begin
          next_frame(200);
        end
        expect_register(STATUS_ADDRESS, 32'h0000_0034, "STATUS in IDLE");
      end
      if (stage >= 0) begin
        @(negedge clk_core);
        elapsed = cycle - pulse_cycle + moved;
        move_core_time((targets[stage] - 4 * 391 - elapsed) / 16);
        moved += (targets[stage] - 4 * 391 - elapsed) / 16 * 16;
        note($sformatf("core time moved to %0d cycles after the pulse", cycle - pulse_cycle + moved));
      end
      stage_failed = 1'b0;
      for (int frame = 0; frame < 10; frame++) begin
        next_frame(160);
        if (last_strobe() - 1 <= pulse_cycle) begin
          frame--;
          continue;
        end
        if (!frame_times.exists(last_strobe())) begin
          fail($sformatf("no beat of the frame of the strobe in cycle %0d", last_strobe()));
          continue;
        end
        elapsed = last_strobe() - 1 - pulse_cycle + moved;
        if (!calibrated) begin
          // the cycle counts of the port may lie a cycle or two off the core's
          for (longint shift = -3; shift <= 3; shift++) begin
            product = 128'(elapsed + shift) * 128'(NS_PER_CYCLE);
            if (frame_times[last_strobe()] == ptp + LATENCY + 64'(product >> 24)) begin
              offset = shift;
              calibrated = 1'b1;
            end
          end
          if (!calibrated) begin
            fail($sformatf("out_time 0x%016h of the first frame after the pulse is not ref_ptp + LATENCY_NS + elapsed x NS_PER_CYCLE for %0d cycles",
                           frame_times[last_strobe()], elapsed));
            return;
          end
        end
        product = 128'(elapsed + offset) * 128'(NS_PER_CYCLE);
        expected = ptp + LATENCY + 64'(product >> 24);
        note($sformatf("frame of strobe %0d: out_time 0x%016h, expected 0x%016h", last_strobe(), frame_times[last_strobe()],
                       expected));
        if (frame_times[last_strobe()] !== expected && !stage_failed) begin
          stage_failed = 1'b1;
          fail($sformatf("%s: out_time 0x%016h, expected 0x%016h, %0d cycles (%0.1f s) after the last pulse edge, %0.6f s %s",
                         stage >= 0 ? stages[stage] : "after the pulse", frame_times[last_strobe()], expected, elapsed,
                         real'(elapsed) * real'(NS_PER_CYCLE) / 16777216.0 * 1.0e-9,
                         frame_times[last_strobe()] < expected ? real'(expected - frame_times[last_strobe()]) * 1.0e-9
                                                               : real'(frame_times[last_strobe()] - expected) * 1.0e-9,
                         frame_times[last_strobe()] < expected ? "behind" : "ahead"));
        end
      end
    end
  endtask

  // R32: a start-up increment a few percent off
  // In LOCKING the stream re-centres whenever |e| reaches 2 frames, so with
  // an increment off by d the error runs up to 2 frames every 2 / d frames
  // until the loop has moved the increment itself. A re-centring shows as a
  // LOCKING frame with |e| of 1.5 to 4 frames and the next one under 0.5
  // (the start's own re-centring comes from further away).

  localparam logic [31:0] CTRL_ENABLE_DITHER = 32'h3;
  localparam logic [12:0] COEFFICIENT_WINDOW = 13'h1000;

  // The increment moves by at most LOOP_SLEW (2^-16 at reset) per frame, so
  // the 9.4% start-up error that the interface allows takes at least 6,161
  // frames to remove, and this run's 3.0% at least 1,983. From a one-frame
  // step the loop holds |e| under LOCK_TOL from frame 1,386 at these
  // settings, and lock takes 16 frames more; FILL ends at once, because the
  // read position has long passed first_frame. 8,000 frames covers that sum
  // of 7,563.
  localparam int START_PLAY_FRAMES = 8000;

  // The lock can come as the error crosses zero with the increment still
  // moving, and the error then swings as after a step of the writer
  // position, at most 0.96 frame, before it settles (Ratio loop). So the
  // first PLAY frames need only keep |e| under one frame, and the stream
  // must be locked, with |e| under LOCK_TOL, in every one of the 400 frames
  // after those 2,000.
  localparam int PLAY_SETTLE_FRAMES = 2000;
  localparam int PLAY_HOLD_FRAMES = 400;

  // A T16 taken after a gap spans 16 whole periods, so after a restart the
  // loop locks about 16 frames after the start, and FILL ends some 160 input
  // frames after the first new stamp. 1,920 frames (40 ms at 48 kHz) leaves
  // ten times that.
  localparam int STOP_CYCLES = 100000;
  localparam int RESTART_PLAY_FRAMES = 1920;
  localparam int RESTART_HOLD_FRAMES = 200;

  logic [31:0] coefficient_image [1024];
  logic [31:0] stream_status = STATUS_AFTER_RESET;
  logic [31:0] stream_error = '0;
  logic [42:0] stream_increment = INCREMENT_ONE;
  logic [42:0] lowest_increment = INCREMENT_ONE;
  logic [42:0] highest_increment = INCREMENT_ONE;
  int recentrings = 0;

  task automatic load_coefficients();
    logic [31:0] data;
    $readmemh("tests/cases/asrc_coefficients.hex", coefficient_image);
    if ($isunknown(coefficient_image[0]) || $isunknown(coefficient_image[1023])) begin
      fail("bench: no coefficient table in tests/cases/asrc_coefficients.hex");
      return;
    end
    for (int word = 0; word < 1024; word++) begin
      access(1'b1, 13'(COEFFICIENT_WINDOW + 4 * word), coefficient_image[word], data);
    end
    note("coefficient table loaded");
  endtask

  // power-up, coefficients, and the loop at its reset settings
  task automatic configure_stream(logic [31:0] step);
    power_up();
    expect_register(LOOP_GAIN_OFFSET, 32'h0000_0E06, "LOOP_GAIN at reset");
    expect_register(LOOP_SLEW_OFFSET, 32'h0100_0000, "LOOP_SLEW at reset");
    load_coefficients();
    reg_write(FRAME_STEP_ADDRESS, step);
    reg_write(TARGET_DELAY_ADDRESS, 32'd96);
    reg_write(IDLE_FRAMES_ADDRESS, 32'd1024);
    reg_write(CTRL_ADDRESS, CTRL_ENABLE_DITHER);
  endtask

  // Frame number frame of the source (from 0) starts delay clk_ain cycles
  // late, and the frames after it keep their period from there.
  task automatic delay_frame(int frame, int delay);
    wait (frames_sent == frame);
    next_start += delay;
    note($sformatf("input frame %0d starts %0d clk_ain cycles late", frame, delay));
  endtask

  // input frames per output frame of the bench's clocks
  function automatic real input_ratio(logic [31:0] step);
    return core_period * 4294967296.0 / real'(step) / (real'(source_period) * ain_period);
  endfunction

  function automatic real ratio_of(logic [42:0] increment);
    return real'(increment) / 1099511627776.0;
  endfunction

  function automatic void mark_stream_start();
    lowest_increment = stream_increment;
    highest_increment = stream_increment;
    recentrings = 0;
  endfunction

  // STATUS, LOOP_ERROR and INCR of the next frame, read from its cycle 150
  task automatic read_stream_frame();
    logic [2:0] previous_state;
    logic [31:0] previous_error;
    logic [31:0] low;
    logic [31:0] high;
    previous_state = stream_status[2:0];
    previous_error = stream_error;
    next_frame(150);
    access(1'b0, STATUS_ADDRESS, '0, stream_status);
    access(1'b0, LOOP_ERROR_OFFSET, '0, stream_error);
    access(1'b0, INCR_LO_OFFSET, '0, low);
    access(1'b0, INCR_HI_OFFSET, '0, high);
    stream_increment = {high[10:0], low};
    note($sformatf("%s%s, LOOP_ERROR %0.4f frames, INCR %0.6f", state_name(stream_status[2:0]),
                   stream_status[4] ? ", muted" : "", frames_of(stream_error), ratio_of(stream_increment)));
    if (stream_increment < lowest_increment) begin
      lowest_increment = stream_increment;
    end
    if (stream_increment > highest_increment) begin
      highest_increment = stream_increment;
    end
    if (previous_state == LOCKING && stream_status[2:0] == LOCKING && magnitude(previous_error) >= 64'h180_0000
        && magnitude(previous_error) < 64'h400_0000 && magnitude(stream_error) < 64'h80_0000) begin
      recentrings++;
      note($sformatf("re-centring %0d", recentrings));
    end
  endtask

  function automatic string stream_summary();
    return $sformatf("STATUS 0x%08h (%s%s%s), LOOP_ERROR 0x%08h (%0.4f frames), INCR 0x%011h (%0.6f, %0.6f to %0.6f since the start), %0d re-centrings",
                     stream_status, state_name(stream_status[2:0]), stream_status[3] ? ", locked" : "",
                     stream_status[4] ? ", muted" : "", stream_error, frames_of(stream_error), stream_increment,
                     ratio_of(stream_increment), ratio_of(lowest_increment), ratio_of(highest_increment), recentrings);
  endfunction

  function automatic bit playing();
    return stream_status[2:0] == PLAY && stream_status[4] == 1'b0;
  endfunction

  // Every frame of the hold must play, locked with |e| under LOCK_TOL.
  task automatic hold_play(int frames, string what);
    logic [31:0] sticky;
    reg_write(STICKY_ADDRESS, 32'h1F);
    for (int frame = 1; frame <= frames; frame++) begin
      read_stream_frame();
      if (!playing() || stream_status[3] !== 1'b1 || magnitude(stream_error) >= longint'(LOCK_TOLERANCE)) begin
        fail($sformatf("%s, then in frame %0d of PLAY %s; expected PLAY unmuted and locked with |LOOP_ERROR| under LOCK_TOL",
                       what, frame, stream_summary()));
        return;
      end
    end
    reg_read(STICKY_ADDRESS, sticky);
    if ((sticky & WINDOW_LOST) != 0) begin
      fail($sformatf("%s, and STICKY reads 0x%08h after %0d frames in PLAY, window_lost set", what, sticky, frames));
    end
  endtask

  // PLAY unmuted with |e| under one frame while the loop settles
  task automatic settle_play(int frames, string what);
    for (int frame = 1; frame <= frames; frame++) begin
      read_stream_frame();
      if (!playing() || magnitude(stream_error) >= longint'(FRAME_ONE)) begin
        fail($sformatf("%s, then in frame %0d of PLAY %s; expected PLAY unmuted with |LOOP_ERROR| under one frame",
                       what, frame, stream_summary()));
        return;
      end
    end
  endtask

  // The start with the first T16, its window stretched by a late frame, and
  // the way to PLAY from there.
  task automatic run_start_late_frame(int wanted_lanes);
    logic [31:0] period;
    logic [42:0] startup;
    real ratio;
    int played;
    expect_lanes(wanted_lanes);
    configure_stream(STEP_192K);
    start_source(EDGES_192K, 2);
    delay_frame(6, EDGES_192K / 2);
    for (int frame = 0; frame < 60 && stream_status[2:0] == STOPPED; frame++) begin
      read_stream_frame();
    end
    if (stream_status[2:0] != LOCKING) begin
      fail($sformatf("bench: the stream did not start on %0d input frames (STATUS 0x%08h)", frames_completed,
                     stream_status));
      return;
    end

    // the start-up increment from the stretched T16
    reg_read(INPUT_PERIOD_ADDRESS, period);
    if (period[19:0] < 20'd6441 || period[19:0] > 20'd6450) begin
      fail($sformatf("bench: INPUT_PERIOD reads %0d at the start, expected about 6,445 (16.5 input frame periods)",
                     period[19:0]));
      return;
    end
    startup = startup_increment(period[19:0], STEP_192K);
    ratio = input_ratio(STEP_192K);
    note($sformatf("start with T16 %0d: INCR 0x%011h (%0.6f), %0.2f%% below the input's %0.6f", period[19:0],
                   stream_increment, ratio_of(stream_increment), 100.0 * (1.0 - ratio_of(stream_increment) / ratio), ratio));
    if (stream_increment !== startup) begin
      fail($sformatf("the start set INCR 0x%011h, expected 2^76 / (FRAME_STEP x T16) = 0x%011h for INPUT_PERIOD %0d",
                     stream_increment, startup, period[19:0]));
    end
    mark_stream_start();

    // PLAY within the bound
    played = -1;
    for (int frame = 1; frame <= START_PLAY_FRAMES; frame++) begin
      read_stream_frame();
      if (stream_status[2:0] == STOPPED || stream_status[2:0] == IDLE) begin
        fail($sformatf("%0d output frames after the start %s; expected LOCKING, FILL and PLAY on a steady input", frame,
                       stream_summary()));
        return;
      end
      if (playing()) begin
        played = frame;
        break;
      end
    end
    if (played < 0) begin
      fail($sformatf("%0d output frames after a start with INCR 0x%011h, %0.2f%% below the input's ratio: %s; expected PLAY unmuted",
                     START_PLAY_FRAMES, startup, 100.0 * (1.0 - ratio_of(startup) / ratio), stream_summary()));
      return;
    end
    note($sformatf("PLAY %0d output frames after the start", played));
    reg_write(STICKY_ADDRESS, 32'h1F);
    settle_play(PLAY_SETTLE_FRAMES, $sformatf("PLAY %0d output frames after the start", played));
    if (failures == 0) begin
      hold_play(PLAY_HOLD_FRAMES, $sformatf("PLAY %0d output frames after the start and %0d more", played,
                                            PLAY_SETTLE_FRAMES));
    end
  endtask

  // 48 kHz in PLAY, clk_ain stopped for 100,000 clk_core cycles with channel
  // 7 of a frame on the port, then the input goes on where it stopped. The
  // stop is a gap, so the stream must start again with a new T16 and play.
  task automatic run_clock_stop_restart();
    logic [31:0] period;
    int steady;
    int left;
    int played;
    configure_stream(STEP_48K);
    start_source(EDGES_48K, 2);
    steady = 0;
    for (int frame = 0; frame < 600 && steady < 16; frame++) begin
      read_stream_frame();
      steady = stream_status === STATUS_PLAY_LOCKED ? steady + 1 : 0;
    end
    if (steady < 16) begin
      fail($sformatf("bench: the stream did not settle in PLAY (%s)", stream_summary()));
      return;
    end

    // the stop
    wait (next_channel == 8);
    ain_held = 1'b1;
    note($sformatf("clk_ain stops in input frame %0d with channel 7 on the port", frames_sent));
    wait_cycles(STOP_CYCLES);
    ain_held = 1'b0;
    note("clk_ain restarts");

    // out of PLAY, a new start and PLAY again
    left = -1;
    played = -1;
    period = '0;
    for (int frame = 1; frame <= RESTART_PLAY_FRAMES; frame++) begin
      read_stream_frame();
      if (left < 0) begin
        if (!playing()) begin
          left = frame;
        end else if (frame >= 8) begin
          fail($sformatf("%0d output frames after clk_ain restarted from a stop of %0d cycles, a gap: %s; expected a new start through STOPPED",
                         frame, STOP_CYCLES, stream_summary()));
          return;
        end
        continue;
      end
      if (period == '0 && stream_status[2:0] == LOCKING) begin
        reg_read(INPUT_PERIOD_ADDRESS, period);
        note($sformatf("start with T16 %0d: INCR 0x%011h (%0.6f), the input's ratio %0.6f", period[19:0],
                       stream_increment, ratio_of(stream_increment), input_ratio(STEP_48K)));
        mark_stream_start();
      end
      if (playing()) begin
        played = frame;
        break;
      end
    end
    if (played < 0) begin
      fail($sformatf("%0d output frames after clk_ain restarted: %s, start-up T16 %0d; expected PLAY unmuted",
                     RESTART_PLAY_FRAMES, stream_summary(), period[19:0]));
      return;
    end
    note($sformatf("PLAY %0d output frames after the restart", played));
    hold_play(RESTART_HOLD_FRAMES, $sformatf("PLAY %0d output frames after clk_ain restarted", played));
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("limit_ns=%f", limit_ns));
    verbose = $test$plusargs("verbose");
    #1;
    case (test_name)
      "r15_sticky_reset_phase0": run_sticky_reset(1'b1);
      "r15_sticky_reset_phase1": run_sticky_reset(1'b0);
      "r16_long_stop": run_long_stop();
      "r16_restart_short": run_restart_short();
      "r16_idle_wake": run_idle_wake();
      "r17_reenable_play": run_reenable_play();
      "r17_reenable_stopped": run_reenable_stopped();
      "r18_lost_reference": run_lost_reference();
      "r19_overflow_last": run_overflow_last();
      "r19_overflow_owed": run_overflow_owed();
      "i1_early_channel0": run_early_channel0();
      "i2_long_stop_fill": run_long_stop_fill();
      "i5_reenter_stopped": run_reenter_stopped();
      "i6_loop_error_reset_power": run_loop_error_power();
      "i6_loop_error_reset_core": run_loop_error_core();
      "i7_enable_cut": run_enable_cut();
      "i3_lanes4_short_frame": run_lanes4_short_frame();
      "i3_half_frame_limit": run_half_frame_limit();
      "i4_loop_lost_frame": run_loop_lost_frame();
      "i8_lost_reference_long": run_lost_reference_long();
      "r32_start_late_frame": run_start_late_frame(8);
      "r32_start_late_frame_lanes4": run_start_late_frame(4);
      "r32_clock_stop_restart": run_clock_stop_restart();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    $display("run %s: %0d frames in, %0d strobes, %0d pulses, %0.1f us simulated", test_name, frames_completed,
             strobe_count, pulse_cycles.size(), $realtime / 1000.0);
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL: run %s: %0d failures, the first at cycle %0d: %s", test_name, failures,
             first_failure_cycle, first_failure);
    end
  end

endmodule
