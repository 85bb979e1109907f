Release 2.1: metal-only change of release 2.0 with its spare cells
===================================================================

Release 2.1 changes release 2.0's routed layout in metal alone, with 2.0's
spare cells, to fix faults that a reading of ``rtl/`` against *Fulda-ASRC
interface* found (design review rows R15 to R19). ``rtl/`` stays 2.0's, so
``make`` rebuilds 2.0's routed DEF to its recorded hash first. The fixes are
patches in ``eco/``: ``eco/fixes.patch`` holds what the metal change
implements, and ``eco/deferred.patch`` what waits for the next base-layer
build. 2.1 fixes R15, R16, R17 and R19 with 20 spare cells and one reused
repair buffer. R18 is in the deferred patch, and its run is a listed miss.
The release build and its verdict are in `Release build`_.

Failing cases on release 2.0
----------------------------

The fix bench (``tests/asrc_fix_tb.sv``) was written from the specification
before the fixes, and ``make fix-bench-release-2-0`` runs it on ``rtl/``,
where every run must fail with its own verdict. R15's pair is the
exception: when the first clk_core edge after the fall of ``rst_core_n`` is
a clk_cfg edge, 2.0 already sees the core in reset at the edge where the
toggles clear, so ``r15_sticky_reset_phase0`` passes on 2.0 and stands as
the control. R16's and R18's runs move a counter by deposit to reach a wrap
in a short run (32,768 frames, 2^32 cycles); the sign-off's mutant builds
have no inner names, so those runs are in the make include
(``tests/fix_bench.mk``) and not in the sign-off's bench.

.. list-table:: Release 2.0 (``make fix-bench-release-2-0``, release build of b2f7952)
   :header-rows: 1

   * - Run
     - Release 2.0
   * - ``r15_sticky_reset_phase1``
     - fails: STICKY reads 0x00000010 after the core reset, 0 expected
   * - ``r15_sticky_reset_phase0``
     - passes (control)
   * - ``r16_long_stop``, ``r16_restart_short``, ``r16_idle_wake``
     - fail: still STOPPED with 38 frames stamped since the entry, 17 needed
   * - ``r17_reenable_play``
     - fails: 98.0 cycles of FRAME_STEP slewed against 73.2 from the
       specification, one slew more at the tick after the clear, and the
       stale 24-cycle slews after the re-enable with no new pulse
   * - ``r17_reenable_stopped``
     - fails: the whole stale error (195 cycles) applied at the re-enable
   * - ``r18_lost_reference``
     - fails: ``out_time`` stepped back by 57.266210 s, 4,294,967,398
       cycles after the last pulse
   * - ``r19_overflow_last``
     - fails: WRITE_FRAME reads 0x00140016, newest complete frame 0x0014
       against 0x0015, and the window of the newest complete frame is judged
       invalid

The change
----------

``flow/fix_connect.py`` applies ``eco/fix_change.tsv`` to 2.0's routed DEF
after checking its hash, and refuses a pin that does not exist, a spare
flop's CLK, SCE, SCD or Q, a cell that is not a spare, or an output put on
a driven net (``make fix-start-fault`` shows the hash refusal). The
equivalence proof of the sign-off compares the change's routed netlist with
the synthesis of the fixed copy of the RTL.

