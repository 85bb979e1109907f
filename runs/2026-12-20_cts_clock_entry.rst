cts-1: first clock tree behind the clock entry
=============================================

The first run past placement built the clock entry that the floorplan plans:
one ``clkbuf_16`` just inside the north edge below the ``clk_core`` pin, a
trunk down the clock corridor to the seven root gates at the channel centre,
and one more ``clkbuf_16`` beside the gates for the ungated registers. The
tree builder then got only the nets behind the gates, the ungated buffer and
``clk_ain``, and timing was repaired behind the tree with the SDC read again.

Setup and hold were met in the flow's own two-corner view, but the forwarded
clock was far off its transition limit::

    clk_cfg_out                             0.40    3.20   -2.80 (VIOLATED)
    output562/X                             0.08    0.17   -0.09 (VIOLATED)

The port buffer of ``clk_cfg_out`` (a ``buf_1``) stood beside the root gates
and drove about a millimetre of wire to the south edge. Repair leaves clock
nets alone, so nothing mended it. We moved the port buffer next to the port,
made it a ``clkbuf_8`` and put one ``clkbuf_16`` halfway between the gate and
the port (``flow/clock_entry.tcl``).

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-1
     - cts-4
   * - ``clk_cfg_out`` transition, slow (ns)
     - 3.20
     - within 0.40 (0.60 in the run before, with a ``buf_1``)
   * - Setup WNS (ns)
     - +0.22, flow view
     - +0.03, slow corner
   * - Hold WNS (ns)
     - +0.10, flow view
     - +0.11, fast corner

The log of this run was lost: a rebuild started elsewhere at the same time
emptied the flow's folder while the tree step was still writing. The
figures above are the lines that the run printed to its console.
