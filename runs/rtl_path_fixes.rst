RTL path fixes and the second placement
=======================================

Run: ``make -f tools/tools.mk finish FLOW_BUILD_DIR=build/flow_lead`` at commit 46f3412 (RTL of
03f86eb). Synthesis gave about 128,000 cells with 20,985 registers, 143,454 placed cells with scan,
die 672.30 x 112.05 um, utilization 61.9% at the start and 63.3% after placement. The early
sign-off run on the placed DEF passed lock, placement (taps), sdc, constrained and exceptions in
both modes, and the floorplan and scan check passed: 8 chains of 2,623 and 2,624 flops with 15
lockup latches.

Changes since the first placement: fanout registers duplicated per group of loads in the engine,
the lanes, the read mux and the accumulator, the engine's gain shifter split over two stages, two
cycles for each multiply in the coefficient writer (latency 14 to 19 cycles, still hidden behind
update 2), radix-8 recoding of the lane products, and a registered copy of the core reset per
unit.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - This run
   * - WNS
     - -271 ps
     - -189 ps
   * - TNS
     - -114 ns
     - -18.3 ns
   * - meas_lane worst
     - -182 ps
     - -55 ps (in the unit's own placement run)
   * - coef_writer worst
     - -78 ps
     - -57 ps (same)
   * - bench_block_cycles
     - 3,887
     - 3,897

The issue's target of -48 ps at placement is not met. The worst paths left are in the update
engine's gather and gain paths, the lane products, the coefficient writer's fields and one path
from the writers' ready bits across the die into the sequencer's next-subcarrier select. Slack
moved by 50 ps or more between placements of nearly the same RTL, so single runs are samples.

The clock tree stage with its balancing rounds and repair ran for 15 minutes without finishing and
was stopped; it needs a bounded balancing loop before routing can be judged. Scratch runs outside the make
targets, on the clock tree database of the first placement, gave these figures at SS:

- Global route with its repair took 1 min 58 s and 2.4 GB and moved setup WNS from -855 ps to
  -38.9 ps (TNS -108 ps). 1,048 gcell edges were over the platform's layer adjustment and 407
  congested gcells were left after repair. Detailed route took 27 s and 3.1 GB, with 6 violations,
  all M4 spacing between the backs of neighbouring buffer SRAM pairs that stood 0.032 um apart,
  and no antenna violations. The floorplan now leaves 0.48 um between pair backs, and the floorplan
  check fails below 0.4 um.
- A trunk with repeaters every 95 um took about 330 ps from the pin to a tap output: each BUFx16f
  stage costs 38 to 42 ps at SS whatever the segment, so the 230 ps trunk budget cannot be met with
  buffers. An inverter trunk is the next step.
- Clock gates left beside their enable logic gave 287 to 671 ps of insertion and 384 ps of skew,
  and hold repair added 9,637 buffers. One copy of a gate per slice gave 288 to 601 ps and 313 ps.
  The -855 ps gating miss of the first tree came from one NAND2x1 driving the shared enable net of
  every gate copy across the die.
- The balancing step of the post-tree stage added 6,472 pad buffers toward a 476 ps target; its
  skew was not measured, and that many buffers is too many. It needs review before the stage runs
  in the flow.