.. list-table:: Spares taken by 2.1 (``make fix-eco-paths`` on the release build of b2f7952, the sign-off's parasitics; setup at ss, hold at ff)
   :header-rows: 1

   * - Fix
     - Cells
     - New nets
     - Slowest transition and worst slack of its changed nets
   * - R15
     - config island ``spare_config_34`` (mux2_2): ``core_running`` with
       ``core_sreset_n`` to the five STICKY set gates
     - ``eco_r15_running``
     - 0.337 ns (``_1272_``); +0.468 ns at ss (``core_sreset_n`` to ``u_ns_per_cycle/value[23]``, +0.667 ns in 2.0, since ``_1272_`` was routed again), +0.580 ns at ff
   * - R16
     - input island ``spare_input_24``, ``_22``, ``_21`` (nor2_2),
       ``spare_input_5`` (inv_2), flop ``spare_input_54``; control island
       ``spare_control_43`` (buf_2) as a repeater; the repair buffer
       ``rebuffer13554`` (buf_1) reused as the repeater of the compare, its
       two former loads moved to its own input net
     - ``eco_r16_held``, ``eco_r16_held_n``, ``eco_r16_short``, ``eco_r16_counted_next``, ``eco_r16_stopped_n``, ``net13545``
     - 0.665 ns (``net19787``); +1.063 ns at ss (``frame_index[3]`` to ``product_low[22]``, +2.255 ns in 2.0), +0.279 ns at ff (the scan hop from ``spare_input_54`` to ``spare_input_60``)
   * - R17
     - config island ``spare_config_32`` (o21ai_2), ``spare_config_2``
       (inv_2), ``spare_config_43`` (buf_2), ``spare_config_44`` (buf_8):
       the asynchronous clear of ``remaining`` and ``correction`` while
       ``CTRL.ref_align`` is 0, with ``test_mode`` (from the clkbuf_2 branch
       ``net22434``) holding it off in scan
     - ``eco_r17_clear``, ``eco_r17_clear_n``, ``eco_r17_clear_late``,
       ``eco_r17_reset_n``
     - 0.372 ns; recovery +4.360 ns at ss, removal +0.106 ns at ff (the block's worst hold)
   * - R19
     - input island ``spare_input_27`` (a21oi_2), ``_23``, ``_25``
       (nor2_2), ``_35``, ``_37`` (mux2_2), ``_38``, ``_41`` (xor2_2, as hold
       delay), flop ``spare_input_60``; control island ``spare_control_45``
       (buf_8) as the repeater of the history store's ``net17427``
     - ``eco_r19_pending_n``, ``eco_r19_extra``, ``eco_r19_extra_delay``, ``eco_r19_extra_late``, ``eco_r19_written_n``, ``eco_r19_written_far``, ``eco_r19_owed_next``, ``eco_r19_owed_d``
     - 0.625 ns (``u_history/_1291_``); +0.402 ns at ss (``net17427`` to ``complete_frame[8]``, the block's worst setup), +0.226 ns at ff (``spare_input_60`` to ``complete_frame[0]``)

The stage routes 50 nets, 5,093.4 um of wire on met1 to met3, in about a
minute: 18 new nets, 17 nets of 2.0 that gain or lose pins, and the 13 tie
nets and 2 scan nets of the used spares. The longest new
or changed wires:

.. list-table:: Longest changed nets of the release build (``build/asrc/fix_eco/eco.log``)
   :header-rows: 1

   * - Net
     - Fix
     - Pins
     - Wire (um)
   * - ``net4699`` (not a push to SRAM 7)
     - R19
     - 4
     - 564.2
   * - ``eco_r17_reset_n``
     - R17
     - 10
     - 482.8
   * - ``net13043`` (``core_running``)
     - R15
     - 2
     - 397.9
   * - ``_1272_`` (``core_sreset_n``)
     - R15
     - 6
     - 293.4
   * - ``eco_r16_stopped_n``
     - R16
     - 2
     - 254.3
   * - ``eco_r19_written_far`` (the control island's buf_8 to the input island)
     - R19
     - 3
     - 239.6


Every changed net keeps its wiring above met3. The change may draw only
mcon, met1, via, met2, via2 and met3, and the frozen check compares via3,
met4, via4 and met5 whole, so a net that the change touches keeps its via3s,
met4 and met5 as built, with 0.6 um of met3 at each via3 so that its landing
keeps the layer's minimum area, and is routed again on met1 to met3 between
its pins and those via3s (``flow/fix_wiring.py``). Every other net is held
as special wiring in the router's scratch copy, and the fill within 60 um
of the change as routing blockage, so the fill stays as built.

The change has no repair: no cell may be added or resized. The routed
repair's margin (see `Two open items of 2.0, traced`_) is therefore not
applied; the changed nets are read on the sign-off's own extraction
(``make fix-eco-paths``), whose transition limit holds directly.

Attempts that failed
--------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - R15, R16, R17 and R19 with 18 spares, every changed net routed again
       whole on met1 to met3
     - the frozen check refused via3 and met4: 32 via3 and 61 met4 shapes of
       five nets gone
   * - Changed nets keeping only their unchanged branches, pruned at the pins
       that left them, and the new pins joined to one pin that stays
     - a kept via beside a pin that moved to another net shorted it (9
       violations on changed nets in the router's check)
   * - Kept wiring held under the net's own name in the scratch copy
     - the router leaves a net with special wiring unrouted (5 nets open)
   * - All via3 landings of a net as one pin of the scratch copy
     - the router reports pin shapes apart (10 violations)
   * - R16 and R19 in the input island without repeaters (routed and
       signed off with ``--only``)
     - four nets over 0.75 ns at ss, from drivers 114 to 280 um from the
       island: ``net6812`` (nor2_1 ``remap19833``, 0.914 ns),
       ``u_control/_00741_`` (nand2_1, 0.836 ns), ``net17427`` (inv_2
       ``rebuffer17436``, 0.837 ns), ``net5828`` (inv_8 ``rebuffer5828``,
       0.826 ns); the repeaters of the table above mend the first three
   * - R19 tapping the queue-full net ``net5828`` through a repeater
     - any change to that net made the route drop the met3 jogs between its
       met4 pieces and lay a second trunk on met2 (118 to 283 fF, 0.844 ns
       even through a buf_8); R19 takes ``u_history/_1291_`` (overflow of
       queue 7 or 0, always ANDed with a push to SRAM 7) instead
   * - R16 with ``remap19974`` (inv_2) as the repeater
     - a met3 spacing fault on ``u_control/_00820_``, twice
   * - R17 taking ``test_mode`` from the buf_4 branch ``net22432``
     - sign-off electrical at ss: the SCE pins of two clock gates on that
       branch at 0.837 ns; the clkbuf_2 branch ``net22434`` carries the same
       signal and reads 0.362 ns with the new load
   * - R17 without a new flop, by other means (read, not built)
     - a synchronous clear of ``remaining`` needs 32 irregular data cones
       beside the worst setup path; gating only the timer's use of the
       correction leaves ``remaining``; no spare flop's gate opens at
       ``take_error`` or in idle
   * - R18 in metal
     - no new register can hold a difference past 32 bits, and the
       multiplier operand and product slice would widen; no spare flop is on
       the free clock or the reference gate, which carry the carry and the
       pulse edge; a hold multiplexer makes no missing edges; no register has
       spare bits


The frozen check's li1 item
---------------------------

``signoff/asrc_fix_eco.toml`` freezes base layers, clock tree, pins, pin
order and outline against 2.0's routed DEF, with li1, via3, met4, via4 and
met5 as whole layers. Every item passes but li1 (``fail layer/li1: 37 changes: _0924_ (L1M1_PR new at 1383.91 1209.21) ... and 32 more``).
The check counts each new contact of the change as a change of li1,
because a contact's definition carries a 0.17 um li1 landing, although each
landing lies inside the li1 pin that it lands on. An open spare output has
no contact, so no change that uses a spare gate can pass the item. The item
is a row of ``signoff/pending`` that starts with ``tool:``, and ``make
check-base-layers`` stands in. It compares the GDS of 2.1 with 2.0's on
every layer below mcon and on via3, met4, via4 and met5, item by item, and
where items differ it compares the merged shapes around them
(``44 layers compared, 0 differences``; on li1, 36 contacts gone and 54 new with the merged shapes equal around them). Its fault copy, with one cell moved by one
site, fails on poly.

Two open items of 2.0, traced
-----------------------------

The routed repair's slew margin of 25% in release 2.0 was set after the
sign-off read ``cfg_rready``'s second repeater net (``net26793``) at 0.869
ns where the repair's own extraction had 0.666 ns. We rebuilt int-3 (commit
964c182, margin 3%) and 2.0 and read the net both ways at ss:

.. list-table:: ``net26793`` at ss_100C_1v60
   :header-rows: 1

   * - Layout, extraction
     - Wire capacitance, ground + coupling (fF)
     - Resistance (ohm)
     - Transition at ``load_slew39020/A`` (ns)
   * - int-3, sign-off
     - 112.0 = 33.1 + 78.9
     - 192
     - 0.869
   * - int-3, the repair's
     - 85.0 = 45.1 + 40.0
     - 190
     - 0.666
   * - 2.0, sign-off
     - 113.3 = 34.4 + 78.9
     - 258
     - 0.501
   * - 2.0, the repair's
     - 91.8
     - 253
     - 0.412

The two extractions read different coupling capacitance, and the
transition follows the load. Resistance (within 2%), corner, rules file,
library, derates and the timers agree (the same SPEF gives 0.501 ns in one
timer and 0.504 ns in the other). The sign-off's extraction books 20 to 22
fF of coupling to four neighbours, two of them met2 wires directly under
the net's met4 run and met3 jog (``net14216``, 263 um of overlap, and
``cfg_rdata[19]``), where the repair's books about 1.6 fF. None of the
repair extraction's options (coupling model, context depth, coupling
threshold, four older extraction versions) moves the net off about 90 fF.

Over every load pin of 2.0 (99,037) the sign-off reads up to 1.34 times
the repair's transition at 0.3 ns and above. With the repair aiming at 0.70
ns and the sign-off holding 0.75 ns, a margin m covers a ratio R while
0.70 (1 - m) R <= 0.75, so the full repair needs 20% and keeps 25%. Nets on
met1 to met3 up to 400 um, the kind a metal change adds, reach 1.19 at
most, which would justify 10%. Release 2.1's change has no repair, since no
cell may be added or resized, so it reads its nets on the sign-off's own
extraction instead (``make fix-eco-paths``).

The clk_ain Liberty arcs against release 1.3 are split into clock arrival
and data path in *Fulda-ASRC integration notes*, clk_ain arcs against
release 1.3.

Worst paths
-----------

``make worst-paths`` (``scripts/worst_paths.mk``) times the layout with
the sign-off's parasitics, one corner in each session, and gives the
sign-off's worst setup and hold exactly.

.. list-table:: Release 2.0, setup at ss_100C_1v60 (clock arrival at launch / capture, ns)
   :header-rows: 1

   * - Slack (ns)
     - Start
     - End
     - Arrivals
   * - +0.658
     - ``u_control/u_phase/edge_every_cycle``
     - ``u_control/u_phase/correction[1]``
     - 4.346 / 3.273
   * - +0.667
     - ``u_clocks/u_core_sreset/stages[1]``
     - ``u_config/u_registers/u_ns_per_cycle/value[23]``
     - 4.421 / 3.109
   * - +0.668
     - ``u_control/u_multiplier/product_high[1]``
     - ``u_control/u_multiplier/product_high[29]``
     - 2.554 / 2.151
   * - +0.700
     - ``u_control/u_phase/edge_every_cycle``
     - ``u_control/u_phase/correction[9]``
     - 4.346 / 3.267
   * - +0.707
     - ``u_control/u_phase/ref_ptp_captured[0]``
     - ``u_control/time_low[28]``
     - 4.281 / 3.353

.. list-table:: Release 2.0, hold at ff_n40C_1v95 (every one a scan hop into SCD)
   :header-rows: 1

   * - Slack (ns)
     - Start
     - End
     - Arrivals
   * - +0.127
     - ``u_array/gen_lane[1].u_lane/sum_held[14]``
     - ``u_array/gen_lane[1].u_lane/carry_held[15]``
     - 1.435 / 1.677
   * - +0.143
     - ``u_array/u_interpolator/neighbour_sum_held[9]``
     - ``u_array/u_interpolator/neighbour_carry_held[9]``
     - 1.184 / 1.353
   * - +0.144
     - ``u_array/gen_lane[6].u_lane/carry_held[23]``
     - ``u_array/gen_lane[6].u_lane/sum_held[22]``
     - 1.327 / 1.519
   * - +0.145
     - ``u_output/held_data[7][0]``
     - ``u_output/held_data[14][0]``
     - 1.218 / 1.417
   * - +0.151
     - ``u_array/u_interpolator/word_odd[6]``
     - ``u_coef/window_read_data[11]``
     - 1.173 / 1.345

On release 2.1 (``make worst-paths`` on the release build of b2f7952),
R19's new path is the worst setup path at ss and R17's new clear takes the
five worst hold checks at ff, as removal checks on ``remaining``. 2.0's
worst setup path (``edge_every_cycle`` to ``correction[1]``, +0.658 ns) is
untouched. The clock tree is 2.0's, so 2.0's arrivals hold.

.. list-table:: Release 2.1, setup at ss_100C_1v60 (clock arrival at launch / capture, ns)
   :header-rows: 1

   * - Slack (ns)
     - Start
     - End
     - Arrivals
   * - +0.402
     - ``u_history/gen_sram[0].u_queue/read_pointer[0]``
     - ``u_history/complete_frame[8]`` (R19)
     - 4.607 / 3.826
   * - +0.469
     - ``u_clocks/u_core_sreset/stages[1]``
     - ``u_config/u_registers/u_ns_per_cycle/value[23]`` (clk_cfg; ``_1272_`` routed again for R15)
     - 4.421 / 3.112
   * - +0.545
     - ``u_history/gen_sram[0].u_queue/read_pointer[0]``
     - ``u_history/complete_frame[7]`` (R19)
     - 4.607 / 3.826
   * - +0.563
     - ``u_clocks/u_core_sreset/stages[1]``
     - ``u_config/u_registers/u_ns_per_cycle/value[10]`` (clk_cfg)
     - 4.421 / 3.101
   * - +0.644
     - ``u_clocks/u_core_sreset/stages[1]``
     - ``u_config/u_registers/u_loop_slew/value[22]`` (clk_cfg)
     - 4.421 / 3.118

.. list-table:: Release 2.1, hold at ff_n40C_1v95 (removal checks of R17's clear, from clk_cfg)
   :header-rows: 1

   * - Slack (ns)
     - Start
     - End
     - Arrivals
   * - +0.106
     - ``u_config/u_registers/u_ctrl/value[3]`` (``CTRL.ref_align``)
     - ``u_control/u_phase/remaining[30]`` RESET_B
     - 1.119 / 1.332
   * - +0.107
     - the same
     - ``remaining[29]`` RESET_B
     - 1.119 / 1.332
   * - +0.107
     - the same
     - ``remaining[31]`` RESET_B
     - 1.119 / 1.332
   * - +0.109
     - the same
     - ``remaining[27]`` RESET_B
     - 1.119 / 1.331
   * - +0.109
     - the same
     - ``remaining[26]`` RESET_B
     - 1.119 / 1.331

Release build
-------------

A fresh clone of commit b2f7952 beside the lock, with an empty
``build/``, ran ``make signoff SIGNOFF_FLAGS=--record`` in about 55
minutes. It rebuilt 2.0's routed DEF to its recorded hash, made the change
and signed off ``signoff/asrc_fix_eco.toml``::

    OPEN  frozen       9 of 10 items passed, 312 s
    PASS  electrical   19 of 19 items passed, 408 s
    PASS  slack        42 of 42 items passed, 409 s
    PASS  drc          3 of 3 items passed
    PASS  faults       7 of 7 items passed, 15 s
    SIGNOFF OPEN asrc_fix_eco (not signed off): 30 passed; open: frozen; not applicable: rebuilt, levels, record

Every project check passed and ``make signoff`` exited 0: scan, power-up,
gating (99.4%), idle power 14.3%, the reset bench and the fix bench on the
fixed RTL and both netlists, slave reads, the port trace (12 of 12 runs
identical to release 1.0's RTL, none listed), the spare check (20 of 566
used, 0 faults), the base-layer comparison with its fault, the refused
start, the clock-route report (0 faults) and 0 of 8,085 clock-network pins
over 0.40 ns at ss, tt and ff. ``runs/2026-12-22_release_2_1_signoff.txt``
has the lines. ``make handoff`` found 354 of 354 pins as in release 1.0's
table and read 12 of 12 SDCs alone. ``signoff run ... --release`` was not
run, because the frozen item is open.

.. list-table:: Targets, release 2.0 (release build of ee908ae) and 2.1 (release build of b2f7952)
   :header-rows: 1

   * - Target
     - Limit
     - 2.0
     - 2.1
   * - Setup at ss, OCV, aging, 3% uncertainty
     - >= 0
     - +0.658 ns
     - +0.402 ns
   * - Hold, all corners, 50 ps
     - >= 0
     - +0.127 ns at ff
     - +0.106 ns at ff
   * - Scan shift setup at 25 MHz
     - >= 0
     - +5.101 ns
     - +5.097 ns
   * - Frame time at 8 lanes
     - <= 144 cycles
     - 143
     - 143
   * - Data transitions
     - 0.75 ns
     - 0 over
     - 0 over; slowest changed net 0.665 ns
   * - Clock pins at tt
     - <= 150 ps (aim 140)
     - 129.2 ps
     - 129.2 ps
   * - Port skew at ss
     - <= 0.5 ns (aim 0.45)
     - 0.250 ns
     - 0.249 ns
   * - Clock-network transitions
     - <= 0.40 ns
     - 0 of 8,085 over
     - 0 of 8,085 over
   * - Clock-route report
     - 0 faults
     - 0
     - 0
   * - Static IR drop
     - <= 3%
     - 0.193%
     - 0.193%
   * - Idle standard-cell power
     - <= 15% (aim 13%)
     - 14.3%
     - 14.3% (0.682 of 4.773 mW)
   * - Flops behind clock gates
     - >= 85%
     - 99.4%
     - 99.4% (6,048 of 6,083)
   * - Cells added, removed, moved, resized
     - 0
     - not applicable
     - 0, 0, 0, 0
   * - Layers below mcon, via3, met4, via4, met5 against 2.0
     - equal
     - not applicable
     - 0 differences on 44 layers
   * - Spare cells
     - plan, 0 faults
     - 0 of 566 used
     - 20 of 566 used, 0 faults
   * - Fix bench
     - pass
     - 8 of 9 runs fail (control passes)
     - 8 of 9 pass on RTL and both netlists; ``r18_lost_reference`` listed
   * - Port trace against 1.0
     - identical or listed
     - 12 of 12
     - 12 of 12
   * - Synthesized size
     - <= 55,500
     - 28,424
     - 28,579 (the fixed RTL's synthesis, the reference)
   * - DRC, LVS, antennas
     - clean
     - 0, clean, 0
     - 0, clean, 0
   * - Coverage, lines and branches
     - >= 90%
     - 98.7%, 97.9%
     - 98.9%, 98.2%
   * - Mutants, all and control
     - >= 85%, >= 70%
     - 90%, 100%
     - 90%, 100%
   * - Pins, SDCs (``make handoff``)
     - unchanged
     - 354 of 354, 12 of 12
     - 354 of 354, 12 of 12
   * - Liberty arcs moved by 10 ps or more
     - listed
     - 1,379 of 1,397 at ss against 1.3
     - 4 of 1,397 at ss, none at tt and ff, against 2.0


What is open
------------

* R18 is not fixed: without a reference pulse ``out_time`` still steps
  back by 57.27 s every 2^32 clk_core cycles. Its fix needs 48 new flops
  on the free clock and the reference gate, where no spare flop is, and
  waits in ``eco/deferred.patch``; ``make check-fix-bench-deferred`` passes
  all nine runs on the RTL with it. Its run is the listed miss
  ``fix_bench:r18_lost_reference``.
* The frozen check's li1 item, a ``tool:`` row of ``signoff/pending``;
  ``make check-base-layers`` stands in.
* The clock-network transition row, a ``tool:`` row from 1.x, still stands;
  ``make check-clock-slew`` stands in and passes.
* Transition margins of the changed nets are thin: ``net19787`` read 0.624
  and 0.665 ns in two routes of the same change, against 0.75 ns.
* R16's flag can be left set if the stream leaves STOPPED and comes back
  with no input sample between, and then start without 17 new stamps; a
  gap resets T16, so the stream returns to STOPPED. No run aims at this.
* R19 counts a dropped frame as complete although its channel-15 word in
  the SRAM is old.
* R17 clears two registers asynchronously from a configuration bit, as the
  slave's ready flops already do from the resets; synthesis warns that the
  AND may pulse, and the equivalence proof runs with glitch checks off.
* The spare check does not see the reuse of the repair buffer
  ``rebuffer13554``; the specification's spare table records it.
* Touching a net whose met4 pieces are joined by short met3 jogs made the
  router lay a second trunk on met2 (``net5828``); a later change should
  avoid such nets or keep their jogs.
* The idle-power aim of 13% stays missed (14.3%), as in 2.0.
* ``signoff run ... --release`` was not run, because an item is open.

