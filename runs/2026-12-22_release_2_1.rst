Release 2.1: metal-only change of release 2.0 with its spare cells
===================================================================

Release 2.1 changes release 2.0's routed layout in metal alone, with 2.0's
spare cells, to fix faults that a reading of ``rtl/`` against *Fulda-ASRC
interface* found (design review rows R15 to R19). ``rtl/`` stays 2.0's, so
``make`` rebuilds 2.0's routed DEF to its recorded hash first. The fixes are
patches in ``eco/``: ``eco/fixes.patch`` holds what the metal change
implements, and ``eco/deferred.patch`` what waits for the next base-layer
build. 2.1 fixes R15 and R17. R16, R18 and R19 are in the deferred patch,
and their runs are listed misses. The release build and its verdict are in
`Release build`_.

Failing cases on release 2.0
----------------------------

The fix bench (``tests/asrc_fix_tb.sv``) was written from the specification
before the fixes, and ``make fix-bench-release-2-0`` runs it on ``rtl/``,
where every run must fail with its own verdict. R15's pair is the
exception: when the first clk_core edge after the fall of ``rst_core_n`` is
a clk_cfg edge, 2.0 already sees the core in reset at the edge where the
toggles clear, so ``r15_sticky_reset_phase0`` passes on 2.0 and stands as
the control. R16's and R18's runs, and R19's, move a counter by deposit to
reach a wrap in a short run (32,768 frames, 2^32 cycles); the sign-off's
mutant builds have no inner names, so those runs are in the make include
and not in the sign-off's bench.

.. list-table:: Release 2.0 (``make fix-bench-release-2-0``, FIGURE(fix bench 2.0 run))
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

.. list-table:: Spares taken by 2.1 (config island; FIGURE(changed paths run))
   :header-rows: 1

   * - Fix
     - Spares
     - New nets
     - Slowest transition and worst slack of its changed nets
   * - R15
     - ``spare_config_34`` (mux2_2): ``core_running`` with
       ``core_sreset_n`` to the five STICKY set gates
     - ``eco_r15_running``
     - FIGURE(R15 paths)
   * - R17
     - ``spare_config_32`` (o21ai_2), ``spare_config_2`` (inv_2),
       ``spare_config_43`` (buf_2), ``spare_config_44`` (buf_8): the
       asynchronous clear of ``remaining`` and ``correction`` while
       ``CTRL.ref_align`` is 0, with ``test_mode`` holding it off in scan
     - ``eco_r17_clear``, ``eco_r17_clear_n``, ``eco_r17_clear_late``,
       ``eco_r17_reset_n``
     - FIGURE(R17 paths)

FIGURE(changed nets table)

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
   * - R16 and R19 in the input island (first version, routed)
     - sign-off electrical at ss: four nets over 0.75 ns, from drivers 114 to
       280 um from the island: ``net6812`` (nor2_1 ``remap19833``, 0.914 ns),
       ``u_control/_00741_`` (nand2_1, 0.836 ns), ``net17427`` (inv_2
       ``rebuffer17436``, 0.837 ns), ``net5828`` (inv_8 ``rebuffer5828``,
       0.826 ns); R16 and R19 moved to the deferred patch
   * - R17 taking ``test_mode`` from the buf_4 branch ``net22432``
     - sign-off electrical at ss: the SCE pins of two clock gates on that
       branch at 0.837 ns; the buf_8 branch ``net22507`` carries the same
       signal and passes
   * - R17 without a new flop, by other means (RTL engineer's reading)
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

R16 and R19 are not shown impossible in metal. A repeater from a nearer
island's spare buffer was found for two of the four nets and was not tried
in 2.1; none was found for ``net6812``.

The frozen check's li1 item
---------------------------

FIGURE(frozen li1)

Two open items of 2.0, traced
-----------------------------

FIGURE(slew margin trace)

The clk_ain Liberty arcs against release 1.3 are split into clock arrival
and data path in *Fulda-ASRC integration notes*, clk_ain arcs against
release 1.3.

Worst paths
-----------

FIGURE(worst paths)

Release build
-------------

FIGURE(release build)

What is open
------------

FIGURE(open)
