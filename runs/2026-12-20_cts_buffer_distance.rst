cts-4: buffer distance 300 um, clock transitions left over
==========================================================

The tree was built with a buffer distance of 300 um, clusters of 20 within
80 um and a leaf aim of 0.25 ns at the slow corner. Long clock wires were
buffered again after the tree, and the forwarded clock's port buffer became a
``clkbuf_8``. Timing met at both corners::

    timing_slow.txt: worst slack max 0.03
    timing_fast.txt: worst slack min 0.11

The clock paths did not meet their 0.40 ns limit everywhere. The tree of the
MAC array's gate has 2,822 sinks along the whole channel, and one of its
``inv_2`` cells drives a long wire::

    clkbuf_9_9_0__1300_/A                   0.40    1.04   -0.64 (VIOLATED)
    clkbuf_leaf_29__1301_/A                 0.40    0.51   -0.11 (VIOLATED)
    u_clocks/u_array_gate/u_cell/CLK        0.40    0.48   -0.08 (VIOLATED)

Two tries did not help. A buffer distance of 200 um left 130 clock nets over
the limit (against 63) and leaf transitions of 0.52 ns. The layout tool's own
tree repair, run after the tree at a 0.25 ns aim, brought the pins over a
limit from 104 to 70 but cost 50 ps of setup slack (+0.03 to -0.02 ns), so it
was left out. The clock transitions stay open and are listed in the
sign-off record.

.. list-table::
   :header-rows: 1

   * - Figure
     - 150 um
     - 300 um
     - 200 um
   * - Clock nets over the limit, tree step
     - not printed
     - 63
     - 130
   * - Largest leaf transition, slow (ps)
     - 516
     - 419
     - 517
   * - Latency range (ns)
     - 1.5 to 4.7
     - 1.1 to 3.2
     - 1.5 to 3.6
