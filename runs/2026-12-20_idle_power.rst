Idle power: three rounds on the always-clocked set
==================================================

``make check-power`` simulates the testbench's workload run (16 channels at
48 kHz in and out) and its idle run on a netlist, writes the activity and
reports standard-cell power at the typical corner over each run's window. On
the netlist after the clock tree of commit 69049be it gave::

    | workload | 1711830 to 2045156 | 8.341 | 3.741 | 2.002 | 2.598 |
    | idle     | 479628 to 646290   | 4.468 | 2.179 | 0.306 | 1.983 |
    idle standard-cell power 53.6% of full load (limit 15%)

``make check-gating`` listed 512 flops on free clocks: 229 FIFO words on
clk_ain, which synthesis had not gated because their enable lies on the
crossing's maximum-delay paths, 162 reference captures, the core time and
frame timer, the idle detector and the synchronizers. The configuration
clock and the clk_ain tree also ran on every cycle in idle.

We took the always-clocked set down in three rounds, each measured on the
synthesized netlist (the rounds ran without a layout, so the free clk_core
trunk is not in these figures), each with the twelve bench runs, mutants and
coverage passing:

#. Root gates on clk_ain (opened by ``ain_valid`` and the write side's own
   work) and on the configuration clock's activity (a second gate behind the
   divider, so its enable is an ordinary single-cycle clk_cfg path), the
   reference captures behind a gate opened by the pulse edge itself, the idle
   detector behind the control gate, local gates in the output stage and the
   dither source.
#. Only the low four core-time bits count on every edge, with the upper bits
   behind a gate opened at their carry. Subtractors and the shared multiplier
   take core time only when they use it, the phase error is formed from
   captures, and the ratio loop, divider and phase correction got local
   gates.
#. The frame timer's phase is held for blocks of 16 cycles and loads behind
   a gate at each block's end; only blocks where a tick can fall step every
   cycle. A side-by-side run of the old and new timer over 560 million
   cycles, 8.97 million ticks and 266,000 step changes showed no tick on a
   different cycle.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Idle mW
     - Full load mW
     - Idle share
     - Flops on free clocks
   * - synthesized, before (69049be)
     - 2.363
     - 4.587
     - 51.5%
     - 513
   * - synthesized, round 1
     - 0.723
     - 3.003
     - 24.1%
     - 98
   * - synthesized, round 2
     - 0.510
     - 2.780
     - 18.3%
     - 68
   * - synthesized, round 3 (f12fb14)
     - 0.333
     - 2.605
     - 12.8%
     - 35

The rework added about 1,700 cells, mostly in the controller (two 4x32
multipliers and capture flops for the block-held phase). What is left open is
the free clk_core trunk from the clock entry to the root gates and the
always-on flops, which a layout adds to both figures; at 12.8% there are
about two points of headroom for it. The figure on a layout of the new RTL
is the next measurement.
