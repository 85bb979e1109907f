route-4: first GDS and the first whole sign-off
===============================================

With the reference pins over the west column, global routing of route-4 went
through with overflow only against the adjusted capacity, and detailed
routing ended clean::

    [INFO GRT-9010] 472 gcell edges exceed the adjusted capacity by 563 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1821.6, 414.0) (1849.2, 441.6) um: 119% of what detailed routing can fill; 0.0% of the die is above 100%.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The final DEF and GDS (fill on datatype 28, pins copied to datatype 20) went
to ``build/asrc/final``, and ``signoff run signoff/asrc.toml`` judged them
in 50 minutes on four jobs, using at most about 14 GB of the machine::

    SIGNOFF FAIL asrc (not signed off): 22 passed; failed: equiv, rtl, structure, crossings,
      slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

Functional timing met at every corner, and the layout checks passed: DRC and
LVS, routing, antennas, grid, placement, and the static drop with the feeds
at the west and east ends of the met5 straps only (0.20%, 3.6 mV, against 3%).
The failing items are listed in ``signoff/pending`` with their causes. The
ones that the layout owns are these.

* Transitions and loads. 73 pins over 0.75 ns (worst 2.848 ns) and 203 over
  their capacitance limit at the slow corner. Most are the outputs of the
  coefficient banks, whose first loads stand up to 550 um from the pins
  (``dout0[18]`` drives 106 fF against 27.6), and a few long nets of small
  inverters that repair placed far from their loads. The flow's own repair
  at global routing keeps each cell's footprint, as the platform asks, and
  left them; route-5 repairs there without that restriction.
* Clock skew and transition. Port registers lie 1.545 ns from the mean
  arrival at the slow corner (0.5 allowed), and 839 clock pins exceed 150 ps
  at the typical corner (303 ps worst). The MAC array's gated tree is the
  cause (cts-4).
* Root clock layers. The clock route report finds 19 wires of the 12 root
  nets on met1 or met2, all in the gcells of the clustered root gates, the
  entry buffer and the first tree buffers, where the router tapers to single
  width and leaves the clock layers.

The other failures belong to the constraints and the configuration: the
shift SDC's ``scan_en`` budget under the crossing bound (-12.696 ns), the
test enable of the two inferred ``clk_ain`` gates (28 registers in the
equivalence and RTL checks), the missing ``[[crossing]]`` and ``[[allow]]``
entries, and the first ``runs/signoff.csv`` row. The ``[[crossing]]`` and
``[[allow]]`` entries were written after this run, and
``--only structure,crossings`` then passed.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, route-4)
     - Value
     - Target
   * - Setup slack, func, ss_100C_1v60
     - +0.402 ns
     - 0
   * - Hold slack, func, ff_n40C_1v95
     - +0.124 ns
     - 0
   * - Setup slack, shift, ss_100C_1v60
     - -12.696 ns
     - 0
   * - Port skew, ss_100C_1v60
     - 1.545 ns
     - 0.5 ns
   * - Clock pin transition, tt_025C_1v80
     - 303 ps
     - 150 ps
   * - Static IR drop
     - 0.20%
     - 3%
   * - DRC markers, router violations
     - 0, 0
     - 0
   * - Standard-cell area
     - 459,606 um2
     -
   * - Utilization
     - 47.6%
     -
   * - Power, workload
     - 60.5 mW (52.5 mW of SRAMs at 5 mW each)
     -

SRAM timing rests on the typical-only view with its derate, so paths through
the macros are estimates. The whole run was made once, on route-4.
