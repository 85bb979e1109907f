`timescale 1ns/1ps

// Testbench classes: configuration master, audio source, output checks and tests
package asrc_tb_pkg;
  import asrc_pkg::*;
  import asrc_model_pkg::*;

  // register map
  localparam logic [12:0] ID_ADDRESS = 13'h000;
  localparam logic [12:0] CTRL_ADDRESS = 13'h004;
  localparam logic [12:0] STATUS_ADDRESS = 13'h008;
  localparam logic [12:0] STICKY_ADDRESS = 13'h00C;
  localparam logic [12:0] FRAME_STEP_ADDRESS = 13'h010;
  localparam logic [12:0] TARGET_DELAY_ADDRESS = 13'h014;
  localparam logic [12:0] IDLE_FRAMES_ADDRESS = 13'h018;
  localparam logic [12:0] LOOP_GAIN_ADDRESS = 13'h01C;
  localparam logic [12:0] LOOP_SLEW_ADDRESS = 13'h020;
  localparam logic [12:0] RATIO_LO_ADDRESS = 13'h024;
  localparam logic [12:0] RATIO_HI_ADDRESS = 13'h028;
  localparam logic [12:0] REF_PHASE_ADDRESS = 13'h02C;
  localparam logic [12:0] PHASE_SLEW_ADDRESS = 13'h030;
  localparam logic [12:0] NS_PER_CYCLE_ADDRESS = 13'h034;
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
  localparam logic [12:0] WINDOW_EVEN = 13'h1000;

  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_DITHER = 32'h2;
  localparam logic [31:0] CTRL_MANUAL = 32'h4;
  localparam logic [31:0] CTRL_REF_ALIGN = 32'h8;

  localparam int STICKY_FRAME_DROPPED = 0;
  localparam int STICKY_CAPTURE_ERROR = 3;
  localparam int STICKY_WINDOW_LOST = 4;

  localparam logic [2:0] STOPPED = STREAM_STOPPED;
  localparam logic [2:0] LOCKING = STREAM_LOCKING;
  localparam logic [2:0] FILL = STREAM_FILL;
  localparam logic [2:0] PLAY = STREAM_PLAY;
  localparam logic [2:0] IDLE = STREAM_IDLE;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int FIRST_BEAT = RESULT_CYCLE + 1;
  localparam int READ_CYCLE = 150;
  localparam int MAX_SOURCE_FRAMES = 2048;
  localparam int MAX_SEGMENTS = 16;
  localparam real AIN_HZ = 24.576e6;
  localparam int LONG_IDLE_FRAMES = 4100;
  localparam logic [31:0] BURST_STEP = 32'h4000_0000;

  // Set while the block must be idle with no window access, so that every
  // SRAM is deselected and its clock stopped (asrc_tb_sram_watch).
  bit srams_quiet = 1'b0;

  class asrc_errors;
    static int count = 0;
    static string test_name = "";

    static function void report(string text);
      count++;
      $display("ERROR at %0.3f ns: %s", $realtime, text);
      if (count >= 25) begin
        $display("BENCH FAIL: %0d errors in test %s", count, test_name);
        $finish;
      end
    endfunction
  endclass

  // AXI4-Lite master on clk_cfg_out. Slave outputs are sampled in the middle
  // of every clk_core cycle, so the value seen at a clk_cfg_out edge is the
  // one from before that edge. Inputs change 1 ns after the edge.
  class asrc_axi_master;
    virtual asrc_tb_if vif;
    logic awready_seen = 1'b0;
    logic wready_seen = 1'b0;
    logic bvalid_seen = 1'b0;
    logic [1:0] bresp_seen = 2'b00;
    logic arready_seen = 1'b0;
    logic rvalid_seen = 1'b0;
    logic [31:0] rdata_seen = '0;
    logic [1:0] rresp_seen = 2'b00;
    int timeout_cycles = 400;
    int response_delay = 0;
    int write_outstanding = 0;
    int read_outstanding = 0;
    logic [1:0] write_responses [$];
    logic [33:0] read_responses [$];
    int b_wait = 0;
    logic b_held = 1'b0;
    logic [1:0] b_held_resp = 2'b00;
    int r_wait = 0;
    logic r_held = 1'b0;
    logic [33:0] r_held_value = '0;

    function new(virtual asrc_tb_if bus);
      vif = bus;
    endfunction

    task start();
      fork
        sample_loop();
        write_response_loop();
        read_response_loop();
      join_none
    endtask

    task sample_loop();
      forever begin
        @(negedge vif.clk_core);
        awready_seen = vif.cfg_awready;
        wready_seen = vif.cfg_wready;
        bvalid_seen = vif.cfg_bvalid;
        bresp_seen = vif.cfg_bresp;
        arready_seen = vif.cfg_arready;
        rvalid_seen = vif.cfg_rvalid;
        rdata_seen = vif.cfg_rdata;
        rresp_seen = vif.cfg_rresp;
      end
    endtask

    task write_response_loop();
      forever begin
        @(posedge vif.clk_cfg_out);
        if (b_held && !(bvalid_seen && bresp_seen == b_held_resp)) begin
          asrc_errors::report("AXI write response changed while bready was low");
        end
        if (bvalid_seen && vif.cfg_bready) begin
          if (write_outstanding == 0) begin
            asrc_errors::report("AXI write response without an accepted write");
          end else begin
            write_outstanding--;
            write_responses.push_back(bresp_seen);
          end
        end
        b_held = bvalid_seen && !vif.cfg_bready;
        b_held_resp = bresp_seen;
        b_wait = b_held ? b_wait + 1 : 0;
        #1;
        vif.drive_cfg_bready = (response_delay == 0) || (b_wait >= response_delay);
      end
    endtask

    task read_response_loop();
      forever begin
        @(posedge vif.clk_cfg_out);
        if (r_held && !(rvalid_seen && {rresp_seen, rdata_seen} == r_held_value)) begin
          asrc_errors::report("AXI read response changed while rready was low");
        end
        if (rvalid_seen && vif.cfg_rready) begin
          if (read_outstanding == 0) begin
            asrc_errors::report("AXI read response without an accepted read");
          end else begin
            read_outstanding--;
            read_responses.push_back({rresp_seen, rdata_seen});
          end
        end
        r_held = rvalid_seen && !vif.cfg_rready;
        r_held_value = {rresp_seen, rdata_seen};
        r_wait = r_held ? r_wait + 1 : 0;
        #1;
        vif.drive_cfg_rready = (response_delay == 0) || (r_wait >= response_delay);
      end
    endtask

    task write_start(logic [12:0] address, logic [31:0] data, logic [3:0] strobe);
      int cycles;
      cycles = 0;
      @(posedge vif.clk_cfg_out);
      #1;
      vif.drive_cfg_awvalid = 1'b1;
      vif.drive_cfg_awaddr = address;
      vif.drive_cfg_wvalid = 1'b1;
      vif.drive_cfg_wdata = data;
      vif.drive_cfg_wstrb = strobe;
      forever begin
        @(posedge vif.clk_cfg_out);
        if (awready_seen != wready_seen) begin
          asrc_errors::report("AXI awready and wready differ");
        end
        if (awready_seen && wready_seen) begin
          write_outstanding++;
          break;
        end
        if (++cycles > timeout_cycles) begin
          asrc_errors::report($sformatf("AXI write to 0x%04h not accepted", address));
          break;
        end
      end
      #1;
      vif.drive_cfg_awvalid = 1'b0;
      vif.drive_cfg_wvalid = 1'b0;
    endtask

    task write_finish(output logic [1:0] response);
      int cycles;
      cycles = 0;
      response = 2'b11;
      while (write_responses.size() == 0) begin
        @(posedge vif.clk_cfg_out);
        if (++cycles > timeout_cycles) begin
          asrc_errors::report("AXI write response missing");
          return;
        end
      end
      response = write_responses.pop_front();
    endtask

    task read_start(logic [12:0] address);
      int cycles;
      cycles = 0;
      @(posedge vif.clk_cfg_out);
      #1;
      vif.drive_cfg_arvalid = 1'b1;
      vif.drive_cfg_araddr = address;
      forever begin
        @(posedge vif.clk_cfg_out);
        if (arready_seen) begin
          read_outstanding++;
          break;
        end
        if (++cycles > timeout_cycles) begin
          asrc_errors::report($sformatf("AXI read of 0x%04h not accepted", address));
          break;
        end
      end
      #1;
      vif.drive_cfg_arvalid = 1'b0;
    endtask

    task read_finish(output logic [31:0] data, output logic [1:0] response);
      int cycles;
      logic [33:0] entry;
      cycles = 0;
      data = '0;
      response = 2'b11;
      while (read_responses.size() == 0) begin
        @(posedge vif.clk_cfg_out);
        if (++cycles > timeout_cycles) begin
          asrc_errors::report("AXI read response missing");
          return;
        end
      end
      entry = read_responses.pop_front();
      data = entry[31:0];
      response = entry[33:32];
    endtask

    task write(logic [12:0] address, logic [31:0] data, logic [3:0] strobe, output logic [1:0] response);
      write_start(address, data, strobe);
      write_finish(response);
    endtask

    task read(logic [12:0] address, output logic [31:0] data, output logic [1:0] response);
      read_start(address);
      read_finish(data, response);
    endtask

    // a write and a read offered in one cycle; the read waits for the write's response
    task write_and_read(logic [12:0] write_address, logic [31:0] data, logic [12:0] read_address,
                        output logic [1:0] write_response, output logic [31:0] read_data,
                        output logic [1:0] read_response);
      int cycles;
      bit write_taken;
      bit read_taken;
      bit response_seen;
      cycles = 0;
      write_taken = 1'b0;
      read_taken = 1'b0;
      response_seen = 1'b0;
      @(posedge vif.clk_cfg_out);
      #1;
      vif.drive_cfg_awvalid = 1'b1;
      vif.drive_cfg_awaddr = write_address;
      vif.drive_cfg_wvalid = 1'b1;
      vif.drive_cfg_wdata = data;
      vif.drive_cfg_wstrb = 4'hF;
      vif.drive_cfg_arvalid = 1'b1;
      vif.drive_cfg_araddr = read_address;
      while (!(write_taken && read_taken)) begin
        @(posedge vif.clk_cfg_out);
        if (!write_taken && awready_seen && wready_seen) begin
          write_outstanding++;
          write_taken = 1'b1;
        end
        if (!read_taken && arready_seen) begin
          if (!response_seen) begin
            asrc_errors::report("AXI read accepted before the response of the write offered with it");
          end
          read_outstanding++;
          read_taken = 1'b1;
        end
        if (write_taken && bvalid_seen && vif.cfg_bready) begin
          response_seen = 1'b1;
        end
        #1;
        if (write_taken) begin
          vif.drive_cfg_awvalid = 1'b0;
          vif.drive_cfg_wvalid = 1'b0;
        end
        if (read_taken) begin
          vif.drive_cfg_arvalid = 1'b0;
        end
        if (++cycles > timeout_cycles) begin
          asrc_errors::report("AXI write and read offered together not both accepted");
          vif.drive_cfg_awvalid = 1'b0;
          vif.drive_cfg_wvalid = 1'b0;
          vif.drive_cfg_arvalid = 1'b0;
          break;
        end
      end
      write_finish(write_response);
      read_finish(read_data, read_response);
    endtask
  endclass

  // registers read once per frame
  typedef struct packed {
    logic [31:0] frame_pos;
    logic [31:0] status;
    logic [42:0] incr;
    logic [31:0] loop_error;
    logic [31:0] frame_count;
    logic [31:0] write_frame;
    logic [63:0] mac_count;
    logic [63:0] strobes;
    logic [19:0] input_period;
  } tick_status_t;

  class asrc_bench;
    virtual asrc_tb_if vif;
    asrc_axi_master axi;
    asrc_model model;
    string test_name;
    real core_period;
    real ain_period;
    logic [31:0] coefficient_image [1024];

    // configuration as last written
    bit checks_armed = 1'b0;
    bit dither_on = 1'b0;
    logic [7:0] target_delay = 8'd96;
    logic [31:0] loop_slew = 32'h0100_0000;
    logic [31:0] frame_step = 32'h0029_F16B;
    logic [31:0] phase_slew = 32'h0010_0000;

    // audio source
    bit source_on = 1'b0;
    real source_period = 512.0;
    real source_next_start = 0.0;
    longint ain_cycle = 0;
    int source_channel = -1;
    bit source_gap = 1'b0;
    int source_id = 0;
    int source_count = 0;
    bit force_start = 1'b0;
    logic [2:0] release_request = 3'b000;
    logic [28:0] manual_samples [$];
    logic [15:0][23:0] source_samples [MAX_SOURCE_FRAMES];
    real source_stamp [MAX_SOURCE_FRAMES];
    int stamp_index [MAX_SOURCE_FRAMES];
    int source_segment [MAX_SOURCE_FRAMES];
    bit source_whole [MAX_SOURCE_FRAMES];

    // input frame index of the design, and the source frame it holds
    int index_source [int];
    int next_index = 0;
    bit mapping_hold = 1'b0;
    int pending_sources [$];

    // stream segments: a played window must lie in the segment current at its tick
    int segment = 0;
    longint segment_first_tick [MAX_SEGMENTS];

    // ticks and output beats
    int tick_count = 0;
    longint tick_cycle [int];
    longint strobes_since_core_reset = 0;
    bit strobe_before = 1'b0;
    int ready_mode = 0;
    int ready_low_percent = 30;
    bit last_beat_held = 1'b0;
    int last_beat_tick = 0;
    int ready_return_cycle = 0;
    bit ready_now = 1'b1;
    bit frame_open = 1'b0;
    int frame_tick = 0;
    int frame_next_channel = 0;
    bit frame_stalled = 1'b0;
    logic [15:0][23:0] frame_data = '0;
    logic [63:0] frame_time_value = '0;
    bit beat_held = 1'b0;
    logic [92:0] beat_held_value = '0;
    int worst_frame_cycles = 0;
    int timed_frames = 0;
    logic [15:0][23:0] frame_samples [int];
    logic [63:0] frame_times [int];
    int unchecked_ticks [$];
    real cfg_edge_before = 0.0;

    // per-frame reads and frame checks
    tick_status_t tick_status [int];
    longint mac_count = 0;
    logic [6:0] last_sequence = '0;
    bit status_known = 1'b0;
    int last_status_tick = 0;
    bit expect_play = 1'b0;
    int played_frames = 0;
    int silent_frames = 0;
    int first_play_tick = 0;
    int last_play_tick = 0;
    bit frame_count_checked = 1'b1;
    int low_edge_frames = 0;
    int high_edge_frames = 0;
    int saturated_high = 0;
    int unverified_frames = 0;
    int saturated_low = 0;
    bit first_done = 1'b0;
    int steady_from = 0;
    bit verbose = 1'b0;
    longint pulse_cycle = 0;
    logic [63:0] pulse_ptp = '0;

    function new(virtual asrc_tb_if bus, string name, real core_ns, real ain_ns);
      vif = bus;
      test_name = name;
      core_period = core_ns;
      ain_period = ain_ns;
      axi = new(bus);
      model = new();
      segment_first_tick[0] = 0;
      asrc_errors::test_name = name;
    endfunction

    task start();
      axi.start();
      fork
        source_loop();
        core_loop();
        cfg_clock_loop();
      join_none
    endtask

    // verdict
    task finish_run();
      settle_frames(1'b1);
      if (asrc_errors::count == 0) begin
        $display("test %s: %0d frames played and checked, %0d silent, %0d unread around a disruption", test_name,
                 played_frames, silent_frames, unverified_frames);
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors in test %s", asrc_errors::count, test_name);
      end
      $finish;
    endtask

    // audio source
    function logic [15:0][23:0] make_samples(int id);
      logic [15:0][23:0] samples;
      real amplitude;
      real step;
      for (int channel = 0; channel < 16; channel++) begin
        amplitude = 8388607.0 * (0.8 - 0.045 * channel);
        step = 2.0 * 3.14159265358979 * (0.011 + 0.023 * channel);
        samples[channel] = 24'($rtoi(amplitude * $sin(step * id + channel)));
      end
      // near silence exercises rounding and dither, a full-scale square wave saturation
      samples[13] = 24'($rtoi(300.0 * $sin(0.05 * id)));
      samples[15] = ((id / 5) % 2 == 1) ? 24'h7FFFFF : 24'h800000;
      return samples;
    endfunction

    function void map_source(int id);
      index_source[next_index] = id;
      next_index = (next_index + 1) & 16'hFFFF;
    endfunction

    function void source_complete(int id);
      if (!source_whole[id]) begin
        return;
      end
      if (mapping_hold) begin
        pending_sources.push_back(id);
      end else begin
        map_source(id);
      end
    endfunction

    // Samples go out one every other clk_ain cycle, driven on the falling
    // edge. A reset is released here too, so that channel 0 of a new frame
    // can be taken at the first clk_ain edge after it.
    task source_loop();
      forever begin
        @(negedge vif.clk_ain);
        ain_cycle++;
        vif.drive_ain_valid = 1'b0;
        if (release_request != 3'b000) begin
          if (release_request[0]) begin
            vif.drive_rst_core_n = 1'b1;
          end
          if (release_request[1]) begin
            vif.drive_rst_ain_n = 1'b1;
          end
          if (release_request[2]) begin
            vif.drive_rst_cfg_n = 1'b1;
          end
          release_request = 3'b000;
          force_start = source_on;
        end
        if (source_channel < 0 && source_on && (force_start || real'(ain_cycle) >= source_next_start)) begin
          source_id = source_count;
          source_count++;
          if (source_count >= MAX_SOURCE_FRAMES) begin
            asrc_errors::report("source frame table full");
            source_count = 0;
          end
          source_samples[source_id] = make_samples(source_id);
          source_segment[source_id] = segment;
          source_whole[source_id] = 1'b1;
          source_channel = 0;
          source_gap = 1'b0;
          if (force_start) begin
            source_next_start = real'(ain_cycle) + source_period;
          end else begin
            source_next_start = source_next_start + source_period;
          end
          force_start = 1'b0;
        end
        if (source_channel < 0 && manual_samples.size() > 0) begin
          if (!source_gap) begin
            vif.drive_ain_valid = 1'b1;
            {vif.drive_ain_chan, vif.drive_ain_data} = manual_samples[0][27:0];
            source_gap = manual_samples[0][28];
            void'(manual_samples.pop_front());
          end else begin
            source_gap = 1'b0;
          end
        end else if (source_channel >= 0) begin
          if (!source_gap) begin
            vif.drive_ain_valid = 1'b1;
            vif.drive_ain_chan = 4'(source_channel);
            vif.drive_ain_data = source_samples[source_id][source_channel];
            if (!vif.rst_ain_n || !vif.rst_core_n) begin
              source_whole[source_id] = 1'b0;
            end
            if (source_channel == 0) begin
              source_stamp[source_id] = $realtime + 1.5 * ain_period;
              stamp_index[source_id] = mapping_hold ? -1 : next_index;
            end
            if (source_channel == 15) begin
              source_complete(source_id);
              source_channel = -1;
            end else begin
              source_channel++;
            end
          end
          source_gap = !source_gap;
        end
      end
    endtask

    task start_source(real rate, real ppm);
      steady_from = source_count + 1;
      source_period = AIN_HZ / (rate * (1.0 + ppm * 1.0e-6));
      source_next_start = real'(ain_cycle) + 2.0;
      source_on = 1'b1;
    endtask

    task stop_source();
      source_on = 1'b0;
      while (source_channel >= 0) begin
        @(negedge vif.clk_ain);
      end
    endtask

    function real output_period_cycles();
      return 4294967296.0 / real'(frame_step);
    endfunction

    function real input_period_cycles();
      return source_period * ain_period / core_period;
    endfunction

    // outputs, sampled in the middle of each clk_core cycle
    task core_loop();
      forever begin
        @(negedge vif.clk_core);
        if (vif.out_wck_strobe) begin
          if (strobe_before && checks_armed) begin
            asrc_errors::report("out_wck_strobe high for more than one cycle");
          end
          tick_count++;
          tick_cycle[tick_count] = vif.core_cycle;
          strobes_since_core_reset++;
        end
        strobe_before = vif.out_wck_strobe;
        if (checks_armed && (!vif.rst_core_n || !vif.rst_cfg_n)) begin
          if (vif.cfg_awready || vif.cfg_wready || vif.cfg_arready || vif.cfg_bvalid || vif.cfg_rvalid) begin
            asrc_errors::report($sformatf("configuration port handshakes in reset (aw %b w %b ar %b b %b r %b)",
                                          vif.cfg_awready, vif.cfg_wready, vif.cfg_arready, vif.cfg_bvalid,
                                          vif.cfg_rvalid));
          end
        end
        if (!vif.rst_core_n) begin
          if (checks_armed && (vif.out_valid || vif.out_wck_strobe)) begin
            asrc_errors::report("out_valid or out_wck_strobe high during the core reset");
          end
          frame_open = 1'b0;
          beat_held = 1'b0;
          strobes_since_core_reset = 0;
        end else if (checks_armed) begin
          output_beat();
        end
      end
    endtask

    function void output_beat();
      int cycles;
      if (beat_held && !(vif.out_valid && {vif.out_chan, vif.out_data, vif.out_last, vif.out_time} == beat_held_value)) begin
        asrc_errors::report("output beat changed while out_ready was low");
      end
      ready_now = vif.out_ready;
      // Mode 3 holds channel 15 of a frame on the port until out_ready
      // returns in cycle ready_return_cycle of the next frame. What is
      // driven here is on the port in the next cycle.
      if (ready_mode == 3 && !last_beat_held && vif.out_valid && ready_now && vif.out_chan == 4'd14) begin
        last_beat_held = 1'b1;
        last_beat_tick = tick_count;
      end
      case (ready_mode)
        0: vif.drive_out_ready = 1'b1;
        1: vif.drive_out_ready = ($urandom % 100) >= ready_low_percent;
        3: vif.drive_out_ready = !last_beat_held || (tick_count > last_beat_tick
                                 && vif.core_cycle + 1 - tick_cycle[tick_count] >= longint'(ready_return_cycle));
        default: vif.drive_out_ready = 1'b0;
      endcase
      beat_held = vif.out_valid && !ready_now;
      beat_held_value = {vif.out_chan, vif.out_data, vif.out_last, vif.out_time};
      if (!vif.out_valid) begin
        if (frame_open && !ready_now) begin
          frame_stalled = 1'b1;
        end
        return;
      end
      if (!frame_open) begin
        frame_open = 1'b1;
        frame_tick = tick_count;
        frame_next_channel = 0;
        frame_stalled = 1'b0;
        frame_data = '0;
        frame_time_value = vif.out_time;
        if (vif.core_cycle - tick_cycle[tick_count] != FIRST_BEAT) begin
          asrc_errors::report($sformatf("frame of tick %0d shows its first beat %0d cycles after out_wck_strobe, not %0d",
                                        tick_count, vif.core_cycle - tick_cycle[tick_count], FIRST_BEAT));
        end
      end
      if (int'(vif.out_chan) != frame_next_channel) begin
        asrc_errors::report($sformatf("beat of channel %0d where channel %0d was due (frame of tick %0d)",
                                      vif.out_chan, frame_next_channel, frame_tick));
        frame_next_channel = int'(vif.out_chan);
      end
      if (vif.out_last != (vif.out_chan == 4'd15)) begin
        asrc_errors::report($sformatf("out_last is %0b on channel %0d", vif.out_last, vif.out_chan));
      end
      if (vif.out_time != frame_time_value) begin
        asrc_errors::report($sformatf("out_time changes within the frame of tick %0d", frame_tick));
      end
      if (!ready_now) begin
        frame_stalled = 1'b1;
        return;
      end
      frame_data[vif.out_chan] = vif.out_data;
      cycles = int'(vif.core_cycle - tick_cycle[frame_tick]);
      if (!frame_stalled) begin
        if (cycles != FIRST_BEAT + PASS_CYCLES * (int'(vif.out_chan) / LANES) + int'(vif.out_chan) % LANES) begin
          asrc_errors::report($sformatf("channel %0d of the frame of tick %0d sent in cycle %0d, off the schedule",
                                        vif.out_chan, frame_tick, cycles));
        end
      end
      if (vif.out_chan == 4'd15) begin
        frame_open = 1'b0;
        if (!frame_stalled) begin
          timed_frames++;
          if (cycles + 1 > worst_frame_cycles) begin
            worst_frame_cycles = cycles + 1;
          end
        end
        frame_samples[frame_tick] = frame_data;
        frame_times[frame_tick] = frame_time_value;
        unchecked_ticks.push_back(frame_tick);
      end
      frame_next_channel = int'(vif.out_chan) + 1;
    endfunction

    // A reset of one domain alone never stops or speeds up clk_cfg_out.
    task cfg_clock_loop();
      forever begin
        @(posedge vif.clk_cfg_out);
        if (checks_armed && cfg_edge_before > 0.0) begin
          if ($realtime - cfg_edge_before < 2.0 * core_period - 0.01
              || $realtime - cfg_edge_before > 2.0 * core_period + 0.01) begin
            asrc_errors::report($sformatf("clk_cfg_out period %0.3f ns", $realtime - cfg_edge_before));
          end
        end
        cfg_edge_before = $realtime;
      end
    endtask

    // register access
    task reg_write(logic [12:0] address, logic [31:0] data);
      logic [1:0] response;
      axi.write(address, data, 4'hF, response);
      if (response != OKAY) begin
        asrc_errors::report($sformatf("write of 0x%04h answered %0d", address, response));
      end
    endtask

    task reg_read(logic [12:0] address, output logic [31:0] data);
      logic [1:0] response;
      axi.read(address, data, response);
      if (response != OKAY) begin
        asrc_errors::report($sformatf("read of 0x%04h answered %0d", address, response));
      end
    endtask

    task expect_register(logic [12:0] address, logic [31:0] expected, string name);
      logic [31:0] data;
      reg_read(address, data);
      if (data !== expected) begin
        asrc_errors::report($sformatf("%s reads 0x%08h, expected 0x%08h", name, data, expected));
      end
    endtask

    task set_control(logic [31:0] value);
      reg_write(CTRL_ADDRESS, value);
      dither_on = value[1];
    endtask

    task configure(real output_rate, logic [7:0] delay, logic [15:0] idle_frames, logic [31:0] gain,
                   logic [31:0] slew);
      frame_step = 32'($rtoi(4294967296.0 * output_rate / 75.0e6 + 0.5));
      target_delay = delay;
      loop_slew = slew;
      reg_write(FRAME_STEP_ADDRESS, frame_step);
      reg_write(TARGET_DELAY_ADDRESS, 32'(delay));
      reg_write(IDLE_FRAMES_ADDRESS, 32'(idle_frames));
      reg_write(LOOP_GAIN_ADDRESS, gain);
      reg_write(LOOP_SLEW_ADDRESS, slew);
    endtask

    task load_coefficients();
      for (int word = 0; word < 1024; word++) begin
        reg_write(13'(WINDOW_EVEN + 4 * word), coefficient_image[word]);
        model.write_word(word >= 512, word % 512, coefficient_image[word], 4'hF);
      end
    endtask

    task verify_coefficients(int first, int count);
      logic [31:0] data;
      for (int word = first; word < first + count; word++) begin
        reg_read(13'(WINDOW_EVEN + 4 * word), data);
        if (data !== model.read_word(word >= 512, word % 512)) begin
          asrc_errors::report($sformatf("coefficient word %0d reads 0x%08h, expected 0x%08h", word, data,
                                        model.read_word(word >= 512, word % 512)));
        end
      end
    endtask

    // resets
    task power_up();
      vif.drive_rst_core_n = 1'b0;
      vif.drive_rst_ain_n = 1'b0;
      vif.drive_rst_cfg_n = 1'b0;
      repeat (10) @(negedge vif.clk_ain);
      release_reset(3'b111);
      @(posedge vif.clk_cfg_out);
      checks_armed = 1'b1;
      core_reset_done();
    endtask

    task release_reset(logic [2:0] which);
      release_request = which;
      while (release_request != 3'b000) begin
        @(negedge vif.clk_ain);
      end
    endtask

    function void core_reset_done();
      index_source.delete();
      next_index = 0;
      mac_count = 0;
      last_sequence = 0;
      status_known = 1'b0;
    endfunction

    function void new_segment();
      steady_from = source_count + 1;
      segment++;
      segment_first_tick[segment] = tick_count + 2;
    endfunction

    function int segment_at(int tick);
      int found;
      found = 0;
      for (int index = 1; index <= segment; index++) begin
        if (segment_first_tick[index] <= tick) begin
          found = index;
        end
      end
      return found;
    endfunction

    // After a disruption the design keeps either all, or all but the first,
    // of the frames sent since. WRITE_FRAME, read while no frame is on the
    // way, tells which.
    task resynchronize(bit first_at_risk);
      logic [31:0] data;
      int sent;
      int captured;
      int newest;
      while (source_channel >= 0) begin
        @(negedge vif.clk_ain);
      end
      repeat (200) @(negedge vif.clk_core);
      reg_read(WRITE_FRAME_ADDRESS, data);
      sent = pending_sources.size();
      captured = int'(16'(data[15:0] - 16'(next_index)));
      if (!(captured == sent || (first_at_risk && captured == sent - 1 && sent > 0))) begin
        asrc_errors::report($sformatf("%0d input frames captured after the disruption, %0d sent (first at risk %0b)",
                                      captured, sent, first_at_risk));
      end
      if (data[31:16] != 16'(data[15:0] - 16'd1)) begin
        asrc_errors::report($sformatf("WRITE_FRAME 0x%08h: the newest complete frame is not wr_frame - 1", data));
      end
      newest = int'(data[15:0]) - 1;
      for (int back = 0; back < captured && back < sent; back++) begin
        index_source[(newest - back) & 16'hFFFF] = pending_sources[sent - 1 - back];
      end
      next_index = int'(data[15:0]);
      pending_sources.delete();
      mapping_hold = 1'b0;
    endtask

    // per-frame reads, after the frame's last beat
    task wait_next_tick();
      int tick;
      tick = tick_count;
      while (tick_count == tick) begin
        @(negedge vif.clk_core);
      end
    endtask

    task wait_frame_cycle(int cycle);
      while (vif.core_cycle - tick_cycle[tick_count] < cycle) begin
        @(negedge vif.clk_core);
      end
    endtask

    task frame_reads();
      tick_status_t record;
      logic [31:0] incr_low;
      logic [31:0] incr_high;
      logic [31:0] period;
      logic [39:0] verbose_writer;
      int tick;
      tick = tick_count;
      wait_frame_cycle(READ_CYCLE);
      record.strobes = strobes_since_core_reset;
      reg_read(FRAME_POS_ADDRESS, record.frame_pos);
      reg_read(STATUS_ADDRESS, record.status);
      reg_read(INCR_LO_ADDRESS, incr_low);
      reg_read(INCR_HI_ADDRESS, incr_high);
      reg_read(LOOP_ERROR_ADDRESS, record.loop_error);
      reg_read(FRAME_COUNT_ADDRESS, record.frame_count);
      reg_read(WRITE_FRAME_ADDRESS, record.write_frame);
      reg_read(INPUT_PERIOD_ADDRESS, period);
      record.input_period = period[19:0];
      record.incr = {incr_high[10:0], incr_low};
      if (tick_count != tick) begin
        asrc_errors::report($sformatf("status reads of tick %0d ran into the next frame", tick));
        return;
      end
      mac_count += longint'(7'(record.frame_pos[31:25] - last_sequence));
      last_sequence = record.frame_pos[31:25];
      record.mac_count = mac_count;
      tick_status[tick] = record;
      check_loop_error(tick);
      check_input_period(tick);
      if (verbose) begin
        $display("%0.0f ns tick %0d: %s locked %0b muted %0b sequence %0d rd %0d p %0d f %0d incr %0.6f e %0.4f frames %0d/%0d count %0d writer %0.3f T16 %0d",
                 $realtime, tick, state_name(record.status[2:0]), record.status[3], record.status[4], record.frame_pos[31:25],
                 record.frame_pos[24:17], record.frame_pos[16:12], record.frame_pos[11:0],
                 real'(record.incr) / 1099511627776.0, real'($signed(record.loop_error)) / 16777216.0,
                 record.write_frame[31:16], record.write_frame[15:0], record.frame_count,
                 writer_at(tick, record.incr, verbose_writer) ? frames_of(verbose_writer) : -1.0, record.input_period);
      end
      check_status(tick);
      last_status_tick = tick;
      status_known = 1'b1;
      settle_frames(1'b0);
    endtask

    // reads for the current frame if there is still time, else for the next
    task run_frames(int count);
      repeat (count) begin
        if (tick_status.exists(tick_count) || tick_count == 0
            || real'(vif.core_cycle - tick_cycle[tick_count]) > output_period_cycles() - 120.0) begin
          wait_next_tick();
        end
        frame_reads();
      end
    endtask

    // LOOP_ERROR against the writer position seen from the bench, once the
    // increment has been set from T16. The read position comes from FRAME_POS.
    int loop_error_reports = 0;

    function void check_loop_error(int tick);
      tick_status_t record;
      tick_status_t previous;
      logic [39:0] writer;
      logic [55:0] reader;
      logic [55:0] placed;
      logic signed [31:0] expected;
      logic [2:0] earlier_state;
      logic [63:0] earlier_count;
      real off;
      record = tick_status[tick];
      if (!status_known || last_status_tick != tick - 1 || !tick_status.exists(tick - 1) || loop_error_reports >= 3) begin
        return;
      end
      previous = tick_status[tick - 1];
      if (!(record.status[2:0] inside {LOCKING, FILL, PLAY}) || !(previous.status[2:0] inside {LOCKING, FILL, PLAY})
          || !writer_at(tick, previous.incr, writer)) begin
        return;
      end
      reader = {16'(resolve_pointer(record.frame_pos[24:17], int'(record.write_frame[31:16]))), record.frame_pos[16:0], 23'd0};
      expected = loop_error(writer, target_delay, reader);
      off = real'(longint'($signed(record.loop_error)) - longint'(expected)) / 16777216.0;
      if (off > 0.05 || off < -0.05) begin
        asrc_errors::report($sformatf("tick %0d: LOOP_ERROR %0.4f frames, the writer at %0.4f and FRAME_POS give %0.4f",
                                      tick, real'($signed(record.loop_error)) / 16777216.0, frames_of(writer),
                                      real'(expected) / 16777216.0));
        loop_error_reports++;
      end

      // One tick after the start step the read position is the re-centred one
      // plus the increment, with P taken at the step with the new increment.
      void'(status_state(tick - 2, earlier_state, earlier_count));
      if (earlier_state == STOPPED && previous.status[2:0] == LOCKING && writer_at(tick - 1, previous.incr, writer)) begin
        placed = recentre(writer, target_delay) + 56'(previous.incr);
        off = real'(longint'(placed[55:23]) - longint'(reader[55:23])) / 131072.0;
        if (off > 0.05 || off < -0.05) begin
          asrc_errors::report($sformatf("tick %0d: read position %0.4f, %0.4f frames from the re-centred %0.4f (P %0.4f at the step)",
                                        tick, real'(reader[55:23]) / 131072.0, -off, real'(placed[55:23]) / 131072.0,
                                        frames_of(writer)));
          loop_error_reports++;
        end
      end
    endfunction

    // T16 spans 16 input frames once 17 have been stamped since the last change
    int period_reports = 0;

    function void check_input_period(int tick);
      real expected;
      real got;
      if (!source_on || source_count - steady_from < 18 || period_reports >= 2) begin
        return;
      end
      expected = 16.0 * input_period_cycles();
      got = real'(tick_status[tick].input_period);
      if (got - expected > 5.0 || expected - got > 5.0) begin
        asrc_errors::report($sformatf("tick %0d: INPUT_PERIOD %0.0f cycles for 16 input frames of %0.3f cycles",
                                      tick, got, input_period_cycles()));
        period_reports++;
      end
    endfunction

    function string state_name(logic [2:0] state);
      case (state)
        STOPPED: return "STOPPED";
        LOCKING: return "LOCKING";
        FILL: return "FILL";
        PLAY: return "PLAY";
        IDLE: return "IDLE";
        default: return $sformatf("state %0d", state);
      endcase
    endfunction

    function void check_status(int tick);
      tick_status_t now;
      tick_status_t previous;
      logic [2:0] state;
      longint step;
      longint advance;
      longint low;
      longint high;
      logic [2:0] earlier_state;
      logic [63:0] earlier_count;
      now = tick_status[tick];
      state = now.status[2:0];
      if (state > IDLE) begin
        asrc_errors::report($sformatf("STATUS state field %0d", state));
      end
      // the mute follows the state at the tick where the new state takes effect
      void'(status_state(last_status_tick, earlier_state, earlier_count));
      if (now.status[4] != (state != PLAY) && status_known && earlier_state == state) begin
        asrc_errors::report($sformatf("STATUS muted bit %0b in %s", now.status[4], state_name(state)));
      end
      if (now.incr < asrc_model_pkg::RATIO_MIN || now.incr > asrc_model_pkg::RATIO_MAX) begin
        asrc_errors::report($sformatf("increment 0x%011h outside RATIO_MIN to RATIO_MAX", now.incr));
      end
      if (frame_count_checked && now.frame_count != 32'(now.strobes)) begin
        asrc_errors::report($sformatf("FRAME_COUNT %0d after %0d frame ticks since the core reset", now.frame_count,
                                      now.strobes));
        frame_count_checked = 1'b0;
      end
      if (!status_known || last_status_tick != tick - 1 || !tick_status.exists(tick - 1)) begin
        return;
      end
      previous = tick_status[tick - 1];
      if (!transition_allowed(previous.status[2:0], state)) begin
        asrc_errors::report($sformatf("state went from %s to %s at tick %0d", state_name(previous.status[2:0]),
                                      state_name(state), tick));
      end
      if (previous.status[2:0] == LOCKING && state == FILL) begin
        check_lock(tick);
      end
      if (now.mac_count - previous.mac_count > 1) begin
        asrc_errors::report($sformatf("frame sequence number advanced by %0d in one tick",
                                      now.mac_count - previous.mac_count));
      end

      // increment hold, start step and slew
      step = longint'(now.incr) - longint'(previous.incr);
      if (previous.status[2:0] inside {STOPPED, IDLE} && state inside {STOPPED, IDLE} && step != 0) begin
        asrc_errors::report($sformatf("increment moved by %0d while the loop holds", step));
      end else if (previous.status[2:0] == STOPPED && state == LOCKING) begin
        check_start_increment(now);
      end else if (!(previous.status[2:0] inside {STOPPED, IDLE}) && (step > longint'(loop_slew) || step < -longint'(loop_slew))) begin
        asrc_errors::report($sformatf("increment stepped by %0d at tick %0d, LOOP_SLEW is %0d", step, tick, loop_slew));
      end
      if (!(state inside {FILL, PLAY}) || !(previous.status[2:0] inside {FILL, PLAY})) begin
        return;
      end
      if (now.mac_count - previous.mac_count == 1) begin
        advance = longint'(25'(now.frame_pos[24:0] - previous.frame_pos[24:0]));
        low = ((now.incr < previous.incr ? longint'(now.incr) : longint'(previous.incr)) - longint'(loop_slew)) >>> 23;
        high = ((now.incr > previous.incr ? longint'(now.incr) : longint'(previous.incr)) + longint'(loop_slew)) >>> 23;
        if (advance < low || advance > high + 1) begin
          asrc_errors::report($sformatf("read position advanced by %0d units of 2^-17 at tick %0d, increment allows %0d to %0d",
                                        advance, tick, low, high + 1));
        end
      end
    endfunction

    // FILL follows 16 consecutive frames with |e| below LOCK_TOL
    function void check_lock(int tick);
      logic signed [31:0] error;
      if (!tick_status[tick].status[3]) begin
        asrc_errors::report("FILL entered without STATUS.locked");
      end
      for (int back = 0; back < 16; back++) begin
        if (!tick_status.exists(tick - back)) begin
          return;
        end
        error = $signed(tick_status[tick - back].loop_error);
        if (error >= $signed(asrc_model_pkg::LOCK_TOL) || error <= -$signed(asrc_model_pkg::LOCK_TOL)) begin
          asrc_errors::report($sformatf("FILL entered at tick %0d, but the loop error was %0.4f frames at tick %0d",
                                        tick, real'(error) / 16777216.0, tick - back));
          return;
        end
      end
    endfunction

    // The start step sets 2^76 / (FRAME_STEP * T16). T16 may have moved by a
    // stamp or two between the step and the read.
    function void check_start_increment(tick_status_t record);
      for (int offset = -6; offset <= 6; offset++) begin
        if (record.incr == start_increment(frame_step, 20'(int'(record.input_period) + offset))) begin
          return;
        end
      end
      asrc_errors::report($sformatf("start increment 0x%011h, but T16 %0d gives 0x%011h", record.incr,
                                    record.input_period, start_increment(frame_step, record.input_period)));
    endfunction

    // Reading a missing key would add it, and Verilator may evaluate both
    // sides of &&, so every lookup goes through here.
    function bit status_state(int tick, output logic [2:0] state, output logic [63:0] count);
      state = 3'd7;
      count = '0;
      if (tick_status.exists(tick)) begin
        state = tick_status[tick].status[2:0];
        count = tick_status[tick].mac_count;
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // A frame is checked once its beats and its tick's reads are in; a frame
    // whose reads were skipped must be silent.
    function void settle_frames(bit final_pass);
      int tick;
      int waiting [$];
      while (unchecked_ticks.size() > 0) begin
        tick = unchecked_ticks.pop_front();
        if (tick_status.exists(tick)) begin
          check_frame(tick, 1'b1);
        end else if (final_pass || tick < tick_count - 1) begin
          check_frame(tick, 1'b0);
        end else begin
          waiting.push_back(tick);
        end
      end
      unchecked_ticks = waiting;
    endfunction

    // Writer position P at a tick by the loop's own arithmetic, from the stamp
    // of the newest frame sent. The block stamps it a few cycles later.
    function bit writer_at(int tick, logic [42:0] incr, output logic [39:0] writer);
      real tick_time;
      longint cycles;
      writer = '0;
      tick_time = real'(tick_cycle[tick] - 1) * core_period;
      for (int id = source_count - 1; id >= 0 && id >= source_count - 8; id--) begin
        if (source_stamp[id] < tick_time) begin
          if (stamp_index[id] < 0) begin
            return 1'b0;
          end
          cycles = longint'($rtoi((tick_time - source_stamp[id]) / core_period));
          writer = writer_position(16'(stamp_index[id]), elapsed_input(elapsed_output(32'(cycles), 32'd0, frame_step), incr));
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function real frames_of(logic [39:0] position);
      return real'(position) / 16777216.0;
    endfunction

    // the read pointer nearest to where TARGET_DELAY puts it
    function int resolve_pointer(logic [7:0] pointer, int complete);
      int expected;
      int offset;
      expected = complete - int'(target_delay);
      offset = int'(8'(pointer - 8'(expected)));
      if (offset >= 128) begin
        offset -= 256;
      end
      return expected + offset;
    endfunction

    function void check_frame(int tick, bit with_status);
      tick_status_t record;
      logic [15:0][23:0] samples;
      logic signed [15:0] dither [CHANNELS];
      logic signed [23:0] predicted [CHANNELS];
      logic signed [23:0] other [CHANNELS];
      position_t position;
      frame_pos_t frame_pos;
      int pointer;
      int index;
      int id;
      int window_segment;
      int mismatches;
      int other_mismatches;
      bit window_reported;
      bit have_previous;
      logic [2:0] previous_state;
      logic [63:0] previous_count;
      window_reported = 1'b0;
      samples = frame_samples[tick];
      if (samples == '0) begin
        silent_frames++;
        if (expect_play && tick > last_play_tick) begin
          asrc_errors::report($sformatf("silent frame at tick %0d while the stream should play", tick));
        end
        return;
      end
      if (!with_status) begin
        // the design may still play the old stream for a tick or two after a disruption
        if (tick < segment_first_tick[segment]) begin
          unverified_frames++;
        end else begin
          asrc_errors::report($sformatf("frame of tick %0d carries audio, but its position was not read", tick));
        end
        return;
      end
      record = tick_status[tick];
      have_previous = status_state(tick - 1, previous_state, previous_count);
      if (have_previous && record.mac_count == previous_count) begin
        asrc_errors::report($sformatf("frame of tick %0d carries audio but the MAC array did not run", tick));
        return;
      end
      if (record.status[2:0] != PLAY && previous_state != PLAY) begin
        asrc_errors::report($sformatf("frame of tick %0d plays in %s", tick, state_name(record.status[2:0])));
      end
      frame_pos = record.frame_pos;
      position = frame_pos.position;
      pointer = resolve_pointer(position.rd_ptr, int'(record.write_frame[31:16]));
      if (!window_valid(16'(pointer), record.write_frame[31:16], record.write_frame[15:0])) begin
        asrc_errors::report($sformatf("frame of tick %0d plays an invalid window: read pointer %0d, newest complete frame %0d, wr_frame %0d",
                                      tick, pointer, record.write_frame[31:16], record.write_frame[15:0]));
      end
      window_segment = -1;
      for (int tap = 0; tap < asrc_model_pkg::TAPS; tap++) begin
        index = (pointer - tap) & 16'hFFFF;
        if (!index_source.exists(index)) begin
          asrc_errors::report($sformatf("frame of tick %0d plays a window (read pointer %0d, newest complete frame %0d, wr_frame %0d) holding input frame %0d, not written since the core reset",
                                        tick, pointer, record.write_frame[31:16], record.write_frame[15:0], index));
          return;
        end
        id = index_source[index];
        if (window_segment < 0) begin
          window_segment = source_segment[id];
        end
        if (!window_reported && (source_segment[id] != window_segment || window_segment != segment_at(tick))) begin
          asrc_errors::report($sformatf("frame of tick %0d plays a window (read pointer %0d) with input frame %0d of an earlier stream",
                                        tick, pointer, index));
          window_reported = 1'b1;
        end
        for (int channel = 0; channel < CHANNELS; channel++) begin
          model.write_sample(index, channel, source_samples[id][channel]);
        end
      end
      if (dither_on) begin
        model.frame_dither(16 * (record.mac_count - 1), dither);
      end else begin
        dither = '{default: '0};
      end
      model.predict(position, dither, predicted);
      mismatches = 0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        saturated_high += (samples[channel] == 24'h7FFFFF) ? 1 : 0;
        saturated_low += (samples[channel] == 24'h800000) ? 1 : 0;
        if (samples[channel] !== predicted[channel]) begin
          if (mismatches < 4) begin
            asrc_errors::report($sformatf("tick %0d channel %0d: got %0d, model %0d (read pointer %0d, p %0d, f %0d)",
                                          tick, channel, $signed(samples[channel]), predicted[channel], pointer,
                                          position.phase, position.fraction));
          end
          mismatches++;
        end
      end
      if (mismatches > 0 && dither_on) begin
        model.frame_dither(16 * record.mac_count, dither);
        model.predict(position, dither, other);
        other_mismatches = 0;
        for (int channel = 0; channel < CHANNELS; channel++) begin
          other_mismatches += (samples[channel] !== other[channel]) ? 1 : 0;
        end
        if (other_mismatches == 0) begin
          $display("NOTE: tick %0d matches the model if the sequence number counts only the frames before it", tick);
        end
      end
      played_frames++;
      if (first_play_tick == 0) begin
        first_play_tick = tick;
      end
      last_play_tick = tick;
      if (position.phase == 5'd31 && position.fraction < 12'd256) begin
        low_edge_frames++;
      end
      if (position.phase == 5'd31 && position.fraction >= 12'd3840) begin
        high_edge_frames++;
      end
    endfunction

    task wait_for_play(int limit);
      int start;
      start = tick_count;
      while (played_frames == 0 || last_play_tick <= start) begin
        run_frames(1);
        if (tick_count - start > limit) begin
          asrc_errors::report($sformatf("no frame played within %0d frames", limit));
          finish_run();
        end
      end
    endtask

    task check_ratio(real expected, real tolerance);
      real ratio;
      ratio = real'(tick_status[last_status_tick].incr) / 1099511627776.0;
      if (ratio < expected * (1.0 - tolerance) || ratio > expected * (1.0 + tolerance)) begin
        asrc_errors::report($sformatf("increment %0.6f, expected %0.6f", ratio, expected));
      end
    endtask

    function real expected_ratio();
      return output_period_cycles() / input_period_cycles();
    endfunction

    task expect_state(logic [2:0] state);
      logic [31:0] data;
      reg_read(STATUS_ADDRESS, data);
      if (data[2:0] != state) begin
        asrc_errors::report($sformatf("state %s, expected %s", state_name(data[2:0]), state_name(state)));
      end
    endtask

    task expect_sticky(int bit_index, bit value, bit clear);
      logic [31:0] data;
      reg_read(STICKY_ADDRESS, data);
      if (data[bit_index] != value) begin
        asrc_errors::report($sformatf("STICKY bit %0d is %0b, expected %0b (STICKY 0x%08h)", bit_index,
                                      data[bit_index], value, data));
      end
      if (clear) begin
        reg_write(STICKY_ADDRESS, 32'(1) << bit_index);
        reg_read(STICKY_ADDRESS, data);
        if (data[bit_index]) begin
          asrc_errors::report($sformatf("STICKY bit %0d not cleared by writing 1", bit_index));
        end
      end
    endtask

    // common start: a playing stream with the prototype loaded
    task start_stream(real input_rate, real ppm, real output_rate, logic [7:0] delay, int limit);
      power_up();
      if (test_name == "workload") begin
        configure(output_rate, delay, 16'd1024, 32'h0000_0E06, 32'h0100_0000);
      end else begin
        configure(output_rate, delay, 16'd1024, 32'h0000_0A04, 32'h1000_0000);
      end
      load_coefficients();
      set_control(CTRL_ENABLE | CTRL_DITHER);
      start_source(input_rate, ppm);
      wait_for_play(limit);
      expect_play = 1'b1;
    endtask

    task run_test();
      case (test_name)
        "workload": test_workload();
        "idle": test_idle();
        "rate_up": test_rate(44100.0, 1000.0, 192000.0, 420);
        "rate_down": test_rate(192000.0, -1000.0, 44100.0, 80);
        "reset_core": test_reset_core();
        "reset_ain": test_reset_ain();
        "reset_cfg": test_reset_cfg();
        "restart": test_restart();
        "phase31": test_phase31();
        "registers": test_registers();
        "backpressure": test_backpressure();
        "reference": test_reference();
        default: asrc_errors::report($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask

    // workload: 16 channels at 48 kHz in and out
    task test_workload();
      start_stream(48000.0, 0.0, 48000.0, 8'd8, 120);
      $display("FIGURE play_start_ns %0.1f", $realtime);
      run_frames(16);
      $display("FIGURE play_end_ns %0.1f", $realtime);
      check_ratio(expected_ratio(), 2.0e-4);
      if (saturated_high == 0 || saturated_low == 0) begin
        asrc_errors::report($sformatf("output saturated %0d times high and %0d times low; both are wanted",
                                      saturated_high, saturated_low));
      end
      if (timed_frames < 40) begin
        asrc_errors::report($sformatf("only %0d frames were timed", timed_frames));
      end
      $display("FIGURE frame_cycles %0d", worst_frame_cycles);
      $display("FIGURE lanes %0d", LANES);
    endtask

    // idle: no input, loops holding, window loaded and read back
    task test_idle();
      logic [31:0] position_before;
      logic [31:0] position_after;
      power_up();
      configure(48000.0, 8'd8, 16'd4, 32'h0000_0E06, 32'h0100_0000);
      set_control(CTRL_ENABLE | CTRL_DITHER);
      repeat (12) begin
        run_frames(1);
        if (tick_status[last_status_tick].status[2:0] == IDLE) begin
          break;
        end
      end
      expect_state(IDLE);
      reg_read(FRAME_POS_ADDRESS, position_before);
      load_coefficients();
      verify_coefficients(0, 1024);
      expect_state(IDLE);
      wait_next_tick();
      srams_quiet = 1'b1;
      $display("FIGURE idle_start_ns %0.1f", $realtime);
      repeat (8) wait_next_tick();
      $display("FIGURE idle_end_ns %0.1f", $realtime);
      wait_frame_cycle(READ_CYCLE);
      reg_read(FRAME_POS_ADDRESS, position_after);
      if (position_after[31:25] != position_before[31:25]) begin
        asrc_errors::report($sformatf("MAC array ran in idle: sequence number %0d to %0d", position_before[31:25],
                                      position_after[31:25]));
      end
      expect_state(IDLE);
      srams_quiet = 1'b0;
      settle_frames(1'b1);
      if (silent_frames < 20) begin
        asrc_errors::report($sformatf("only %0d silent frames seen", silent_frames));
      end
      long_idle_count();
    endtask

    // IDLE_FRAMES above 4,096, counted from a single sample that wakes the
    // block. Most of the count runs with a tick every 4 cycles, far above the
    // supported output rates, so that the run stays short. The frame timer
    // and the idle detector are specified for any FRAME_STEP, and frames that
    // short carry no beats. The last frames before the limit run at 192 kHz,
    // where every frame's state is read.
    task long_idle_count();
      logic [31:0] normal_step;
      logic [31:0] wake_count;
      logic [31:0] count;
      int since;
      int idle_at;
      tick_status_t record;
      normal_step = 32'($rtoi(4294967296.0 * 192000.0 / 75.0e6 + 0.5));
      frame_step = normal_step;
      reg_write(FRAME_STEP_ADDRESS, frame_step);
      reg_write(IDLE_FRAMES_ADDRESS, 32'(LONG_IDLE_FRAMES));
      wait_next_tick();
      wait_next_tick();

      // the sample arrives after this tick, so the next one restarts the count
      manual_samples.push_back({1'b0, 4'd0, 24'h00_1234});
      run_frames(1);
      run_frames(1);
      wake_count = tick_status[last_status_tick].frame_count;
      run_frames(2);
      if (tick_status[last_status_tick].status[2:0] != STOPPED) begin
        asrc_errors::report($sformatf("state %s after a sample in idle, expected STOPPED",
                                      state_name(tick_status[last_status_tick].status[2:0])));
      end

      // fast ticks up to some 30 frames short of the limit
      reg_read(FRAME_COUNT_ADDRESS, count);
      frame_step = BURST_STEP;
      reg_write(FRAME_STEP_ADDRESS, frame_step);
      repeat (4 * (LONG_IDLE_FRAMES - 30 - int'(count - wake_count))) @(negedge vif.clk_core);
      frame_step = normal_step;
      reg_write(FRAME_STEP_ADDRESS, frame_step);
      wait_next_tick();
      wait_next_tick();
      reg_read(FRAME_COUNT_ADDRESS, count);
      since = int'(count - wake_count);
      if (since < LONG_IDLE_FRAMES - 60 || since > LONG_IDLE_FRAMES - 10) begin
        asrc_errors::report($sformatf("fast ticks ended %0d ticks after the sample, not near %0d", since,
                                      LONG_IDLE_FRAMES - 30));
      end

      // IDLE exactly from the tick that brings the count to IDLE_FRAMES
      idle_at = 0;
      for (int frame = 0; frame < 60 && idle_at == 0; frame++) begin
        run_frames(1);
        record = tick_status[last_status_tick];
        since = int'(record.frame_count - wake_count);
        if ((record.status[2:0] == IDLE) != (since >= LONG_IDLE_FRAMES)) begin
          asrc_errors::report($sformatf("state %s %0d ticks after the last sample, IDLE_FRAMES %0d",
                                        state_name(record.status[2:0]), since, LONG_IDLE_FRAMES));
          return;
        end
        if (record.status[2:0] == IDLE) begin
          idle_at = since;
        end
      end
      if (idle_at == 0) begin
        asrc_errors::report($sformatf("no IDLE within %0d ticks of the last sample, IDLE_FRAMES %0d", since,
                                      LONG_IDLE_FRAMES));
        return;
      end

      // the SRAMs stay quiet in this idle too
      wait_next_tick();
      srams_quiet = 1'b1;
      repeat (4) wait_next_tick();
      expect_state(IDLE);
      srams_quiet = 1'b0;
      $display("long idle count: IDLE %0d ticks after the last sample", idle_at);
    endtask

    // conversion near the ends of the supported ratio
    task test_rate(real input_rate, real ppm, real output_rate, int limit);
      start_stream(input_rate, ppm, output_rate, 8'd8, limit);
      run_frames(16);
      check_ratio(expected_ratio(), 5.0e-4);
    endtask

    task test_reset_core();
      logic [31:0] data;
      logic [1:0] response;
      logic [31:0] first_data;
      logic [1:0] first_response;
      start_stream(192000.0, 0.0, 176400.0, 8'd8, 160);
      run_frames(4);

      // window read in flight when the core reset asserts, mid input frame
      wait_next_tick();
      wait_frame_cycle(20);
      while (source_channel < 3) begin
        @(negedge vif.clk_core);
      end
      axi.timeout_cycles = 2000;
      axi.read_start(13'(WINDOW_EVEN + 4 * 589));
      vif.drive_rst_core_n = 1'b0;
      expect_play = 1'b0;
      mapping_hold = 1'b1;
      source_whole[source_id] = 1'b0;
      new_segment();
      repeat (150) @(negedge vif.clk_ain);

      // the first access and the first sample after the reset
      release_reset(3'b001);
      core_reset_done();
      mapping_hold = 1'b1;
      first_done = 1'b0;
      fork
        begin
          axi.read(WRITE_FRAME_ADDRESS, first_data, first_response);
          first_done = 1'b1;
        end
      join_none
      axi.read_finish(data, response);
      if (response != SLVERR) begin
        asrc_errors::report($sformatf("window read across the core reset answered %0d, not SLVERR", response));
      end
      while (!first_done) begin
        @(posedge vif.clk_cfg_out);
      end
      axi.timeout_cycles = 400;
      if (first_response != OKAY || first_data != 32'hFFFF_0000) begin
        asrc_errors::report($sformatf("first read after the core reset: WRITE_FRAME 0x%08h, response %0d",
                                      first_data, first_response));
      end
      verify_coefficients(0, 4);
      verify_coefficients(589, 1);
      resynchronize(1'b1);

      // output plays again through the start sequence
      wait_for_play(160);
      expect_play = 1'b1;
      run_frames(8);
    endtask

    task test_reset_ain();
      logic [31:0] data;
      logic [1:0] response;
      start_stream(192000.0, 0.0, 176400.0, 8'd8, 160);
      run_frames(4);

      wait_next_tick();
      while (source_channel < 5) begin
        @(negedge vif.clk_core);
      end
      vif.drive_rst_ain_n = 1'b0;
      expect_play = 1'b0;
      mapping_hold = 1'b1;
      source_whole[source_id] = 1'b0;
      new_segment();
      repeat (150) @(negedge vif.clk_ain);
      release_reset(3'b010);
      axi.read(13'(WINDOW_EVEN + 4 * 300), data, response);
      if (response != OKAY || data !== model.read_word(0, 300)) begin
        asrc_errors::report($sformatf("first read after the input reset: 0x%08h, response %0d", data, response));
      end
      resynchronize(1'b1);
      wait_for_play(160);
      expect_play = 1'b1;
      run_frames(8);
    endtask

    task test_reset_cfg();
      logic [31:0] data;
      logic [31:0] count_before;
      logic [1:0] write_response;
      logic [1:0] read_response;
      start_stream(192000.0, 0.0, 176400.0, 8'd8, 160);
      run_frames(4);
      reg_read(FRAME_COUNT_ADDRESS, count_before);

      // a read offered during the reset waits for the ready signals
      run_frames(1);
      vif.drive_rst_cfg_n = 1'b0;
      dither_on = 1'b0;
      if (verbose) begin
        $display("%0.0f ns: configuration reset", $realtime);
      end
      expect_play = 1'b0;
      new_segment();
      axi.timeout_cycles = 2000;
      first_done = 1'b0;
      fork
        begin
          axi.read(CTRL_ADDRESS, data, read_response);
          first_done = 1'b1;
        end
      join_none
      repeat (150) @(negedge vif.clk_ain);
      release_reset(3'b100);
      while (!first_done) begin
        @(posedge vif.clk_cfg_out);
      end
      axi.timeout_cycles = 400;
      if (read_response != OKAY || data != 32'h0) begin
        asrc_errors::report($sformatf("CTRL after the configuration reset: 0x%08h, response %0d", data, read_response));
      end
      expect_register(STICKY_ADDRESS, 32'h0, "STICKY");
      expect_register(FRAME_STEP_ADDRESS, 32'h0029_F16B, "FRAME_STEP");
      expect_register(TARGET_DELAY_ADDRESS, 32'h0000_0060, "TARGET_DELAY");
      expect_register(LOOP_SLEW_ADDRESS, 32'h0100_0000, "LOOP_SLEW");
      expect_register(RATIO_HI_ADDRESS, 32'h0000_0100, "RATIO_HI");
      reg_read(FRAME_COUNT_ADDRESS, data);
      if (data <= count_before) begin
        asrc_errors::report("FRAME_COUNT was reset by the configuration reset");
      end
      verify_coefficients(1023, 1);

      // The stop takes effect at a tick, and after the reset FRAME_STEP is
      // back at 48 kHz, so a quick re-enable could fall between two ticks.
      run_frames(2);
      if (tick_status[last_status_tick].status[2:0] != STOPPED) begin
        asrc_errors::report($sformatf("state %s after the configuration reset, not STOPPED",
                                      state_name(tick_status[last_status_tick].status[2:0])));
      end

      // write and read of one register offered together
      configure(176400.0, 8'd8, 16'd1024, 32'h0000_0A04, 32'h1000_0000);
      axi.write_and_read(CTRL_ADDRESS, CTRL_ENABLE | CTRL_DITHER, CTRL_ADDRESS, write_response, data, read_response);
      dither_on = 1'b1;
      if (write_response != OKAY || read_response != OKAY || data != (CTRL_ENABLE | CTRL_DITHER)) begin
        asrc_errors::report($sformatf("CTRL written and read together reads 0x%08h", data));
      end
      wait_for_play(160);
      expect_play = 1'b1;
      run_frames(8);
    endtask

    // stop and restart
    task test_restart();
      int idle_ticks;
      start_stream(192000.0, 0.0, 176400.0, 8'd8, 160);
      reg_write(IDLE_FRAMES_ADDRESS, 32'd40);
      run_frames(4);

      // gap shorter than IDLE_FRAMES
      expect_play = 1'b0;
      stop_source();
      run_frames(24);
      expect_sticky(STICKY_WINDOW_LOST, 1'b1, 1'b1);
      if (tick_status[last_status_tick].status[2:0] inside {PLAY, IDLE}) begin
        asrc_errors::report($sformatf("state %s after a short gap", state_name(tick_status[last_status_tick].status[2:0])));
      end
      new_segment();
      start_source(192000.0, 0.0);
      wait_for_play(160);
      expect_play = 1'b1;
      run_frames(4);

      // long stop into idle
      expect_play = 1'b0;
      stop_source();
      idle_ticks = 0;
      repeat (60) begin
        run_frames(1);
        if (tick_status[last_status_tick].status[2:0] == IDLE) begin
          idle_ticks++;
        end
      end
      if (idle_ticks < 10) begin
        asrc_errors::report("the block did not go idle after IDLE_FRAMES frames without input");
      end

      // restart at another rate
      new_segment();
      start_source(144000.0, 300.0);
      wait_for_play(200);
      expect_play = 1'b1;
      run_frames(6);
      check_ratio(expected_ratio(), 5.0e-4);
    endtask

    // positions at p = 31 with f near 0 and near 4095, steered with the manual ratio
    // whether braking after delay frames gets to the slow speed before the target
    function bit brake_reaches(longint distance, longint incr, longint slow, int delay);
      longint travelled;
      longint integrator;
      logic [42:0] increment;
      // only the fraction of a frame moves p and f
      travelled = (incr >>> 23) & 64'h1FFFF;
      integrator = incr;
      increment = 43'(incr);
      for (int frame = 0; frame < 64; frame++) begin
        if (travelled >= distance) begin
          return 1'b0;
        end
        if (frame >= delay) begin
          loop_step(32'sd0, 5'd0, 5'd0, loop_slew, 1'b1, 43'(slow), integrator, increment);
          incr = longint'(increment);
        end
        if (incr == slow) begin
          return 1'b1;
        end
        travelled += (incr >>> 23) & 64'h1FFFF;
      end
      return 1'b0;
    endfunction

    task test_phase31();
      longint slow;
      longint fast;
      longint distance;
      tick_status_t record;
      bit braking;
      int frames;
      start_stream(192000.0, 0.0, 192000.0, 8'd24, 160);
      loop_slew = 32'hFFFF_FFFF;
      reg_write(LOOP_SLEW_ADDRESS, loop_slew);
      slow = (longint'(1) << 40) + (longint'(1) << 31);
      fast = slow + (longint'(7) << 32);
      reg_write(RATIO_LO_ADDRESS, 32'h8000_0000);
      reg_write(RATIO_HI_ADDRESS, 32'h0000_0100);
      set_control(CTRL_ENABLE | CTRL_DITHER | CTRL_MANUAL);
      reg_write(RATIO_HI_ADDRESS, 32'(fast >>> 32));
      braking = 1'b0;
      frames = 0;
      while (!(low_edge_frames > 0 && high_edge_frames > 0)) begin
        run_frames(1);
        frames++;
        if (frames > 200) begin
          asrc_errors::report($sformatf("p = 31 not reached at both ends of f (%0d near 0, %0d near 4095)",
                                        low_edge_frames, high_edge_frames));
          break;
        end
        record = tick_status[last_status_tick];
        distance = longint'(17'(17'd126976 - record.frame_pos[16:0]));
        if (!braking && !brake_reaches(distance, longint'(record.incr), slow, 2)
            && brake_reaches(distance, longint'(record.incr), slow, 0)) begin
          reg_write(RATIO_HI_ADDRESS, 32'(slow >>> 32));
          braking = 1'b1;
        end
        if (braking && record.frame_pos[16:12] == 5'd31 && record.frame_pos[11:0] >= 12'd256 && low_edge_frames == 0) begin
          reg_write(RATIO_HI_ADDRESS, 32'(fast >>> 32));
          braking = 1'b0;
        end
      end
      $display("p = 31 frames played: %0d with f below 256, %0d with f from 3840", low_edge_frames, high_edge_frames);
    endtask

    // registers and window boundaries
    task check_reset_values();
      logic [31:0] data;
      expect_register(ID_ADDRESS, 32'h4153_5243, "ID");
      expect_register(CTRL_ADDRESS, 32'h0, "CTRL");
      expect_register(STICKY_ADDRESS, 32'h0, "STICKY");
      expect_register(FRAME_STEP_ADDRESS, 32'h0029_F16B, "FRAME_STEP");
      expect_register(TARGET_DELAY_ADDRESS, 32'h0000_0060, "TARGET_DELAY");
      expect_register(IDLE_FRAMES_ADDRESS, 32'h0000_0400, "IDLE_FRAMES");
      expect_register(LOOP_GAIN_ADDRESS, 32'h0000_0E06, "LOOP_GAIN");
      expect_register(LOOP_SLEW_ADDRESS, 32'h0100_0000, "LOOP_SLEW");
      expect_register(RATIO_LO_ADDRESS, 32'h0, "RATIO_LO");
      expect_register(RATIO_HI_ADDRESS, 32'h0000_0100, "RATIO_HI");
      expect_register(REF_PHASE_ADDRESS, 32'h0, "REF_PHASE");
      expect_register(PHASE_SLEW_ADDRESS, 32'h0010_0000, "PHASE_SLEW");
      expect_register(NS_PER_CYCLE_ADDRESS, 32'h0D55_5555, "NS_PER_CYCLE");
      expect_register(LATENCY_NS_ADDRESS, 32'h0, "LATENCY_NS");
      expect_register(REF_TIMECODE_ADDRESS, 32'h0, "REF_TIMECODE");
      expect_register(REF_PTP_LO_ADDRESS, 32'h0, "REF_PTP_LO");
      expect_register(REF_PTP_HI_ADDRESS, 32'h0, "REF_PTP_HI");
      expect_register(REF_CORE_TIME_ADDRESS, 32'h0, "REF_CORE_TIME");
      expect_register(WRITE_FRAME_ADDRESS, 32'hFFFF_0000, "WRITE_FRAME");
      reg_read(STATUS_ADDRESS, data);
      if (data[2:0] != STOPPED || data[3] || !data[4] || data[5] || data[31:6] != 0) begin
        asrc_errors::report($sformatf("STATUS after reset 0x%08h", data));
      end
    endtask

    task check_read_back(logic [12:0] address, logic [31:0] mask, string name);
      logic [31:0] patterns [3];
      logic [31:0] data;
      patterns[0] = 32'hFFFF_FFFF;
      patterns[1] = 32'hA5C3_5A3C;
      patterns[2] = 32'h5A3C_A5C3;
      for (int index = 0; index < 3; index++) begin
        reg_write(address, patterns[index]);
        reg_read(address, data);
        if (data !== (patterns[index] & mask)) begin
          asrc_errors::report($sformatf("%s reads 0x%08h after writing 0x%08h", name, data, patterns[index]));
        end
      end
    endtask

    // samples outside the stream, with or without idle cycles
    task send_channels(int first, int last, bit gap);
      for (int channel = first; channel <= last; channel++) begin
        manual_samples.push_back({gap, 4'(channel), 24'(channel * 1000)});
      end
      while (manual_samples.size() > 0) begin
        @(negedge vif.clk_ain);
      end
      repeat (2) @(negedge vif.clk_ain);
    endtask

    // Every RW register is written with its own value and then rewritten in
    // turn, and all of them are read back after each write. Each value has
    // its own byte 1, so a write that lands in another register shows.
    task check_register_isolation();
      logic [12:0] addresses [12];
      logic [31:0] masks [12];
      logic [31:0] first_values [12];
      logic [31:0] second_values [12];
      logic [31:0] expected [12];
      logic [12:0] foreign [7];
      addresses = '{CTRL_ADDRESS, FRAME_STEP_ADDRESS, TARGET_DELAY_ADDRESS, IDLE_FRAMES_ADDRESS, LOOP_GAIN_ADDRESS,
                    LOOP_SLEW_ADDRESS, RATIO_LO_ADDRESS, RATIO_HI_ADDRESS, REF_PHASE_ADDRESS, PHASE_SLEW_ADDRESS,
                    NS_PER_CYCLE_ADDRESS, LATENCY_NS_ADDRESS};
      masks = '{32'h0000_000F, 32'hFFFF_FFFF, 32'h0000_00FF, 32'h0000_FFFF, 32'h0000_1F1F, 32'hFFFF_FFFF,
                32'hFFFF_FFFF, 32'h0000_07FF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
      // CTRL.enable stays low and FRAME_STEP within 44.1 kHz to 192 kHz
      first_values = '{32'h6E6E_F10A, 32'h0030_1D2E, 32'h0000_5240, 32'h0000_0321, 32'h0000_0B05, 32'h0123_4567,
                       32'h89AB_CDEF, 32'h0000_0102, 32'h1357_9BDF, 32'h0246_8ACE, 32'h0D12_3456, 32'h0000_2710};
      second_values = '{32'h3C3C_E404, 32'h0050_2A17, 32'h0000_6018, 32'h0000_0765, 32'h0000_0903, 32'h7654_C310,
                        32'h0F1E_2D3C, 32'h0000_0213, 32'hECA8_A920, 32'h0004_B70F, 32'h0E38_E38E, 32'h0001_86A0};
      foreign = '{ID_ADDRESS, STATUS_ADDRESS, FRAME_POS_ADDRESS, WRITE_FRAME_ADDRESS, 13'h03C, 13'h070, 13'hFFC};

      for (int index = 0; index < 12; index++) begin
        reg_write(addresses[index], first_values[index]);
        expected[index] = first_values[index] & masks[index];
      end
      expect_registers(addresses, expected, "after writing every RW register");

      for (int index = 0; index < 12; index++) begin
        reg_write(addresses[index], second_values[index]);
        expected[index] = second_values[index] & masks[index];
        expect_registers(addresses, expected, $sformatf("after rewriting 0x%03h", addresses[index]));
      end

      // RO registers and unmapped addresses
      for (int index = 0; index < 7; index++) begin
        reg_write(foreign[index], 32'hA55A_7EE7 ^ (32'(index) << 8));
      end
      expect_registers(addresses, expected, "after writes to RO and unmapped addresses");

      reg_write(CTRL_ADDRESS, 32'h0);
      reg_write(FRAME_STEP_ADDRESS, 32'h0029_F16B);
    endtask

    task expect_registers(logic [12:0] addresses [12], logic [31:0] expected [12], string when);
      logic [31:0] data;
      for (int index = 0; index < 12; index++) begin
        reg_read(addresses[index], data);
        if (data !== expected[index]) begin
          asrc_errors::report($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h %s", addresses[index], data,
                                        expected[index], when));
        end
      end
    endtask

    // Channels 5 to 15, 0 to 15 and 0 to 5 back to back, all pushed while
    // the MAC array reads the history SRAMs (cycles 3 to 130). The queue of
    // SRAM 5 gets five samples and every other queue at most four, so
    // queue_overflow must come from that queue alone.
    task overflow_one_queue();
      wait_next_tick();
      wait_frame_cycle(300);
      send_channels(0, 4, 1'b1);

      // A sample reaches its queue about 15 cycles after it is driven and
      // the 33 pushes span about 100 cycles, so a start in cycle 2 leaves
      // some 14 cycles of margin at either end of the reads.
      wait_next_tick();
      wait_frame_cycle(2);
      for (int count = 0; count < 33; count++) begin
        manual_samples.push_back({1'b0, 4'((5 + count) % 16), 24'(count * 777)});
      end
      while (manual_samples.size() > 0) begin
        @(negedge vif.clk_ain);
      end
      repeat (200) @(negedge vif.clk_core);
      expect_sticky(2, 1'b1, 1'b1);
    endtask

    // A window read is cut by a core reset in each of its first cycles after
    // the handshake. It must answer SLVERR, and the word must be unchanged.
    // The reads start in cycle 300, clear of the passes, so that the store
    // takes them at once and each reset meets the same step of the access.
    task cut_window_reads();
      logic [31:0] data;
      logic [1:0] response;
      int words [3];
      words = '{511, 1023, 0};
      axi.timeout_cycles = 2000;
      for (int delay = 0; delay < 3; delay++) begin
        wait_next_tick();
        wait_frame_cycle(300);
        axi.read_start(13'(WINDOW_EVEN + 4 * words[delay]));
        repeat (delay) @(posedge vif.clk_core);
        vif.drive_rst_core_n = 1'b0;
        repeat (10) @(negedge vif.clk_ain);
        release_reset(3'b001);
        core_reset_done();
        axi.read_finish(data, response);
        if (response != SLVERR) begin
          asrc_errors::report($sformatf("window read with the core reset %0d cycles after its handshake answered %0d, not SLVERR",
                                        delay, response));
        end
        verify_coefficients(words[delay], 1);
        expect_register(WRITE_FRAME_ADDRESS, 32'hFFFF_0000, "WRITE_FRAME after the core reset");
      end
      axi.timeout_cycles = 400;
      verify_coefficients(511, 2);
    endtask

    task test_registers();
      logic [31:0] data;
      logic [1:0] response;
      logic [1:0] write_response;
      logic [1:0] read_response;
      logic [12:0] address;
      logic [12:0] unmapped [5];
      int words [4];
      power_up();
      check_reset_values();

      // RW fields, FRAME_STEP within the supported rates
      check_read_back(TARGET_DELAY_ADDRESS, 32'h0000_00FF, "TARGET_DELAY");
      check_read_back(IDLE_FRAMES_ADDRESS, 32'h0000_FFFF, "IDLE_FRAMES");
      check_read_back(LOOP_GAIN_ADDRESS, 32'h0000_1F1F, "LOOP_GAIN");
      check_read_back(LOOP_SLEW_ADDRESS, 32'hFFFF_FFFF, "LOOP_SLEW");
      check_read_back(RATIO_LO_ADDRESS, 32'hFFFF_FFFF, "RATIO_LO");
      check_read_back(RATIO_HI_ADDRESS, 32'h0000_07FF, "RATIO_HI");
      check_read_back(REF_PHASE_ADDRESS, 32'hFFFF_FFFF, "REF_PHASE");
      check_read_back(PHASE_SLEW_ADDRESS, 32'hFFFF_FFFF, "PHASE_SLEW");
      check_read_back(NS_PER_CYCLE_ADDRESS, 32'hFFFF_FFFF, "NS_PER_CYCLE");
      check_read_back(LATENCY_NS_ADDRESS, 32'hFFFF_FFFF, "LATENCY_NS");
      check_read_back(CTRL_ADDRESS, 32'h0000_000F, "CTRL");
      reg_write(CTRL_ADDRESS, 32'hFFFF_FFFF);
      expect_register(CTRL_ADDRESS, 32'h0000_000F, "CTRL");
      reg_write(CTRL_ADDRESS, 32'h0);
      reg_write(FRAME_STEP_ADDRESS, 32'h00A5_A5A5);
      expect_register(FRAME_STEP_ADDRESS, 32'h00A5_A5A5, "FRAME_STEP");
      reg_write(FRAME_STEP_ADDRESS, 32'h005A_5A5A);
      expect_register(FRAME_STEP_ADDRESS, 32'h005A_5A5A, "FRAME_STEP");
      reg_write(FRAME_STEP_ADDRESS, 32'h0029_F16B);
      check_register_isolation();

      // RO registers, byte strobes, address bits 1:0
      reg_write(ID_ADDRESS, 32'h0);
      expect_register(ID_ADDRESS, 32'h4153_5243, "ID after a write");
      reg_write(WRITE_FRAME_ADDRESS, 32'h1234_5678);
      expect_register(WRITE_FRAME_ADDRESS, 32'hFFFF_0000, "WRITE_FRAME after a write");
      axi.write(LATENCY_NS_ADDRESS, 32'h1122_3344, 4'b1111, response);
      axi.write(LATENCY_NS_ADDRESS, 32'hAABB_CCDD, 4'b0101, response);
      expect_register(LATENCY_NS_ADDRESS, 32'h11BB_33DD, "LATENCY_NS after a masked write");
      expect_register(13'(LATENCY_NS_ADDRESS + 3), 32'h11BB_33DD, "LATENCY_NS at byte 3");

      // unmapped register addresses read zero, ignore writes and answer OKAY
      unmapped[0] = 13'h03C;
      unmapped[1] = 13'h06C;
      unmapped[2] = 13'h070;
      unmapped[3] = 13'h800;
      unmapped[4] = 13'hFFC;
      for (int index = 0; index < 5; index++) begin
        address = unmapped[index];
        axi.write(address, 32'hFFFF_FFFF, 4'hF, response);
        if (response != OKAY) begin
          asrc_errors::report($sformatf("write of unmapped 0x%04h answered %0d", address, response));
        end
        axi.read(address, data, response);
        if (response != OKAY || data != 32'h0) begin
          asrc_errors::report($sformatf("unmapped 0x%04h reads 0x%08h, response %0d", address, data, response));
        end
      end

      // first and last word of each bank, with byte strobes
      words[0] = 0;
      words[1] = 511;
      words[2] = 512;
      words[3] = 1023;
      for (int index = 0; index < 4; index++) begin
        address = 13'(WINDOW_EVEN + 4 * words[index]);
        axi.write(address, 32'h0123_4567 ^ 32'(words[index]), 4'hF, response);
        model.write_word(words[index] >= 512, words[index] % 512, 32'h0123_4567 ^ 32'(words[index]), 4'hF);
        axi.write(address, 32'hFEDC_BA98, 4'b1010, response);
        model.write_word(words[index] >= 512, words[index] % 512, 32'hFEDC_BA98, 4'b1010);
      end
      verify_coefficients(0, 1);
      verify_coefficients(511, 2);
      verify_coefficients(1023, 1);

      // slow response acceptance
      axi.response_delay = 3;
      reg_write(REF_PHASE_ADDRESS, 32'h1357_9BDF);
      expect_register(REF_PHASE_ADDRESS, 32'h1357_9BDF, "REF_PHASE with slow bready");
      verify_coefficients(511, 1);
      axi.response_delay = 0;

      // write and read of the same register offered together
      axi.write_and_read(PHASE_SLEW_ADDRESS, 32'h0246_8ACE, PHASE_SLEW_ADDRESS, write_response, data, read_response);
      if (data != 32'h0246_8ACE) begin
        asrc_errors::report($sformatf("PHASE_SLEW written and read together reads 0x%08h", data));
      end

      // STICKY is write-one-to-clear
      send_channels(0, 2, 1'b1);
      send_channels(5, 6, 1'b1);
      repeat (20) @(negedge vif.clk_core);
      reg_write(STICKY_ADDRESS, 32'h0);
      expect_sticky(STICKY_CAPTURE_ERROR, 1'b1, 1'b0);
      reg_write(STICKY_ADDRESS, 32'hFFFF_FFF7);
      expect_sticky(STICKY_CAPTURE_ERROR, 1'b1, 1'b1);
      expect_register(STICKY_ADDRESS, 32'h0, "STICKY after clearing");

      // Three frames back to back, against the sender limits, while the MAC
      // array reads every history SRAM: the write queues must overflow.
      wait_next_tick();
      for (int frame = 0; frame < 3; frame++) begin
        for (int channel = 0; channel < 16; channel++) begin
          manual_samples.push_back({1'b0, 4'(channel), 24'(frame * 16 + channel)});
        end
      end
      while (manual_samples.size() > 0) begin
        @(negedge vif.clk_ain);
      end
      repeat (200) @(negedge vif.clk_core);
      expect_sticky(2, 1'b1, 1'b1);
      expect_register(STICKY_ADDRESS, 32'h0, "STICKY after clearing queue_overflow");
      overflow_one_queue();
      cut_window_reads();
    endtask

    // back-pressure on out_ready
    task test_backpressure();
      int dropped_tick;
      longint stall_start;
      start_stream(192000.0, 0.0, 176400.0, 8'd8, 160);
      ready_mode = 1;
      ready_low_percent = 40;
      run_frames(10);
      ready_mode = 0;
      run_frames(2);
      expect_sticky(STICKY_FRAME_DROPPED, 1'b0, 1'b0);

      // one stall longer than a frame: the next frame is dropped whole
      wait_next_tick();
      while (!(vif.out_valid && vif.out_chan == 4'd4)) begin
        @(negedge vif.clk_core);
      end
      ready_mode = 2;
      dropped_tick = tick_count + 1;
      stall_start = vif.core_cycle;
      frame_reads();
      while (real'(vif.core_cycle - stall_start) < output_period_cycles() + 200.0) begin
        @(negedge vif.clk_core);
      end
      ready_mode = 0;
      run_frames(3);
      if (frame_samples.exists(dropped_tick)) begin
        asrc_errors::report($sformatf("frame of tick %0d was sent after the stall instead of being dropped", dropped_tick));
      end
      expect_sticky(STICKY_FRAME_DROPPED, 1'b1, 1'b1);
      run_frames(4);

      // the last beat leaves exactly as the next frame's first result is
      // ready (cycle 70), or one cycle too late
      take_on_first_slot(RESULT_CYCLE, 1'b1);
      take_on_first_slot(RESULT_CYCLE + 1, 1'b0);
    endtask

    // Channel 15 of one frame waits on the port from its own cycle 142 to
    // cycle return_cycle - 1 of the next frame. With out_ready back in cycle
    // 70 that beat is taken in the cycle where the next frame's first
    // result is ready, so nothing is left waiting and that frame is sent
    // whole with its own presentation time. One cycle later the frame is
    // dropped whole.
    task take_on_first_slot(int return_cycle, bit taken);
      int held_tick;
      run_frames(1);
      wait_next_tick();
      held_tick = tick_count;
      ready_return_cycle = return_cycle;
      last_beat_held = 1'b0;
      ready_mode = 3;
      frame_reads();
      while (!(last_beat_held && tick_count > held_tick && vif.core_cycle - tick_cycle[tick_count] > return_cycle + 2)) begin
        @(negedge vif.clk_core);
      end
      if (last_beat_tick != held_tick) begin
        asrc_errors::report($sformatf("channel 15 of tick %0d was held, not of tick %0d", last_beat_tick, held_tick));
      end
      ready_mode = 0;
      last_beat_held = 1'b0;
      frame_reads();
      run_frames(2);
      if (taken) begin
        if (!frame_times.exists(held_tick + 1) || !frame_times.exists(held_tick)) begin
          asrc_errors::report($sformatf("frame of tick %0d dropped, though the last beat before it left in cycle %0d",
                                        held_tick + 1, return_cycle));
        end else if (frame_times[held_tick + 1] == frame_times[held_tick]) begin
          asrc_errors::report($sformatf("frame of tick %0d carries the presentation time of the frame before",
                                        held_tick + 1));
        end
        expect_sticky(STICKY_FRAME_DROPPED, 1'b0, 1'b0);
      end else begin
        if (frame_samples.exists(held_tick + 1)) begin
          asrc_errors::report($sformatf("frame of tick %0d sent, though the last beat before it left in cycle %0d",
                                        held_tick + 1, return_cycle));
        end
        expect_sticky(STICKY_FRAME_DROPPED, 1'b1, 1'b1);
      end
    endtask

    // reference pulse, presentation time and phase alignment
    task send_pulse(logic [31:0] timecode, logic [63:0] ptp);
      @(negedge vif.clk_core);
      vif.drive_ref_pulse = 1'b1;
      vif.drive_ref_timecode = timecode;
      vif.drive_ref_ptp_time = ptp;
      pulse_cycle = vif.core_cycle + 1;
      pulse_ptp = ptp;
      repeat (4) @(negedge vif.clk_core);
      vif.drive_ref_pulse = 1'b0;
    endtask

    // out_time of the frames after the pulse, with one capture latency for all
    task check_presentation(int first_tick, int last_tick, logic [31:0] latency_ns);
      logic [31:0] core_time;
      logic [63:0] expected;
      int latency;
      bit found;
      logic [63:0] got_time;
      logic [63:0] first_time;
      first_time = '0;
      if (frame_times.exists(first_tick)) begin
        first_time = frame_times[first_tick];
      end
      reg_read(REF_CORE_TIME_ADDRESS, core_time);
      found = 1'b0;
      latency = 0;
      for (int candidate = -2; candidate <= 5 && !found; candidate++) begin
        found = 1'b1;
        for (int tick = first_tick; tick <= last_tick; tick++) begin
          if (frame_times.exists(tick)) begin
            got_time = frame_times[tick];
            expected = presentation_time(pulse_ptp,
                                         32'(core_time + 32'(tick_cycle[tick] - 1 - pulse_cycle - candidate)),
                                         core_time, 32'h0D55_5555, latency_ns);
            if (got_time != expected) begin
              found = 1'b0;
            end
          end
        end
        latency = candidate;
      end
      if (!found) begin
        asrc_errors::report($sformatf("out_time of ticks %0d to %0d does not follow the reference pulse (tick %0d: %0d)",
                                      first_tick, last_tick, first_tick,
                                      first_time));
      end else begin
        $display("out_time follows the pulse, with the core time taken %0d cycles after it", latency);
      end
    endtask

    // frame timer phase at the pulse, extrapolated back from a later tick
    function logic signed [31:0] phase_error_at_pulse(int tick, logic [31:0] wanted);
      logic [31:0] phase;
      phase = 32'((pulse_cycle + 1 - (tick_cycle[tick] - 1)) * longint'(frame_step));
      return signed'(wanted - phase);
    endfunction

    task test_reference();
      logic [31:0] data;
      logic signed [31:0] error;
      int first_tick;
      longint nominal_low;
      longint nominal_high;
      longint interval;
      int moved;
      power_up();
      configure(192000.0, 8'd8, 16'd1024, 32'h0000_0A04, 32'h1000_0000);
      load_coefficients();
      reg_write(LATENCY_NS_ADDRESS, 32'd2500);
      reg_write(REF_PHASE_ADDRESS, 32'h4000_0000);
      set_control(CTRL_ENABLE | CTRL_DITHER | CTRL_REF_ALIGN);
      start_source(192000.0, 0.0);

      // while stopped the whole error goes in at the next tick
      run_frames(3);
      wait_next_tick();
      wait_frame_cycle(250);
      send_pulse(32'h0102_0304, 64'h1797_F5F2_8C40_0000);
      first_tick = tick_count + 1;
      expect_register(REF_TIMECODE_ADDRESS, 32'h0102_0304, "REF_TIMECODE");
      expect_register(REF_PTP_LO_ADDRESS, 32'h8C40_0000, "REF_PTP_LO");
      expect_register(REF_PTP_HI_ADDRESS, 32'h1797_F5F2, "REF_PTP_HI");
      reg_read(STATUS_ADDRESS, data);
      if (!data[5]) begin
        asrc_errors::report("STATUS.ref_seen low after a reference pulse");
      end
      run_frames(6);
      error = phase_error_at_pulse(tick_count, 32'h4000_0000);
      if (longint'(error) > 5 * longint'(frame_step) || longint'(error) < -5 * longint'(frame_step)) begin
        asrc_errors::report($sformatf("frame timer off the reference by %0d after a pulse in STOPPED", error));
      end
      check_presentation(first_tick + 1, tick_count, 32'd2500);

      // while playing the correction is slewed
      wait_for_play(160);
      expect_play = 1'b1;
      phase_slew = 32'h0300_0000;
      reg_write(PHASE_SLEW_ADDRESS, phase_slew);
      reg_write(REF_PHASE_ADDRESS, 32'h6000_0000);
      run_frames(1);
      wait_next_tick();
      wait_frame_cycle(220);
      send_pulse(32'h0102_0305, 64'h1797_F5F2_9000_0000);
      first_tick = tick_count + 1;
      run_frames(24);
      nominal_low = longint'((64'd4294967296 - 64'(phase_slew)) / 64'(frame_step)) - 1;
      nominal_high = longint'((64'd4294967296 + 64'(phase_slew)) / 64'(frame_step)) + 2;
      moved = 0;
      for (int tick = first_tick; tick < tick_count; tick++) begin
        interval = tick_cycle[tick + 1] - tick_cycle[tick];
        if (interval < nominal_low || interval > nominal_high) begin
          asrc_errors::report($sformatf("frame interval %0d cycles at tick %0d, beyond the phase slew", interval, tick));
        end
        if (real'(interval) < output_period_cycles() - 1.0 || real'(interval) > output_period_cycles() + 1.0) begin
          moved++;
        end
      end
      if (moved < 6) begin
        asrc_errors::report($sformatf("only %0d frame intervals moved while aligning to the pulse", moved));
      end
      error = phase_error_at_pulse(tick_count, 32'h6000_0000);
      if (longint'(error) > 5 * longint'(frame_step) || longint'(error) < -5 * longint'(frame_step)) begin
        asrc_errors::report($sformatf("frame timer off the reference by %0d after slewing", error));
      end
      check_presentation(first_tick + 1, tick_count, 32'd2500);
    endtask
  endclass

endpackage
