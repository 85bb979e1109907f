cts-2: tree latency of up to 6 ns
=================================

This run had the rewritten MAC lane and the forwarded-clock repeaters of
cts-1, with the tree builder at a buffer distance of 150 um and a leaf
transition of 0.22 ns. Setup at the slow corner missed badly after repair::

    tns max -564.86
    wns max -1.73

The worst ends were not logic. ``scan_en``, an input on ``clk_core``, reaches
the input FIFO on ``clk_ain`` under the 13.333 ns crossing bound. Its input
delay counts from the mean clock arrival, so the 6.67 ns budget became an
arrival of 12.79 ns before the first gate::

    6.67   12.79 v input external delay
    13.33   13.33   max_delay
    -1.73   slack (VIOLATED)

The tree builder reported latencies of 1.5 to 4.7 ns and the ``clk_core``
registers 4.1 ns apart. The chains behind ``clock_free`` and behind each gate
were strings of single-fanout inverters, one every 150 um across a 3.3 mm
die. Hold cells (``dlygate4sd3_1``) then stood on setup paths inside the
input capture, where branches of different trees meet.

We lengthened the buffer distance. A trial at 400 um (clusters of 30 within
100 um) gave latencies of 1.2 to 3.4 ns and met setup in the flow's view
(+0.40 ns), but leaf transitions reached 0.41 ns. cts-4 settles at 300 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-2 (150 um)
     - trial (400 um)
   * - Latency range (ns)
     - 1.5 to 4.7
     - 1.2 to 3.4
   * - ``clk_core`` register spread (ns)
     - 4.13
     - 2.77
   * - Setup WNS / TNS, slow (ns)
     - -1.73 / -564.86
     - +0.40 / 0, flow view
   * - Hold WNS, fast (ns)
     - +0.11
     - +0.10, flow view
