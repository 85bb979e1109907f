`timescale 1ns/1ps

// Fulda-ASRC testbench for the edges of idle; the runs are chosen with +test=NAME
package asrc_idle_tb_pkg;
  import asrc_pkg::*;
  import asrc_model_pkg::*;
  import asrc_tb_pkg::*;

  // 512 cycles a frame (146.5 kHz): every timer phase stays a multiple of the step
  localparam logic [31:0] EXACT_STEP = 32'h0080_0000;
  localparam int EXACT_FRAME = 512;
  localparam logic [31:0] RESET_STEP = 32'h0029_F16B;
  localparam logic [31:0] RESET_NS_PER_CYCLE = 32'h0D55_5555;
  localparam longint PHASE_WRAP = 64'h1_0000_0000;
  localparam int STROBE_AFTER_TICK = 3;
  localparam int STABLE_AFTER_TICK = 113;

  localparam int CHANGE_STEP = 0;
  localparam int CHANGE_REF_PHASE = 1;
  localparam int CHANGE_CONTROL = 2;
  localparam int CHANGE_LATENCY = 3;
  localparam int CHANGE_NS_PER_CYCLE = 4;
  localparam int CHANGE_DELAY = 5;

  // drives test_mode of the design
  bit test_mode_on = 1'b0;

  typedef struct {
    longint cycle;
    int kind;
    logic [31:0] value;
  } register_change_t;

  // one timed AXI access: cycles counted in clk_cfg_out edges from the offer
  typedef struct {
    logic [31:0] data;
    logic [1:0] response;
    longint offer_cycle;
    longint handshake_cycle;
    int ready_edges;
    int response_edges;
  } access_t;

  // a pulse edge whose error is still being formed
  typedef struct {
    longint cycle;
    logic [31:0] wanted;
    longint phase;
    longint applied;
    bit align;
  } pulse_t;

  // a frame whose loop error is checked against the stamp of its newest input frame
  typedef struct {
    int tick;
    int id;
    longint frame_start;
    logic [42:0] incr;
    logic [31:0] error;
    logic [31:0] frame_pos;
  } stamp_case_t;

  class asrc_idle_bench extends asrc_bench;

    // frame timer model, one add in every cycle
    bit timer_armed = 1'b0;
    bit timer_calibrate = 1'b0;
    longint timer_cycle = 0;
    longint timer_phase = 0;
    bit timer_tick = 1'b0;
    longint timer_remaining = 0;
    logic [31:0] timer_step = RESET_STEP;
    logic [31:0] timer_ref_phase = '0;
    bit timer_align = 1'b0;
    pulse_t pulses [$];
    longint expected_strobes [$];
    int timer_reports = 0;
    int timer_strobes = 0;

    // register values in force in the core, with their changes to come
    register_change_t changes [$];
    register_change_t change_log [$];
    logic [31:0] control_written = '0;
    logic [31:0] ref_phase_written = '0;

    // core reset, reference pulses and core time
    bit core_released = 1'b0;
    bit pulse_before = 1'b0;
    longint pulse_edges [$];
    longint epoch_cycle = 0;
    bit core_time_known = 1'b0;
    logic [31:0] core_time_offset = '0;
    bit reference_drive = 1'b0;
    bit presentation_checked [int];
    int presentation_count = 0;
    int presentation_reports = 0;

    // Paced audio source: channels 0 to 14 eight clk_ain cycles apart, a
    // frame every 128 cycles, and channel 15 set so that the next channel 0
    // follows it after the frame's gap (and channel 15 follows 14 after 16
    // minus that gap).
    event source_wake;
    bit paced_on = 1'b0;
    bit paced_stop = 1'b0;
    longint paced_start = 0;
    int paced_channel = 16;
    int paced_frame = 0;
    int paced_id = 0;
    int paced_gaps [$];
    int paced_offsets [16];
    int paced_period = 128;
    longint paced_gap_of [int];

    // samples placed by hand at chosen clk_ain edges after a reset ends
    logic [27:0] placed_samples [$];
    longint placed_first = 0;
    bit placed_on = 1'b0;
    real placed_stamp_time = 0.0;

    function new(virtual asrc_tb_if bus, string name, real core_ns, real ain_ns);
      super.new(bus, name, core_ns, ain_ns);
    endfunction

    task start();
      super.start();
      fork
        timer_loop();
        reset_watch_loop();
        paced_source_loop();
      join_none
    endtask

    // frame timer model

    function void apply_change(register_change_t change);
      case (change.kind)
        CHANGE_STEP: timer_step = change.value;
        CHANGE_REF_PHASE: timer_ref_phase = change.value;
        CHANGE_CONTROL: timer_align = change.value[3];
        default: ;
      endcase
    endfunction

    // value of a register in the core in a cycle, from the change log
    function logic [31:0] value_at(int kind, longint cycle, logic [31:0] initial_value);
      logic [31:0] value;
      value = initial_value;
      foreach (change_log[index]) begin
        if (change_log[index].kind == kind && change_log[index].cycle <= cycle) begin
          value = change_log[index].value;
        end
      end
      return value;
    endfunction

    // A write lands at the clk_cfg edge that completes its handshake, which
    // starts cycle h. The core takes the new value at the next clk_core
    // edge, so whatever the core loads at the end of cycle h is formed with it.
    function void note_change(int kind, longint cycle, logic [31:0] value);
      register_change_t change;
      change.cycle = cycle;
      change.kind = kind;
      change.value = value;
      changes.push_back(change);
      change_log.push_back(change);
    endfunction

    // The tick register is loaded from the carry of an add, so the phase is
    // 0 (for a step that divides 2^32) in the tick cycle, and the tick's
    // correction goes into the add of the tick cycle. A borrow leaves the
    // phase negative here, which puts the next carry off by the borrow.
    //
    // The error of a pulse edge in cycle a is formed two cycles later from
    // the captures, against the phase of cycle a net of any correction that
    // ticks in cycles a and a + 1 apply, and it is applied at the first tick
    // from cycle a + 2 on.
    function void timer_advance(bit pulse_edge);
      longint correction;
      longint next;
      while (changes.size() > 0 && changes[0].cycle <= timer_cycle) begin
        apply_change(changes[0]);
        void'(changes.pop_front());
      end
      while (pulses.size() > 0 && pulses[0].cycle + 2 <= timer_cycle) begin
        timer_remaining = pulses[0].align
                        ? longint'($signed(pulses[0].wanted - 32'(pulses[0].phase + pulses[0].applied))) : 0;
        void'(pulses.pop_front());
      end
      correction = 0;
      if (timer_tick) begin
        expected_strobes.push_back(timer_cycle + STROBE_AFTER_TICK);
        if (timer_align && timer_remaining != 0) begin
          correction = timer_remaining;
          timer_remaining = 0;
        end
      end
      if (pulse_edge) begin
        pulse_t pulse;
        pulse.cycle = timer_cycle;
        pulse.wanted = timer_ref_phase;
        pulse.phase = timer_phase;
        pulse.applied = 0;
        pulse.align = timer_align;
        pulses.push_back(pulse);
      end
      foreach (pulses[index]) begin
        if (timer_cycle <= pulses[index].cycle + 1) begin
          pulses[index].applied += correction;
        end
      end
      next = timer_phase + longint'(timer_step) + correction;
      timer_tick = next >= PHASE_WRAP;
      if (timer_tick) begin
        next -= PHASE_WRAP;
      end
      timer_phase = next;
      timer_cycle++;
    endfunction

    function void timer_report(string text);
      timer_reports++;
      asrc_errors::report(text);
      if (timer_reports >= 4) begin
        asrc_errors::report("frame timer model stopped after four differences");
        timer_armed = 1'b0;
      end
    endfunction

    // Every cycle: the reference inputs for the next cycle, pulse edges and the timer model
    task timer_loop();
      longint cycle;
      bit pulse_edge;
      bit running;
      forever begin
        @(negedge vif.clk_core);
        cycle = vif.core_cycle;
        if (reference_drive) begin
          vif.drive_ref_timecode = timecode_at(cycle + 1);
          vif.drive_ref_ptp_time = ptp_at(cycle + 1);
        end
        running = core_released && vif.rst_core_n && cycle >= epoch_cycle;
        pulse_edge = vif.ref_pulse && !pulse_before && running;
        pulse_before = vif.ref_pulse && running;
        if (pulse_edge) begin
          pulse_edges.push_back(cycle);
        end

        // Calibration needs a step that divides 2^32, so that the phase is
        // 0 in the tick cycle, three cycles ahead of the strobe.
        if (timer_calibrate && vif.out_wck_strobe) begin
          if (PHASE_WRAP % longint'(timer_step) != 0 || changes.size() > 0) begin
            asrc_errors::report($sformatf("timer model calibrated with step 0x%08h", timer_step));
          end
          timer_phase = STROBE_AFTER_TICK * longint'(timer_step);
          pulses.delete();
          timer_tick = 1'b0;
          timer_remaining = 0;
          timer_cycle = cycle;
          timer_armed = 1'b1;
          timer_calibrate = 1'b0;
          expected_strobes.delete();
          expected_strobes.push_back(cycle);
        end
        if (!timer_armed) begin
          continue;
        end
        if (cycle != timer_cycle) begin
          timer_report($sformatf("timer model at cycle %0d in cycle %0d", timer_cycle, cycle));
          continue;
        end
        timer_advance(pulse_edge);
        if (vif.out_wck_strobe) begin
          if (expected_strobes.size() == 0 || expected_strobes[0] != cycle) begin
            timer_report($sformatf("out_wck_strobe in cycle %0d, where the frame timer gives %0d", cycle,
                                   expected_strobes.size() > 0 ? expected_strobes[0] : -1));
          end else begin
            void'(expected_strobes.pop_front());
            timer_strobes++;
          end
        end
        while (expected_strobes.size() > 0 && expected_strobes[0] < cycle) begin
          timer_report($sformatf("no out_wck_strobe in cycle %0d, where the frame timer gives one", expected_strobes[0]));
          void'(expected_strobes.pop_front());
        end
      end
    endtask

    task calibrate_timer();
      timer_armed = 1'b0;
      changes.delete();
      timer_step = frame_step;
      timer_ref_phase = ref_phase_written;
      timer_align = control_written[3];
      timer_calibrate = 1'b1;
      while (timer_calibrate) begin
        @(negedge vif.clk_core);
      end
    endtask

    // Net phase in a coming cycle and the ticks up to it, with no further pulse
    function longint predict(longint cycle, output longint ticks [$]);
      longint phase;
      bit tick;
      longint remaining;
      longint correction;
      longint next;
      logic [31:0] step;
      bit align;
      int pending;
      pulse_t waiting [$];
      phase = timer_phase;
      tick = timer_tick;
      remaining = timer_remaining;
      step = timer_step;
      align = timer_align;
      waiting = pulses;
      pending = 0;
      ticks.delete();
      for (longint at = timer_cycle; at <= cycle; at++) begin
        while (pending < changes.size() && changes[pending].cycle <= at) begin
          if (changes[pending].kind == CHANGE_STEP) begin
            step = changes[pending].value;
          end else if (changes[pending].kind == CHANGE_CONTROL) begin
            align = changes[pending].value[3];
          end
          pending++;
        end
        while (waiting.size() > 0 && waiting[0].cycle + 2 <= at) begin
          remaining = waiting[0].align ? longint'($signed(waiting[0].wanted - 32'(waiting[0].phase + waiting[0].applied))) : 0;
          void'(waiting.pop_front());
        end
        correction = 0;
        if (tick) begin
          ticks.push_back(at);
          if (align) begin
            correction = remaining;
            remaining = 0;
          end
        end
        foreach (waiting[index]) begin
          if (at <= waiting[index].cycle + 1) begin
            waiting[index].applied += correction;
          end
        end
        if (at == cycle) begin
          return longint'(32'(phase + correction));
        end
        next = phase + longint'(step) + correction;
        tick = next >= PHASE_WRAP;
        if (tick) begin
          next -= PHASE_WRAP;
        end
        phase = next;
      end
      return 0;
    endfunction

    function longint next_tick(longint after);
      longint ticks [$];
      for (longint horizon = after + 1024; horizon < after + 64'd1_000_000; horizon += 1024) begin
        void'(predict(horizon, ticks));
        foreach (ticks[index]) begin
          if (ticks[index] > after) begin
            return ticks[index];
          end
        end
      end
      return -1;
    endfunction

    function longint phase_at(longint cycle);
      longint ticks [$];
      return predict(cycle, ticks);
    endfunction

    // reset watch, reference inputs and core time

    // The core leaves reset at the second clk_core edge after rst_core_n rises.
    task reset_watch_loop();
      forever begin
        @(posedge vif.rst_core_n);
        epoch_cycle = core_edge_after($realtime, 2);
        core_released = 1'b1;
        @(negedge vif.rst_core_n);
        core_released = 1'b0;
      end
    endtask

    // ref_timecode and ref_ptp_time differ in every cycle, so a capture names its cycle
    function logic [31:0] timecode_at(longint cycle);
      return 32'hC0DE_0000 ^ 32'(cycle);
    endfunction

    function logic [63:0] ptp_at(longint cycle);
      return 64'h1797_F5F2_8C40_0000 + 64'(cycle) * 64'd7919;
    endfunction

    // waits for the falling edge in cycle c
    task at_cycle(longint cycle);
      if (vif.core_cycle >= cycle) begin
        asrc_errors::report($sformatf("bench reached cycle %0d only in cycle %0d", cycle, vif.core_cycle));
        return;
      end
      do begin
        @(negedge vif.clk_core);
      end while (vif.core_cycle < cycle);
    endtask

    // ref_pulse high from each edge cycle for width cycles
    task send_pulses(longint edges [$], int width);
      foreach (edges[index]) begin
        at_cycle(edges[index] - 1);
        vif.drive_ref_pulse = 1'b1;
        at_cycle(edges[index] - 1 + width);
        vif.drive_ref_pulse = 1'b0;
      end
    endtask

    task send_pulse_at(longint edge_cycle);
      longint edges [$];
      edges.push_back(edge_cycle);
      send_pulses(edges, 1);
    endtask

    // REF registers after the latest pulse edge
    task check_captures(longint edge_cycle, string when);
      logic [31:0] data;
      reg_read(REF_TIMECODE_ADDRESS, data);
      if (data !== timecode_at(edge_cycle)) begin
        asrc_errors::report($sformatf("%s: REF_TIMECODE 0x%08h, the value of cycle %0d is 0x%08h (of cycle %0d)", when,
                                      data, edge_cycle, timecode_at(edge_cycle), longint'(data ^ 32'hC0DE_0000)));
      end
      reg_read(REF_PTP_LO_ADDRESS, data);
      if (data !== 32'(ptp_at(edge_cycle))) begin
        asrc_errors::report($sformatf("%s: REF_PTP_LO 0x%08h, expected 0x%08h", when, data, 32'(ptp_at(edge_cycle))));
      end
      reg_read(REF_PTP_HI_ADDRESS, data);
      if (data !== 32'(ptp_at(edge_cycle) >> 32)) begin
        asrc_errors::report($sformatf("%s: REF_PTP_HI 0x%08h, expected 0x%08h", when, data, 32'(ptp_at(edge_cycle) >> 32)));
      end
      reg_read(REF_CORE_TIME_ADDRESS, data);
      if (!core_time_known) begin
        core_time_offset = data - 32'(edge_cycle);
        core_time_known = 1'b1;
      end else if (data !== 32'(edge_cycle) + core_time_offset) begin
        asrc_errors::report($sformatf("%s: REF_CORE_TIME 0x%08h, %0d cycles from the edge in cycle %0d", when, data,
                                      $signed(data - 32'(edge_cycle) - core_time_offset), edge_cycle));
      end
      reg_read(STATUS_ADDRESS, data);
      if (!data[5]) begin
        asrc_errors::report($sformatf("%s: STATUS.ref_seen low (STATUS 0x%08h)", when, data));
      end
    endtask

    // out_time of every frame of this core epoch, from the latest pulse edge
    // at least eight cycles before the frame's strobe
    function void check_presentation_times();
      logic [63:0] expected;
      logic [63:0] reference_ptp;
      logic [31:0] reference_time;
      logic [31:0] frame_time;
      longint strobe;
      longint latest;
      bit near;
      if (!core_time_known) begin
        return;
      end
      foreach (frame_times[tick]) begin
        if (presentation_checked.exists(tick) || !tick_cycle.exists(tick)) begin
          continue;
        end
        strobe = tick_cycle[tick];
        if (strobe < epoch_cycle + 8) begin
          continue;
        end
        presentation_checked[tick] = 1'b1;
        latest = -1;
        near = 1'b0;
        foreach (pulse_edges[index]) begin
          if (pulse_edges[index] < strobe - 8) begin
            latest = pulse_edges[index];
          end else if (pulse_edges[index] <= strobe + 70) begin
            near = 1'b1;
          end
        end
        foreach (change_log[index]) begin
          if ((change_log[index].kind == CHANGE_LATENCY || change_log[index].kind == CHANGE_NS_PER_CYCLE)
              && change_log[index].cycle >= strobe - 8 && change_log[index].cycle <= strobe + 70) begin
            near = 1'b1;
          end
        end
        if (near) begin
          continue;
        end
        reference_ptp = latest >= 0 ? ptp_at(latest) : 64'd0;
        reference_time = latest >= 0 ? 32'(latest) + core_time_offset : 32'd0;
        frame_time = 32'(strobe - 1) + core_time_offset;
        expected = presentation_time(reference_ptp, frame_time, reference_time,
                                     value_at(CHANGE_NS_PER_CYCLE, strobe, RESET_NS_PER_CYCLE),
                                     value_at(CHANGE_LATENCY, strobe, '0));
        presentation_count++;
        if (frame_times[tick] !== expected && presentation_reports < 4) begin
          asrc_errors::report($sformatf("out_time of the frame with its strobe in cycle %0d is %0d, expected %0d (%0d ns off)",
                                        strobe, frame_times[tick], expected,
                                        longint'(frame_times[tick]) - longint'(expected)));
          presentation_reports++;
        end
      end
    endfunction

    // timed AXI accesses

    function void note_write(logic [12:0] address, logic [31:0] data, longint handshake);
      case (address)
        FRAME_STEP_ADDRESS: begin
          note_change(CHANGE_STEP, handshake, data);
          frame_step = data;
        end
        REF_PHASE_ADDRESS: begin
          note_change(CHANGE_REF_PHASE, handshake, data);
          ref_phase_written = data;
        end
        CTRL_ADDRESS: begin
          note_change(CHANGE_CONTROL, handshake, data);
          control_written = data;
          dither_on = data[1];
        end
        LATENCY_NS_ADDRESS: begin
          note_change(CHANGE_LATENCY, handshake, data);
        end
        NS_PER_CYCLE_ADDRESS: begin
          note_change(CHANGE_NS_PER_CYCLE, handshake, data);
        end
        TARGET_DELAY_ADDRESS: begin
          note_change(CHANGE_DELAY, handshake, {24'd0, data[7:0]});
          target_delay = data[7:0];
        end
        default: ;
      endcase
    endfunction

    task timed_access(bit write, logic [12:0] address, logic [31:0] data, output access_t access);
      bit taken;
      @(posedge vif.clk_cfg_out);
      #1;
      access.offer_cycle = vif.core_cycle;
      access.ready_edges = 0;
      access.response_edges = 0;
      access.data = '0;
      access.response = 2'b11;
      access.handshake_cycle = -1;
      if (write) begin
        vif.drive_cfg_awvalid = 1'b1;
        vif.drive_cfg_awaddr = address;
        vif.drive_cfg_wvalid = 1'b1;
        vif.drive_cfg_wdata = data;
        vif.drive_cfg_wstrb = 4'hF;
      end else begin
        vif.drive_cfg_arvalid = 1'b1;
        vif.drive_cfg_araddr = address;
      end
      taken = 1'b0;
      while (!taken && access.ready_edges < axi.timeout_cycles) begin
        @(posedge vif.clk_cfg_out);
        access.ready_edges++;
        taken = write ? (axi.awready_seen && axi.wready_seen) : axi.arready_seen;
      end
      #1;
      vif.drive_cfg_awvalid = 1'b0;
      vif.drive_cfg_wvalid = 1'b0;
      vif.drive_cfg_arvalid = 1'b0;
      if (!taken) begin
        asrc_errors::report($sformatf("AXI access to 0x%04h not accepted", address));
        return;
      end
      access.handshake_cycle = vif.core_cycle;
      if (write) begin
        axi.write_outstanding++;
        note_write(address, data, access.handshake_cycle);
      end else begin
        axi.read_outstanding++;
      end
      while ((write ? axi.write_responses.size() : axi.read_responses.size()) == 0
             && access.response_edges < axi.timeout_cycles) begin
        @(posedge vif.clk_cfg_out);
        #1;
        access.response_edges++;
      end
      if (write) begin
        axi.write_finish(access.response);
      end else begin
        axi.read_finish(access.data, access.response);
      end
    endtask

    // register access at the latency of a free slave: ready in the cycle
    // after the offer, response in the cycle after that (two later for a window word)
    task quick_access(bit write, logic [12:0] address, logic [31:0] data, output logic [31:0] read_data,
                      output longint handshake, input string when);
      access_t access;
      int response_due;
      timed_access(write, address, data, access);
      read_data = access.data;
      handshake = access.handshake_cycle;
      response_due = address >= WINDOW_EVEN ? 3 : 1;
      if (access.response != OKAY) begin
        asrc_errors::report($sformatf("%s: access to 0x%04h answered %0d", when, address, access.response));
      end
      if (access.ready_edges != 2 || access.response_edges != response_due) begin
        asrc_errors::report($sformatf("%s: access to 0x%04h offered in clk_cfg cycle n (clk_core cycle %0d): ready in n+%0d and the response from n+%0d, expected n+1 and n+%0d",
                                      when, address, access.offer_cycle,
                                      access.ready_edges - 1, access.ready_edges + access.response_edges - 1,
                                      response_due + 1));
      end
    endtask

    task model_write(logic [12:0] address, logic [31:0] data);
      access_t access;
      timed_access(1'b1, address, data, access);
      if (access.response != OKAY) begin
        asrc_errors::report($sformatf("write of 0x%04h answered %0d", address, access.response));
      end
    endtask

    // audio sources

    function void paced_frame_offsets(int gap);
      for (int channel = 0; channel < 15; channel++) begin
        paced_offsets[channel] = 8 * channel;
      end
      paced_offsets[15] = paced_period - gap;
    endfunction

    // A sample driven 1 ns after a falling clk_ain edge is on the port from
    // the next rising edge and is taken at the one after.
    function void drive_placed();
      vif.drive_ain_valid = 1'b1;
      {vif.drive_ain_chan, vif.drive_ain_data} = placed_samples.pop_front();
      placed_first = ain_cycle + 2;
      if (vif.drive_ain_chan == 4'd0) begin
        placed_stamp_time = $realtime - 1.0 + 1.5 * ain_period;
      end
    endfunction

    // drives after source_loop has cleared ain_valid on the same edge
    task paced_source_loop();
      longint offset;
      forever begin
        if (!paced_on && !placed_on) begin
          @(source_wake);
        end
        @(negedge vif.clk_ain);
        #1;
        if (placed_on && placed_samples.size() > 0 && ain_cycle >= placed_first) begin
          drive_placed();
        end
        if (!paced_on) begin
          continue;
        end
        offset = ain_cycle - paced_start;
        if (paced_channel == 16 && offset >= paced_period) begin
          if (paced_stop) begin
            paced_on = 1'b0;
            continue;
          end
          paced_start = ain_cycle;
          offset = 0;
          paced_channel = 0;
          paced_frame_offsets(paced_gaps[paced_frame % paced_gaps.size()]);
        end
        if (paced_channel < 16 && offset == paced_offsets[paced_channel]) begin
          if (paced_channel == 0) begin
            paced_id = source_count;
            source_count++;
            source_samples[paced_id] = make_samples(paced_id);
            source_segment[paced_id] = segment;
            source_whole[paced_id] = 1'b1;
            source_stamp[paced_id] = $realtime - 1.0 + 1.5 * ain_period;
            stamp_index[paced_id] = mapping_hold ? -1 : next_index;
            paced_gap_of[paced_id] = paced_frame > 0 ? paced_gaps[(paced_frame - 1) % paced_gaps.size()] : 0;
          end
          vif.drive_ain_valid = 1'b1;
          vif.drive_ain_chan = 4'(paced_channel);
          vif.drive_ain_data = source_samples[paced_id][paced_channel];
          if (paced_channel == 15) begin
            source_complete(paced_id);
            paced_frame++;
          end
          paced_channel++;
        end
      end
    endtask

    task start_paced(int gaps [$]);
      paced_gaps = gaps;
      paced_frame = 0;
      paced_channel = 16;
      paced_stop = 1'b0;
      paced_start = ain_cycle + 2 - paced_period;
      source_period = real'(paced_period);
      steady_from = source_count + 1;
      paced_on = 1'b1;
      -> source_wake;
    endtask

    task stop_paced();
      paced_stop = 1'b1;
      while (paced_on) begin
        @(negedge vif.clk_ain);
      end
    endtask

    // resets

    task assert_core_reset();
      check_presentation_times();
      vif.drive_rst_core_n = 1'b0;
      timer_armed = 1'b0;
      timer_calibrate = 1'b0;
      expected_strobes.delete();
      pulse_edges.delete();
      core_time_known = 1'b0;
      @(negedge vif.clk_core);
    endtask

    // Ends resets at the next rising clk_ain edge and places samples one
    // every other clk_ain cycle, the first taken at edge first_edge after
    // that rise (1 is the first edge after it).
    task release_placed(logic [2:0] which, int first_edge, logic [27:0] samples [$], output real rise_time);
      @(negedge vif.clk_ain);
      #1;
      if (which[0]) vif.drive_rst_core_n = 1'b1;
      if (which[1]) vif.drive_rst_ain_n = 1'b1;
      if (which[2]) vif.drive_rst_cfg_n = 1'b1;
      placed_samples = samples;
      placed_on = 1'b1;
      placed_first = ain_cycle + longint'(first_edge) - 1;
      if (first_edge == 1 && placed_samples.size() > 0) begin
        drive_placed();
      end
      -> source_wake;
      @(posedge vif.clk_ain);
      rise_time = $realtime;
      if (which[0]) begin
        core_reset_done();
      end
    endtask

    function logic [27:0] frame_sample(int channel);
      return {4'(channel), 24'(32'h10_0000 + channel * 4099)};
    endfunction

    function void whole_frame(output logic [27:0] samples [$]);
      samples.delete();
      for (int channel = 0; channel < 16; channel++) begin
        samples.push_back(frame_sample(channel));
      end
    endfunction

    task wait_placed();
      while (placed_samples.size() > 0) begin
        @(negedge vif.clk_ain);
      end
      placed_on = 1'b0;
      repeat (120) @(negedge vif.clk_core);
    endtask

    // the cycle that starts at the count-th clk_core edge after a time
    function longint core_edge_after(real time_ns, int count);
      return longint'($floor(time_ns / core_period + 0.5)) + longint'(count);
    endfunction

    // loop error against the specification

    function logic [27:0] elapsed_output_spec(longint cycles, logic [31:0] step);
      logic [47:0] scaled;
      if (cycles > 65535) begin
        cycles = 65535;
      end
      scaled = (48'(cycles) * 48'(step)) >> 8;
      return scaled > 48'(asrc_model_pkg::DT_OUT_MAX) ? asrc_model_pkg::DT_OUT_MAX : scaled[27:0];
    endfunction

    function logic [39:0] writer_spec(logic [15:0] frame, longint cycles, logic [31:0] step, logic [42:0] incr);
      return writer_position(frame, elapsed_input(elapsed_output_spec(cycles, step), incr));
    endfunction

    // the read position from FRAME_POS, its upper byte taken next to the
    // position that the loop error read implies
    function logic [55:0] reader_from(logic [31:0] frame_pos, logic [39:0] writer, logic [7:0] delay,
                                      logic [31:0] error);
      int target;
      int offset;
      target = int'(writer[39:24]) - int'(delay) - ($signed(error) >>> 24);
      offset = int'(8'(frame_pos[24:17] - 8'(target)));
      if (offset >= 128) begin
        offset -= 256;
      end
      return {16'(target + offset), frame_pos[16:0], 23'd0};
    endfunction

    // bounds of the loop error over the FRAME_POS truncation and a stamp range
    function void error_bounds(logic [15:0] frame, longint cycles_low, longint cycles_high, logic [31:0] step,
                               logic [42:0] incr, logic [7:0] delay, logic [55:0] reader,
                               output longint low, output longint high);
      high = longint'(loop_error(writer_spec(frame, cycles_high, step, incr), delay, reader));
      low = longint'(loop_error(writer_spec(frame, cycles_low, step, incr), delay, reader + 56'h7F_FFFF));
    endfunction

    // The stamp of input frame j is the core time of the cycle in which its
    // channel 0 is popped, a fixed number of cycles after the first clk_core
    // edge behind the clk_ain edge that takes it (or one or two clk_ain
    // edges later, where it is registered on the way). One latency must fit
    // the loop error of every frame.
    function void check_stamps(int first_tick, int last_tick, string when);
      stamp_case_t cases [$];
      stamp_case_t one;
      tick_status_t record;
      tick_status_t previous;
      int newest;
      bit near;
      real taken;
      longint stamp;
      longint low;
      longint high;
      int fits [3][9];
      int best_edge;
      int best_latency;
      int best;
      int mismatches;
      logic [39:0] writer;
      logic [55:0] reader;
      for (int tick = first_tick; tick <= last_tick; tick++) begin
        if (!tick_status.exists(tick) || !tick_status.exists(tick - 1) || !tick_cycle.exists(tick)) begin
          continue;
        end
        record = tick_status[tick];
        previous = tick_status[tick - 1];
        if (record.status[2:0] != previous.status[2:0] || record.status[2:0] == IDLE
            || record.mac_count != previous.mac_count + 1) begin
          continue;
        end
        if ($signed(record.loop_error) >= 32'sh0200_0000 || $signed(record.loop_error) <= -32'sh0200_0000) begin
          continue;
        end
        one.tick = tick;
        one.frame_start = tick_cycle[tick] - 1;
        one.incr = previous.incr;
        one.error = record.loop_error;
        one.frame_pos = record.frame_pos;
        newest = -1;
        near = 1'b0;
        for (int id = 0; id < source_count; id++) begin
          taken = source_stamp[id];
          stamp = core_edge_after(taken, 1);
          if (stamp >= one.frame_start - 20 && stamp <= one.frame_start + 3) begin
            near = 1'b1;
          end else if (stamp < one.frame_start - 20) begin
            newest = id;
          end
        end
        if (near || newest < 0 || stamp_index[newest] < 0
            || one.frame_start - core_edge_after(source_stamp[newest], 1) > 60000) begin
          continue;
        end
        one.id = newest;
        cases.push_back(one);
      end
      if (cases.size() < 8) begin
        asrc_errors::report($sformatf("%s: only %0d frames to check stamps against", when, cases.size()));
        return;
      end
      foreach (fits[edge_index, latency]) begin
        fits[edge_index][latency] = 0;
      end
      foreach (cases[index]) begin
        one = cases[index];
        for (int edge_index = 0; edge_index < 3; edge_index++) begin
          for (int latency = 0; latency < 9; latency++) begin
            stamp = core_edge_after(source_stamp[one.id] + edge_index * ain_period, 1) + latency;
            writer = writer_spec(16'(stamp_index[one.id]), one.frame_start - stamp, frame_step, one.incr);
            reader = reader_from(one.frame_pos, writer, target_delay, one.error);
            error_bounds(16'(stamp_index[one.id]), one.frame_start - stamp, one.frame_start - stamp, frame_step,
                         one.incr, target_delay, reader, low, high);
            if (longint'($signed(one.error)) >= low && longint'($signed(one.error)) <= high) begin
              fits[edge_index][latency]++;
            end
          end
        end
      end
      best = -1;
      best_edge = 0;
      best_latency = 0;
      foreach (fits[edge_index, latency]) begin
        if (fits[edge_index][latency] > best) begin
          best = fits[edge_index][latency];
          best_edge = edge_index;
          best_latency = latency;
        end
      end
      if (best == cases.size()) begin
        $display("%s: stamps of %0d frames fit one latency (clk_ain edge +%0d, then clk_core edge +%0d)", when,
                 cases.size(), best_edge, best_latency);
        return;
      end
      mismatches = 0;
      foreach (cases[index]) begin
        one = cases[index];
        stamp = core_edge_after(source_stamp[one.id] + best_edge * ain_period, 1) + best_latency;
        writer = writer_spec(16'(stamp_index[one.id]), one.frame_start - stamp, frame_step, one.incr);
        reader = reader_from(one.frame_pos, writer, target_delay, one.error);
        error_bounds(16'(stamp_index[one.id]), one.frame_start - stamp, one.frame_start - stamp, frame_step,
                     one.incr, target_delay, reader, low, high);
        if ((longint'($signed(one.error)) < low || longint'($signed(one.error)) > high) && mismatches < 4) begin
          asrc_errors::report($sformatf("%s: tick %0d: LOOP_ERROR %0d, stamp of input frame %0d (gap %0d before its channel 0) gives %0d to %0d, %0.2f cycles off",
                                        when, one.tick, $signed(one.error), stamp_index[one.id],
                                        paced_gap_of.exists(one.id) ? paced_gap_of[one.id] : -1, low, high,
                                        real'(longint'($signed(one.error)) - high) * 4294967296.0
                                        / (16777216.0 * real'(frame_step)) * 1099511627776.0 / real'(one.incr)));
          mismatches++;
        end
      end
      asrc_errors::report($sformatf("%s: no one stamp latency fits the loop error of all %0d frames (best %0d)", when,
                                    cases.size(), best));
    endfunction

    // INPUT_PERIOD against the sender's frame period, to one cycle
    function void check_periods(int first_tick, int last_tick, real frame_period_ain, string when);
      real expected;
      int seen;
      int reports;
      expected = 16.0 * frame_period_ain * ain_period / core_period;
      seen = 0;
      reports = 0;
      for (int tick = first_tick; tick <= last_tick; tick++) begin
        if (!tick_status.exists(tick) || tick_status[tick].input_period == 0) begin
          continue;
        end
        seen++;
        if ((real'(tick_status[tick].input_period) < $floor(expected)
             || real'(tick_status[tick].input_period) > $ceil(expected)) && reports < 4) begin
          asrc_errors::report($sformatf("%s: tick %0d: INPUT_PERIOD %0d, the sender gives %0.2f", when, tick,
                                        tick_status[tick].input_period, expected));
          reports++;
        end
      end
      if (seen < 3) begin
        asrc_errors::report($sformatf("%s: INPUT_PERIOD known in only %0d frames", when, seen));
      end
    endfunction

    // common set-up

    task setup_exact(logic [15:0] idle_frames, logic [31:0] control);
      power_up();
      reference_drive = 1'b1;
      frame_step = EXACT_STEP;
      target_delay = 8'd8;
      reg_write(FRAME_STEP_ADDRESS, EXACT_STEP);
      reg_write(TARGET_DELAY_ADDRESS, 32'd8);
      reg_write(IDLE_FRAMES_ADDRESS, 32'(idle_frames));
      reg_write(LOOP_GAIN_ADDRESS, 32'h0000_0A04);
      reg_write(LOOP_SLEW_ADDRESS, 32'h1000_0000);
      reg_write(CTRL_ADDRESS, control);
      control_written = control;
      dither_on = control[1];
      change_log.delete();
      note_change(CHANGE_STEP, 0, EXACT_STEP);
      note_change(CHANGE_CONTROL, 0, control);
      note_change(CHANGE_DELAY, 0, 32'd8);
      changes.delete();

      // a core reset alone restarts the timer at phase 0 with this step
      assert_core_reset();
      repeat (12) @(negedge vif.clk_ain);
      release_reset(3'b001);
      core_reset_done();
      calibrate_timer();
    endtask

    task wait_idle(int limit);
      for (int frame = 0; frame < limit; frame++) begin
        run_frames(1);
        if (tick_status[last_status_tick].status[2:0] == IDLE) begin
          return;
        end
      end
      asrc_errors::report($sformatf("not idle within %0d frames", limit));
    endtask

    // runs

    task run_idle_test();
      case (test_name)
        "idle_wake": test_idle_wake();
        "idle_reference": test_idle_reference();
        "idle_resets": test_idle_resets();
        "idle_registers": test_idle_registers();
        "idle_resume": test_idle_resume();
        "idle_hold": test_idle_hold();
        "test_mode": test_test_mode();
        default: asrc_errors::report($sformatf("unknown test %s", test_name));
      endcase
      check_presentation_times();
      $display("%0d strobes on the frame timer model, %0d presentation times checked, %0.1f us simulated", timer_strobes,
               presentation_count, $realtime / 1000.0);
      finish_run();
    endtask

    // Samples arrive 2 to 14 clk_ain cycles after the sample before, across
    // the closing of the audio input and input gates and the cycles after.
    task test_idle_wake();
      int gaps [$];
      int first_tick;
      logic [31:0] data;
      power_up();
      reference_drive = 1'b1;
      configure(176400.0, 8'd8, 16'd1024, 32'h0000_0A04, 32'h1000_0000);
      load_coefficients();
      set_control(CTRL_ENABLE | CTRL_DITHER);
      send_pulse_at(vif.core_cycle + 20);
      check_captures(pulse_edges[pulse_edges.size() - 1], "pulse before the stream");
      for (int gap = 2; gap <= 14; gap++) begin
        gaps.push_back(gap);
      end
      first_tick = tick_count + 1;
      start_paced(gaps);
      wait_for_play(220);
      expect_play = 1'b1;
      run_frames(12);
      expect_play = 1'b0;
      stop_paced();
      run_frames(2);
      check_periods(first_tick, tick_count, real'(paced_period), "paced stream");
      check_stamps(first_tick, tick_count, "paced stream");
      reg_read(WRITE_FRAME_ADDRESS, data);
      if (data[15:0] != 16'(source_count) || data[31:16] != 16'(source_count - 1)) begin
        asrc_errors::report($sformatf("WRITE_FRAME 0x%08h after %0d input frames", data, source_count));
      end
      expect_register(STICKY_ADDRESS, 32'h0, "STICKY after the paced stream");
      $display("paced stream: %0d input frames, gaps 2 to 14 clk_ain cycles", source_count);
    endtask

    // reference pulses around ticks, after captures and close together,
    // with the whole error applied at the next tick in idle
    task pulse_case(longint offsets [$], int error_steps, string name, int width = 1);
      longint tick;
      longint edges [$];
      logic [31:0] wanted;
      tick = next_tick(vif.core_cycle + 60);
      foreach (offsets[index]) begin
        edges.push_back(tick + offsets[index]);
      end
      wanted = 32'(phase_at(edges[0]) + longint'(error_steps) * longint'(EXACT_STEP));
      model_write(REF_PHASE_ADDRESS, wanted);
      send_pulses(edges, width);
      repeat (20) @(negedge vif.clk_core);
      check_captures(edges[edges.size() - 1], name);
      if (verbose) begin
        $display("%0.0f ns: %s, edges from cycle %0d, tick %0d", $realtime, name, edges[0], tick);
      end
    endtask

    // The second pulse lands on the tick that applies the first one's
    // correction, or near it, so it is measured net of it.
    task pulse_on_correction(int at, int first_steps, int second_steps, string name);
      longint first;
      longint second;
      first = next_tick(vif.core_cycle + 60) + 300;
      model_write(REF_PHASE_ADDRESS, 32'(phase_at(first) + longint'(first_steps) * longint'(EXACT_STEP)));
      send_pulse_at(first);
      second = next_tick(first + 1) + at;
      model_write(REF_PHASE_ADDRESS, 32'(phase_at(second) + longint'(second_steps) * longint'(EXACT_STEP)));
      send_pulse_at(second);
      repeat (20) @(negedge vif.clk_core);
      check_captures(second, name);
    endtask

    task test_idle_reference();
      longint offsets [$];
      int single [$];
      int sign;
      setup_exact(16'd4, CTRL_ENABLE | CTRL_REF_ALIGN);
      reg_write(LATENCY_NS_ADDRESS, 32'd777);
      note_change(CHANGE_LATENCY, vif.core_cycle, 32'd777);
      wait_idle(10);

      // single edges at ticks, captures and gate closings
      single = '{-2, -1, 0, 1, 2, 3, 4, 5, 6, 8, 12, 16, 24, 40, 64, 100, 108, 110, 112, 114, 116, 130, 200, 300, 400};
      sign = 1;
      foreach (single[index]) begin
        offsets.delete();
        offsets.push_back(longint'(single[index]));
        pulse_case(offsets, sign * (3 + index % 7), $sformatf("edge at tick offset %0d", single[index]));
        sign = -sign;
      end

      // two edges close together, the second one in force
      for (int gap = 2; gap <= 9; gap++) begin
        offsets.delete();
        offsets.push_back(40);
        offsets.push_back(40 + gap);
        pulse_case(offsets, (gap % 2 == 0) ? 7 : -9, $sformatf("edges %0d cycles apart", gap));
      end
      offsets = '{-1, 1};
      pulse_case(offsets, 5, "edges at tick -1 and +1");
      offsets = '{-2, 0};
      pulse_case(offsets, -6, "edges at tick -2 and 0");
      offsets = '{0, 2, 4};
      pulse_case(offsets, 4, "edges at tick 0, +2 and +4");

      // a pulse held high for several cycles is one edge
      offsets = '{70};
      pulse_case(offsets, 11, "edge of a pulse eight cycles long", 8);

      pulse_on_correction(-2, 10, -5, "edge two cycles before the tick that applies a correction");
      pulse_on_correction(-1, -8, 7, "edge in the cycle before the tick that applies a correction");
      pulse_on_correction(0, 9, -4, "edge on the tick that applies a correction");
      pulse_on_correction(1, -7, 6, "edge in the cycle after the tick that applies a correction");
      pulse_on_correction(2, 12, 3, "edge two cycles after the tick that applies a correction");
      run_frames(3);
      $display("reference: %0d pulse edges", pulse_edges.size());
    endtask

    task test_idle_resets();
      logic [27:0] samples [$];
      logic [27:0] none [$];
      logic [27:0] single [$];
      logic [31:0] data;
      logic [31:0] write_frame_kept;
      logic [31:0] count_kept;
      longint handshake;
      longint first_cycle;
      longint strobe_before;
      real rise_time;
      access_t access;
      int edges;
      longint fall_cycle;
      longint reset_cycle;
      setup_exact(16'd4, CTRL_ENABLE);
      single.push_back(frame_sample(0));
      wait_idle(10);

      // Core reset alone in idle, with ref_pulse high as it ends, a read
      // offered in the first clk_cfg cycle after it, and channel 0 at the
      // first clk_ain edge after it, which must be dropped with its frame.
      wait_next_tick();
      wait_frame_cycle(200);
      vif.drive_ref_pulse = 1'b1;
      repeat (3) @(negedge vif.clk_core);
      assert_core_reset();
      repeat (12) @(negedge vif.clk_ain);
      whole_frame(samples);
      release_placed(3'b001, 1, samples, rise_time);
      first_cycle = core_edge_after(rise_time, 2);
      timed_access(1'b0, WRITE_FRAME_ADDRESS, '0, access);
      if (access.response != OKAY || access.data != 32'hFFFF_0000) begin
        asrc_errors::report($sformatf("read offered right after the core reset: WRITE_FRAME 0x%08h, response %0d",
                                      access.data, access.response));
      end
      $display("core reset: read offered in cycle %0d, %0.1f cycles after the rise, taken in cycle %0d",
               access.offer_cycle, real'(access.offer_cycle) - rise_time / core_period, access.handshake_cycle);
      repeat (10) @(negedge vif.clk_core);
      vif.drive_ref_pulse = 1'b0;
      expect_register(FRAME_COUNT_ADDRESS, 32'h0, "FRAME_COUNT after the core reset");
      expect_register(INCR_LO_ADDRESS, 32'h0, "INCR_LO after the core reset");
      expect_register(INCR_HI_ADDRESS, 32'h0000_0100, "INCR_HI after the core reset");
      expect_register(FRAME_POS_ADDRESS, 32'h0, "FRAME_POS after the core reset");
      expect_register(LOOP_ERROR_ADDRESS, 32'h0, "LOOP_ERROR after the core reset");
      expect_register(INPUT_PERIOD_ADDRESS, 32'h0, "INPUT_PERIOD after the core reset");
      expect_register(FRAME_STEP_ADDRESS, EXACT_STEP, "FRAME_STEP after the core reset");
      expect_register(IDLE_FRAMES_ADDRESS, 32'd4, "IDLE_FRAMES after the core reset");
      expect_register(CTRL_ADDRESS, CTRL_ENABLE, "CTRL after the core reset");
      reg_read(STATUS_ADDRESS, data);
      if (data != 32'h0000_0030) begin
        asrc_errors::report($sformatf("STATUS 0x%08h after the core reset with ref_pulse high as it ended, expected 0x00000030",
                                      data));
      end
      check_captures(first_cycle, "ref_pulse high as the core reset ends");
      wait_placed();
      expect_register(WRITE_FRAME_ADDRESS, 32'hFFFF_0000, "WRITE_FRAME after channel 0 at the first clk_ain edge");
      expect_register(STICKY_ADDRESS, 32'h0, "STICKY after channel 0 at the first clk_ain edge");

      // the first strobe about one frame after the reset, then the model again
      strobe_before = tick_cycle[tick_count];
      wait_next_tick();
      if (tick_cycle[tick_count] - first_cycle < EXACT_FRAME - 8 || tick_cycle[tick_count] - first_cycle > EXACT_FRAME + 8) begin
        asrc_errors::report($sformatf("first strobe %0d cycles after the core reset ends, a frame is %0d",
                                      tick_cycle[tick_count] - first_cycle, EXACT_FRAME));
      end
      $display("core reset: first strobe %0d cycles after the first cycle out of reset", tick_cycle[tick_count] - first_cycle);
      send_pulse_at(vif.core_cycle + 100);
      check_captures(pulse_edges[pulse_edges.size() - 1], "pulse after the core reset");
      calibrate_timer();
      wait_idle(10);

      // core reset again, channel 0 at the second edge: the frame enters
      wait_next_tick();
      wait_frame_cycle(200);
      assert_core_reset();
      repeat (12) @(negedge vif.clk_ain);
      release_placed(3'b001, 2, samples, rise_time);
      wait_placed();
      expect_register(WRITE_FRAME_ADDRESS, 32'h0000_0001, "WRITE_FRAME after channel 0 at the second clk_ain edge");
      calibrate_timer();
      wait_idle(10);

      // Input reset alone in idle: the block stays idle, the AXI slave goes
      // on, and channel 0 at the second clk_ain edge after it is dropped.
      wait_next_tick();
      wait_frame_cycle(200);
      reg_read(WRITE_FRAME_ADDRESS, write_frame_kept);
      vif.drive_rst_ain_n = 1'b0;
      repeat (3) @(negedge vif.clk_ain);
      quick_access(1'b0, STATUS_ADDRESS, '0, data, handshake, "read during the input reset");
      if (data[2:0] != IDLE) begin
        asrc_errors::report($sformatf("STATUS 0x%08h during the input reset in idle", data));
      end
      repeat (9) @(negedge vif.clk_ain);
      release_placed(3'b010, 2, single, rise_time);
      quick_access(1'b0, STATUS_ADDRESS, '0, data, handshake, "read right after the input reset");
      wait_placed();
      run_frames(2);
      if (tick_status[last_status_tick].status[2:0] != IDLE) begin
        asrc_errors::report($sformatf("state %s after channel 0 alone at the second clk_ain edge after the input reset",
                                      state_name(tick_status[last_status_tick].status[2:0])));
      end

      // Other channels after a flush are dropped by the capture, which may
      // wake the block, so the state is not judged after a whole frame.
      wait_next_tick();
      wait_frame_cycle(200);
      vif.drive_rst_ain_n = 1'b0;
      repeat (12) @(negedge vif.clk_ain);
      release_placed(3'b010, 2, samples, rise_time);
      wait_placed();
      expect_register(WRITE_FRAME_ADDRESS, write_frame_kept, "WRITE_FRAME after channel 0 at the second clk_ain edge after the input reset");
      expect_register(STICKY_ADDRESS, 32'h0, "STICKY after the dropped frame");
      wait_idle(10);

      // and at the third edge it enters and wakes the block
      wait_next_tick();
      wait_frame_cycle(200);
      vif.drive_rst_ain_n = 1'b0;
      repeat (12) @(negedge vif.clk_ain);
      release_placed(3'b010, 3, samples, rise_time);
      wait_placed();
      expect_register(WRITE_FRAME_ADDRESS, {write_frame_kept[15:0], 16'(write_frame_kept[15:0] + 16'd1)},
                      "WRITE_FRAME after channel 0 at the third clk_ain edge after the input reset");
      run_frames(2);
      if (tick_status[last_status_tick].status[2:0] != STOPPED) begin
        asrc_errors::report($sformatf("state %s after a frame in idle", state_name(tick_status[last_status_tick].status[2:0])));
      end
      wait_idle(10);

      // Configuration reset alone in idle, with a read offered during it.
      // The registers take their reset values at the third clk_cfg edge
      // after the fall, and the frame timer runs on at the reset step.
      wait_next_tick();
      wait_frame_cycle(200);
      reg_read(FRAME_COUNT_ADDRESS, count_kept);
      @(posedge vif.clk_core);
      vif.drive_rst_cfg_n = 1'b0;
      @(negedge vif.clk_core);
      fall_cycle = vif.core_cycle;
      edges = 0;
      while (edges < 3) begin
        @(posedge vif.clk_cfg_out);
        edges++;
      end
      #1;
      reset_cycle = vif.core_cycle;
      note_change(CHANGE_STEP, reset_cycle, RESET_STEP);
      note_change(CHANGE_REF_PHASE, reset_cycle, 32'h0);
      note_change(CHANGE_CONTROL, reset_cycle, 32'h0);
      note_change(CHANGE_LATENCY, reset_cycle, 32'h0);
      note_change(CHANGE_NS_PER_CYCLE, reset_cycle, RESET_NS_PER_CYCLE);
      note_change(CHANGE_DELAY, reset_cycle, 32'h60);
      frame_step = RESET_STEP;
      target_delay = 8'h60;
      control_written = '0;
      axi.timeout_cycles = 2000;
      fork
        timed_access(1'b0, CTRL_ADDRESS, '0, access);
        begin
          repeat (10) @(negedge vif.clk_ain);
          release_placed(3'b100, 1, none, rise_time);
        end
      join
      axi.timeout_cycles = 400;

      // the ready signals rise at the third clk_cfg_out edge after the rise, so the read is taken at the fourth
      edges = 0;
      for (longint cycle = access.handshake_cycle; (real'(cycle) - 0.5) * core_period > rise_time; cycle -= 2) begin
        edges++;
      end
      if (edges != 4) begin
        asrc_errors::report($sformatf("read offered during the configuration reset taken at clk_cfg_out edge %0d after the rise, expected 4",
                                      edges));
      end
      if (access.response != OKAY || access.data != 32'h0) begin
        asrc_errors::report($sformatf("read offered during the configuration reset: CTRL 0x%08h, response %0d",
                                      access.data, access.response));
      end
      $display("configuration reset: fall in cycle %0d, reset values from cycle %0d, read taken at clk_cfg_out edge %0d after the rise",
               fall_cycle, reset_cycle, edges);
      quick_access(1'b1, CTRL_ADDRESS, CTRL_ENABLE, data, handshake, "write right after the configuration reset");
      expect_register(CTRL_ADDRESS, CTRL_ENABLE, "CTRL written after the configuration reset");
      expect_register(FRAME_STEP_ADDRESS, RESET_STEP, "FRAME_STEP after the configuration reset");
      expect_register(IDLE_FRAMES_ADDRESS, 32'h0000_0400, "IDLE_FRAMES after the configuration reset");
      expect_register(TARGET_DELAY_ADDRESS, 32'h0000_0060, "TARGET_DELAY after the configuration reset");
      expect_register(NS_PER_CYCLE_ADDRESS, RESET_NS_PER_CYCLE, "NS_PER_CYCLE after the configuration reset");
      expect_register(STICKY_ADDRESS, 32'h0, "STICKY after the configuration reset");
      reg_read(FRAME_COUNT_ADDRESS, data);
      if (data < count_kept) begin
        asrc_errors::report($sformatf("FRAME_COUNT %0d after the configuration reset, %0d before", data, count_kept));
      end
      run_frames(3);
      if (tick_status[last_status_tick].status[2:0] != IDLE) begin
        asrc_errors::report($sformatf("state %s after the configuration reset in idle",
                                      state_name(tick_status[last_status_tick].status[2:0])));
      end
    endtask

    // status of a frame in idle

    // Stamp of the newest input frame, as a range of cycles: from the first
    // clk_core edge behind the clk_ain edge that takes channel 0 to eight
    // cycles behind the edge two clk_ain cycles later.
    int idle_stamp_frame = -1;
    longint idle_stamp_low = 0;
    longint idle_stamp_high = 0;
    logic [31:0] idle_frame_pos = '0;
    int idle_pos_tick = 0;
    logic [42:0] idle_incr = '0;
    logic [31:0] idle_write_frame = '0;
    logic [31:0] idle_input_period = '0;
    int idle_reports = 0;

    function void note_stamp(int frame, real taken);
      idle_stamp_frame = frame;
      idle_stamp_low = core_edge_after(taken, 1);
      idle_stamp_high = core_edge_after(taken + 2.0 * ain_period, 1) + 8;
    endfunction

    // the frame of the last MAC pass, whose position FRAME_POS keeps in idle
    function void note_last_pass(int tick);
      idle_frame_pos = tick_status[tick].frame_pos;
      idle_pos_tick = tick;
      idle_incr = tick_status[tick].incr;
      idle_write_frame = tick_status[tick].write_frame;
      idle_input_period = 32'(tick_status[tick].input_period);
    endfunction

    function void idle_report(string text);
      if (idle_reports < 8) begin
        asrc_errors::report(text);
      end
      idle_reports++;
    endfunction

    // bounds of the loop error of the frame of a tick in idle
    function bit idle_error_bounds(int tick, output longint low, output longint high);
      longint frame_start;
      logic [31:0] step;
      logic [7:0] delay;
      logic [39:0] writer;
      logic [55:0] reader;
      frame_start = tick_cycle[tick] - 1;
      step = value_at(CHANGE_STEP, frame_start, frame_step);
      delay = 8'(value_at(CHANGE_DELAY, frame_start, 32'(target_delay)));
      writer = writer_spec(16'(idle_stamp_frame), frame_start - idle_stamp_low, step, idle_incr);
      reader = reader_from(idle_frame_pos, writer, delay, tick_status[idle_pos_tick].loop_error);
      reader = reader + 56'(tick - idle_pos_tick) * 56'(idle_incr);
      error_bounds(16'(idle_stamp_frame), frame_start - idle_stamp_high, frame_start - idle_stamp_low, step,
                   idle_incr, delay, reader, low, high);
      return idle_stamp_frame >= 0;
    endfunction

    // STATUS, FRAME_POS, the increment, the loop error and the input side of a frame in idle
    function void check_idle_frame(int tick);
      tick_status_t record;
      longint low;
      longint high;
      record = tick_status[tick];
      if (record.status[4:0] != {1'b1, 1'b0, IDLE}) begin
        idle_report($sformatf("tick %0d: STATUS 0x%08h in idle", tick, record.status));
      end
      if (record.frame_pos != idle_frame_pos) begin
        idle_report($sformatf("tick %0d: FRAME_POS 0x%08h in idle, 0x%08h at the last MAC pass (tick %0d)", tick,
                              record.frame_pos, idle_frame_pos, idle_pos_tick));
      end
      if (record.incr != idle_incr) begin
        idle_report($sformatf("tick %0d: increment 0x%011h in idle, 0x%011h at the last MAC pass", tick, record.incr,
                              idle_incr));
      end
      if (record.write_frame != idle_write_frame || 32'(record.input_period) != idle_input_period) begin
        idle_report($sformatf("tick %0d: WRITE_FRAME 0x%08h and INPUT_PERIOD %0d in idle, 0x%08h and %0d before", tick,
                              record.write_frame, record.input_period, idle_write_frame, idle_input_period));
      end
      if (idle_error_bounds(tick, low, high)) begin
        if (longint'($signed(record.loop_error)) < low || longint'($signed(record.loop_error)) > high) begin
          idle_report($sformatf("tick %0d: LOOP_ERROR 0x%08h (%0.4f frames) in idle, expected %0.4f to %0.4f", tick,
                                record.loop_error, real'($signed(record.loop_error)) / 16777216.0,
                                real'(low) / 16777216.0, real'(high) / 16777216.0));
        end
      end
    endfunction

    task idle_frames(int count);
      repeat (count) begin
        run_frames(1);
        check_idle_frame(last_status_tick);
      end
    endtask

    // ticks since the core reset up to a cycle
    function int ticks_by(longint cycle);
      int count;
      count = 0;
      foreach (tick_cycle[tick]) begin
        if (tick_cycle[tick] > epoch_cycle && tick_cycle[tick] - STROBE_AFTER_TICK <= cycle) begin
          count++;
        end
      end
      return count;
    endfunction

    // A status read at any cycle: the value at its handshake edge is the
    // latest frame's once that frame has reached cycle 110, and either
    // frame's before.
    function void check_idle_read(logic [12:0] address, logic [31:0] data, longint handshake);
      int settled;
      int started;
      int tick;
      longint low;
      longint high;
      bit fits;
      settled = ticks_by(handshake - 1 - STABLE_AFTER_TICK);
      started = ticks_by(handshake);
      case (address)
        STATUS_ADDRESS: fits = data == {26'd0, 1'b1, 1'b1, 1'b0, IDLE};
        FRAME_COUNT_ADDRESS: fits = data >= 32'(settled) && data <= 32'(started);
        FRAME_POS_ADDRESS: fits = data == idle_frame_pos;
        INCR_LO_ADDRESS: fits = data == idle_incr[31:0];
        INCR_HI_ADDRESS: fits = data == {21'd0, idle_incr[42:32]};
        WRITE_FRAME_ADDRESS: fits = data == idle_write_frame;
        INPUT_PERIOD_ADDRESS: fits = data == idle_input_period;
        LOOP_ERROR_ADDRESS: begin
          fits = 1'b0;
          foreach (tick_cycle[candidate]) begin
            if (tick_cycle[candidate] > epoch_cycle
                && ticks_by(tick_cycle[candidate]) >= settled && ticks_by(tick_cycle[candidate]) <= started
                && idle_error_bounds(candidate, low, high)) begin
              fits = fits || (longint'($signed(data)) >= low && longint'($signed(data)) <= high);
            end
          end
        end
        default: fits = 1'b1;
      endcase
      if (!fits) begin
        idle_report($sformatf("register 0x%03h reads 0x%08h at the edge of cycle %0d in idle (%0d ticks settled, %0d started)",
                              address, data, handshake, settled, started));
      end
    endfunction

    task test_idle_registers();
      logic [31:0] data;
      longint handshake;
      longint tick;
      longint edge_cycle;
      logic [12:0] addresses [8];
      int offsets [$];
      logic [27:0] samples [$];
      int last_pass;
      logic [31:0] word;
      addresses = '{STATUS_ADDRESS, FRAME_COUNT_ADDRESS, FRAME_POS_ADDRESS, INCR_LO_ADDRESS, INCR_HI_ADDRESS,
                    LOOP_ERROR_ADDRESS, WRITE_FRAME_ADDRESS, INPUT_PERIOD_ADDRESS};
      setup_exact(16'd4, CTRL_ENABLE);
      edge_cycle = vif.core_cycle + 20;
      send_pulse_at(edge_cycle);
      check_captures(edge_cycle, "pulse after the core reset");

      // one input frame, so that the loop error has a stamp to work from
      whole_frame(samples);
      placed_samples = samples;
      placed_first = ain_cycle + 2;
      placed_on = 1'b1;
      -> source_wake;
      wait_placed();
      note_stamp(0, placed_stamp_time);
      // STATUS shows the state that the next frame runs in, so the frame
      // that first reads IDLE is the last to run the MAC array.
      wait_idle(12);
      last_pass = last_status_tick;
      note_last_pass(last_pass);
      if (idle_frame_pos[31:25] != 7'(ticks_by(tick_cycle[last_pass]))) begin
        asrc_errors::report($sformatf("FRAME_POS sequence number %0d at the last MAC pass, %0d ticks since the core reset",
                                      idle_frame_pos[31:25], ticks_by(tick_cycle[last_pass])));
      end
      if (idle_write_frame != 32'h0000_0001 || idle_incr != {11'h100, 32'h0}) begin
        asrc_errors::report($sformatf("WRITE_FRAME 0x%08h and increment 0x%011h after one input frame",
                                      idle_write_frame, idle_incr));
      end
      idle_frames(3);

      // reads from eight cycles before a tick to far into the frame
      offsets = '{-8, -6, -4, -2, 0, 2, 4, 6, 8, 10, 12, 16, 20, 30, 50, 70, 90, 100, 104, 108, 110, 112, 114, 116,
                  120, 130, 200, 300, 400};
      foreach (offsets[index]) begin
        tick = next_tick(vif.core_cycle + 20);
        at_cycle(tick + offsets[index] - 6);
        quick_access(1'b0, addresses[index % 8], '0, data, handshake,
                     $sformatf("read at tick offset %0d", offsets[index]));
        at_cycle(handshake + STABLE_AFTER_TICK + 8);
        check_idle_read(addresses[index % 8], data, handshake);
      end

      // window words written and read in idle, around a tick
      offsets = '{-4, 0, 2, 6, 100};
      foreach (offsets[index]) begin
        tick = next_tick(vif.core_cycle + 20);
        at_cycle(tick + offsets[index] - 6);
        word = 32'h5A00_0000 ^ (32'(index) << 12) ^ 32'(700 + index);
        quick_access(1'b1, 13'(WINDOW_EVEN + 4 * (700 + index)), word, data, handshake,
                     $sformatf("window write at tick offset %0d", offsets[index]));
        model.write_word(1'b1, 188 + index, word, 4'hF);
        quick_access(1'b0, 13'(WINDOW_EVEN + 4 * (700 + index)), '0, data, handshake,
                     $sformatf("window read at tick offset %0d", offsets[index]));
        if (data !== word) begin
          asrc_errors::report($sformatf("window word %0d reads 0x%08h in idle, written 0x%08h", 700 + index, data, word));
        end
      end
      idle_frames(2);

      // configuration written in idle takes effect at the next frame
      wait_frame_cycle(300);
      model_write(TARGET_DELAY_ADDRESS, 32'd40);
      model_write(LATENCY_NS_ADDRESS, 32'd4321);
      model_write(NS_PER_CYCLE_ADDRESS, 32'h0D55_5000);
      idle_frames(2);
      wait_frame_cycle(300);
      model_write(FRAME_STEP_ADDRESS, 32'h00A0_0000);
      idle_frames(3);
      wait_frame_cycle(260);
      model_write(FRAME_STEP_ADDRESS, 32'h0063_1F4A);
      idle_frames(3);
      expect_register(TARGET_DELAY_ADDRESS, 32'd40, "TARGET_DELAY written in idle");
      expect_register(FRAME_STEP_ADDRESS, 32'h0063_1F4A, "FRAME_STEP written in idle");
      $display("idle registers: 29 status reads and 5 window words around ticks, configuration written in idle");
    endtask

    // The loops hold across a long idle after a stream: the increment, the
    // read position that FRAME_POS shows, and a frame count of every tick.
    task test_idle_hold();
      int last_pass;
      int newest;
      logic [31:0] count;
      power_up();
      reference_drive = 1'b1;
      configure(192000.0, 8'd8, 16'd6, 32'h0000_0A04, 32'h1000_0000);
      set_control(CTRL_ENABLE);
      send_pulse_at(vif.core_cycle + 20);
      check_captures(pulse_edges[pulse_edges.size() - 1], "pulse before the stream");

      start_source(192000.0, 400.0);
      for (int frame = 0; frame < 80; frame++) begin
        run_frames(1);
        if (tick_status[last_status_tick].status[2:0] == LOCKING && tick_status.exists(last_status_tick - 12)
            && tick_status[last_status_tick - 12].status[2:0] == LOCKING) begin
          break;
        end
      end
      if (tick_status[last_status_tick].status[2:0] != LOCKING) begin
        asrc_errors::report("the stream did not lock in 80 frames");
      end
      stop_source();
      newest = source_count - 1;
      for (int frame = 0; frame < 40 && tick_status[last_status_tick].status[2:0] != IDLE; frame++) begin
        run_frames(1);
      end
      if (tick_status[last_status_tick].status[2:0] != IDLE) begin
        asrc_errors::report("the block did not go idle after the stream");
        return;
      end
      last_pass = last_status_tick;
      note_last_pass(last_pass);
      note_stamp(stamp_index[newest], source_stamp[newest]);

      // some 190 frames at 192 kHz, past 65,535 cycles since the last stamp
      idle_frames(16);
      repeat (160) wait_next_tick();
      idle_frames(16);

      // then some 5,000 frames of four cycles each
      reg_read(FRAME_COUNT_ADDRESS, count);
      frame_step = BURST_STEP;
      reg_write(FRAME_STEP_ADDRESS, frame_step);
      repeat (20000) @(negedge vif.clk_core);
      frame_step = 32'($rtoi(4294967296.0 * 192000.0 / 75.0e6 + 0.5));
      reg_write(FRAME_STEP_ADDRESS, frame_step);
      wait_next_tick();
      wait_next_tick();
      idle_frames(4);
      if (tick_status[last_status_tick].frame_count - count < 4900) begin
        asrc_errors::report($sformatf("only %0d frame ticks in the burst", tick_status[last_status_tick].frame_count - count));
      end
      $display("idle hold: increment 0x%011h held over %0d frames of idle, %0d of them in the burst",
               idle_incr, tick_status[last_status_tick].frame_count - tick_status[last_pass].frame_count,
               tick_status[last_status_tick].frame_count - count);
    endtask

    // The first frames after a long idle: wake, stream start, stamps, beats
    // and presentation times.
    task test_idle_resume();
      int first_tick;
      int entry_tick;
      int locking_tick;
      int first_id;
      int stamped;
      longint wake_cycle;
      longint entry_cycle;
      logic [6:0] sequence_before;
      logic [2:0] state_before;
      tick_status_t record;
      power_up();
      reference_drive = 1'b1;
      configure(176400.0, 8'd8, 16'd4, 32'h0000_0A04, 32'h1000_0000);
      load_coefficients();
      set_control(CTRL_ENABLE | CTRL_DITHER);
      reg_write(LATENCY_NS_ADDRESS, 32'd2500);
      note_change(CHANGE_LATENCY, vif.core_cycle, 32'd2500);
      send_pulse_at(vif.core_cycle + 20);
      check_captures(pulse_edges[pulse_edges.size() - 1], "pulse before the streams");

      // a short stream, then idle for some 68,000 cycles
      start_source(192000.0, 0.0);
      while (source_count < 5) begin
        @(negedge vif.clk_ain);
      end
      stop_source();
      wait_idle(24);
      idle_frames(0);
      repeat (160) wait_next_tick();
      run_frames(2);

      // the stream resumes
      first_tick = tick_count + 1;
      first_id = source_count;
      new_segment();
      start_source(192000.0, 0.0);
      wait_for_play(220);
      expect_play = 1'b1;
      run_frames(8);
      expect_play = 1'b0;

      // IDLE up to the tick after the first sample is taken, STOPPED from then on
      wake_cycle = core_edge_after(source_stamp[first_id], 1);
      entry_tick = 0;
      locking_tick = 0;
      sequence_before = tick_status[first_tick - 1].frame_pos[31:25];
      state_before = tick_status[first_tick - 1].status[2:0];
      for (int tick = first_tick; tick <= last_status_tick; tick++) begin
        if (!tick_status.exists(tick)) begin
          asrc_errors::report($sformatf("tick %0d after the resume was not read", tick));
          continue;
        end
        record = tick_status[tick];
        if (tick_cycle[tick] - STROBE_AFTER_TICK < wake_cycle && record.status[2:0] != IDLE) begin
          asrc_errors::report($sformatf("tick %0d before the first sample: state %s", tick, state_name(record.status[2:0])));
        end
        if (tick_cycle[tick] - STROBE_AFTER_TICK > wake_cycle + 20 && entry_tick == 0) begin
          entry_tick = tick;
          if (record.status[2:0] != STOPPED) begin
            asrc_errors::report($sformatf("tick %0d after the first sample: state %s, expected STOPPED", tick,
                                          state_name(record.status[2:0])));
          end
        end
        if (record.status[2:0] == LOCKING && locking_tick == 0) begin
          locking_tick = tick;
        end
        if (record.frame_pos[31:25] != 7'(sequence_before + (state_before != IDLE))) begin
          asrc_errors::report($sformatf("tick %0d: sequence number %0d after %0d, the frame before reading %s", tick,
                                        record.frame_pos[31:25], sequence_before, state_name(state_before)));
        end
        sequence_before = record.frame_pos[31:25];
        state_before = record.status[2:0];
      end

      // LOCKING at the first tick by which 17 input frames are stamped since
      // the tick that entered STOPPED, or the tick after where a stamp falls
      // within a few cycles of a tick
      entry_cycle = tick_cycle[entry_tick] - STROBE_AFTER_TICK;
      stamped = 0;
      for (int id = first_id; id < source_count && locking_tick > 0; id++) begin
        if (core_edge_after(source_stamp[id], 1) > entry_cycle) begin
          stamped++;
          if (stamped == 16 || stamped == 17) begin
            $display("resume: input frame %0d since the STOPPED tick of cycle %0d taken in cycle %0d, LOCKING from the tick of cycle %0d",
                     stamped, entry_cycle, core_edge_after(source_stamp[id], 1),
                     tick_cycle[locking_tick] - STROBE_AFTER_TICK);
          end
          if (stamped == 17) begin
            if (!(tick_cycle[locking_tick] - STROBE_AFTER_TICK >= core_edge_after(source_stamp[id], 1) - 2
                  && tick_cycle[locking_tick - 1] - STROBE_AFTER_TICK <= core_edge_after(source_stamp[id], 1) + 12)) begin
              asrc_errors::report($sformatf("LOCKING from the tick of cycle %0d, but the 17th input frame stamped since the tick of cycle %0d is taken in cycle %0d",
                                            tick_cycle[locking_tick] - STROBE_AFTER_TICK, entry_cycle,
                                            core_edge_after(source_stamp[id], 1)));
            end
          end
        end
      end
      check_periods(first_tick, last_status_tick, 128.0, "resumed stream");
      check_stamps(first_tick, last_status_tick, "resumed stream");
      $display("resume: IDLE to STOPPED at tick %0d, LOCKING at tick %0d, playing from tick %0d", entry_tick - first_tick,
               locking_tick - first_tick, first_play_tick - first_tick);
    endtask

    // With test_mode high every clock gate is open, so clk_cfg_out follows clk_core.
    task test_test_mode();
      int errors;
      logic [31:0] data;
      power_up();
      checks_armed = 1'b0;
      @(negedge vif.clk_core);
      test_mode_on = 1'b1;
      errors = 0;
      repeat (64) begin
        @(posedge vif.clk_core);
        #2;
        errors += (vif.clk_cfg_out !== 1'b1) ? 1 : 0;
        @(negedge vif.clk_core);
        #2;
        errors += (vif.clk_cfg_out !== 1'b0) ? 1 : 0;
      end
      if (errors > 0) begin
        asrc_errors::report($sformatf("clk_cfg_out differs from clk_core in %0d of 128 half cycles with test_mode high", errors));
      end
      @(negedge vif.clk_core);
      test_mode_on = 1'b0;
      repeat (8) @(posedge vif.clk_cfg_out);
      cfg_edge_before = 0.0;
      checks_armed = 1'b1;
      expect_register(ID_ADDRESS, 32'h4153_5243, "ID after test_mode");
    endtask

  endclass

endpackage

module asrc_idle_tb;
  import asrc_tb_pkg::*;
  import asrc_idle_tb_pkg::*;

  real core_period = 13.333;
  real ain_period = 40.690;
  logic clk_core = 1'b0;
  logic clk_ain = 1'b0;
  logic [31:0] coefficient_image [1024];
  logic [7:0] scan_out;
  string test_name = "idle_wake";
  asrc_idle_bench bench;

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
    edge_time = 3.217;
    forever begin
      #(edge_time - $realtime);
      clk_ain = !clk_ain;
      edge_time = edge_time + ain_period / 2.0;
    end
  end

  asrc_tb_if bus (
    .clk_core(clk_core),
    .clk_ain(clk_ain)
  );

  asrc dut (
    .clk_core(clk_core),
    .rst_core_n(bus.rst_core_n),
    .clk_ain(clk_ain),
    .rst_ain_n(bus.rst_ain_n),
    .ain_valid(bus.ain_valid),
    .ain_chan(bus.ain_chan),
    .ain_data(bus.ain_data),
    .ref_pulse(bus.ref_pulse),
    .ref_timecode(bus.ref_timecode),
    .ref_ptp_time(bus.ref_ptp_time),
    .out_valid(bus.out_valid),
    .out_ready(bus.out_ready),
    .out_chan(bus.out_chan),
    .out_data(bus.out_data),
    .out_last(bus.out_last),
    .out_time(bus.out_time),
    .out_wck_strobe(bus.out_wck_strobe),
    .clk_cfg_out(bus.clk_cfg_out),
    .rst_cfg_n(bus.rst_cfg_n),
    .cfg_awvalid(bus.cfg_awvalid),
    .cfg_awready(bus.cfg_awready),
    .cfg_awaddr(bus.cfg_awaddr),
    .cfg_wvalid(bus.cfg_wvalid),
    .cfg_wready(bus.cfg_wready),
    .cfg_wdata(bus.cfg_wdata),
    .cfg_wstrb(bus.cfg_wstrb),
    .cfg_bvalid(bus.cfg_bvalid),
    .cfg_bready(bus.cfg_bready),
    .cfg_bresp(bus.cfg_bresp),
    .cfg_arvalid(bus.cfg_arvalid),
    .cfg_arready(bus.cfg_arready),
    .cfg_araddr(bus.cfg_araddr),
    .cfg_rvalid(bus.cfg_rvalid),
    .cfg_rready(bus.cfg_rready),
    .cfg_rdata(bus.cfg_rdata),
    .cfg_rresp(bus.cfg_rresp),
    .test_mode(test_mode_on),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // A run that hangs fails here; +limit_ns moves the limit.
  initial begin : watchdog
    real limit_ns;
    limit_ns = 3.0e6;
    void'($value$plusargs("limit_ns=%f", limit_ns));
    #(limit_ns);
    $display("BENCH FAIL: watchdog after %0.0f ns in test %s", limit_ns, test_name);
    $finish;
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    $readmemh("tests/cases/asrc_coefficients.hex", coefficient_image);
    bench = new(bus, test_name, core_period, ain_period);
    bench.verbose = $test$plusargs("verbose");
    for (int word = 0; word < 1024; word++) begin
      bench.coefficient_image[word] = coefficient_image[word];
    end
    #1;
    bench.start();
    bench.run_idle_test();
  end

endmodule
