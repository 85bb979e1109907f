First synthesis at the real clock
=================================

Run ``make synth`` on the complete RTL of commit ca4ff1d, at ss_100C_1v60 with
the long-life copies of the views, the functional SDC and enable-gate
inference. It decided the lane count and corrected the planned size.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned cells
     - Synthesized cells
   * - u_array (MAC array, 8 lanes)
     - 26,000 with memories
     - 12,745
   * - u_control
     - 5,000
     - 6,436
   * - u_history
     - in the array
     - 2,194
   * - u_config
     - 1,500
     - 1,620
   * - u_output
     - 2,500
     - 1,489
   * - u_input
     - 2,000
     - 1,425
   * - u_coef
     - in the array
     - 218
   * - u_clocks and top level
     -
     - 101
   * - total
     - 37,000
     - 26,218

A lane came out at about 1,430 cells, half the plan's figure, because the
Booth multiplier stops at carry-save rows and the accumulator is a single
48-bit adder. With ``LANES = 4`` the array synthesized to 7,708 cells, for a
total near 20,500, so 8 lanes stay the nearer choice to the planned size, and
the specification's size table now carries the synthesized figures.
5,342 of 5,854 flops (91.3%) were behind a clock gate.
