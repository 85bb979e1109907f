Placement timing and the lane multiplier
========================================

The first placement of the whole block (``make place``, then
``make place-timing``, slow corner with the grade derates, 3% uncertainty and
scan flops) missed the clk_core target of -0.67 ns.

.. code-block:: text

   wns -0.77  tns -5.95
   u_array/gen_lane[5].u_lane/coefficient_held[9] -> sum_held[14..16], carry_held[*]
   Booth recoding, xor2_1 with a 1.51 ns slew, five fa_1 sum levels

Only twelve endpoints failed, all in lane 5, but the same stage used about
12 ns of the 12.5 ns budget in every lane. The tree had ten rows (eight Booth
digits, the top digit's correction and an addend row with dither and rounding
constant), so it took five 3:2 levels.

The fix moved the top digit's correction into the addend row and the rounding
constant into the accumulator's start value, which leaves nine rows and four
levels, and moved the Booth recoding in front of the lane's register, so the
lane holds the 24 select bits. A saturation flag loaded with the accumulator
took the 10-bit compare off lane 0's path to the output register.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (commit ca4ff1d)
     - After (commit a3c1416)
   * - placed WNS, clk_core
     - -0.77 ns
     - +0.44 ns
   * - placed TNS
     - -5.95 ns
     - 0
   * - worst multiplier stage path
     - 13.25 ns
     - 11.25 ns
   * - lane 0 to the output register
     - 11.29 ns
     - 8.24 ns
   * - standard cells
     - 26,218
     - 26,012
   * - max-slew violations after placement repair
     - 608
     - 529

The worst path after the change is the accumulate stage
(``first_held`` to ``accumulator[47]``, +0.44 ns). The unit testbench of the
MAC array passed for 8 and 4 lanes before and after. The slew violations are
left to the repair of the later stages.
