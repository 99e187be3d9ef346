Trial synthesis and sizing
==========================

Run: ``make synth`` at commit 102587d, SS corner, LVT, RVT and SLVT, 8 threads, 13 s, 1.0 GB.

The first full synthesis gave 119,801 cells and 17,792 registers, against about 88,000 cells in
the plan and about 110,000 that the sign-off machine fits in one level. The update engine came to
55,518 cells against a planned 30,000. An earlier engine with the planned 46 multipliers of 18
bits came to 69,500 cells in a trial synthesis of the unit alone, so the engine was rewritten
around 20 shared multiplier lanes (22 with the reciprocal's) at the same update lengths.

A trial synthesis of one 18 x 18 multiply with its add met 952 ps at SS with the margin to meet
650 ps, so the engine keeps one multiply per cycle and the stage tables of the specification.

Decision: ``MEAS_LANES`` stays at 4, the only value that meets the block time
(16 x (512/L + 136) cycles). The planned size in the specification is corrected to the count above.
The count is under the locked ceiling (1.5 x 168,000) and over the machine's comfortable size for a
whole sign-off run, which is a risk for the first whole run.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - update_engine with recip
     - 55,518
   * - meas_lane x 4
     - 25,146
   * - coef_writer
     - 9,327
   * - buf_writer x 4
     - 8,210
   * - cfg_core
     - 6,889
   * - everything else
     - 14,711
