Scan chain order
================

Runs: ``make place NUM_CORES=4`` from one floorplan, at 946fb20 (chains by x slice) and at 11e60ac
(chain ends at the ports, bands between), each followed by ``make flow-check``. On 11e60ac also
``make flow-check-faults``, ``make -f tools/verify.mk scan-sim LAYOUT_STAGE=3_place`` and the
early sign-off run on the placed DEF. Placement at 11e60ac ran twice and gave the same placed DEF
byte for byte. Figures are at SS with 5% derates, estimated wires and ideal clocks.

Cause
-----

The x slices gave chain k the k-th eighth of the flops from west to east and took its lane and APB
trees first. Chain 7 started on ``g_lane[2].u_rx.g_entry[2].entry_data[10]``, a lane 2 FIFO flop
at (555.4, 105.0) um, 597 um from ``scan_in[7]``. In ``func`` that path is a crossing into the
lane 2 tree, held only by the 952 ps max delay that ignores clock latency, and the whole sign-off
run ``full3`` missed it by 10.4 ps. Only chain 0 started within reach of its port, and it started
on the first stage of the lane 0 reset synchronizer. Chains 1, 2 and 5 started on lane capture
flops.

Fix
---

Every chain now starts on the ``core_clk`` flop nearest to its ``scan_in`` and ends on the one
nearest to its ``scan_out``, leaving out synchronizer first stages. Between its ends it takes one
of eight bands of equal flop count from south to north, east along the south half and back west
along the north half. The floorplan and scan check holds each end within 108 um of its port (half
the die height plus the east side of the first SRAM channel), on a ``core_clk`` flop, and never
on a synchronizer's first stage or a lane capture flop.

.. list-table:: Distance from each chain's ends to its ports (um, Manhattan, placed DEF)
   :header-rows: 1

   * - Chain
     - First flop, 946fb20
     - Last flop, 946fb20
     - First flop, 11e60ac
     - Last flop, 11e60ac
   * - 0
     - 81.5
     - 77.4
     - 45.7
     - 39.6
   * - 1
     - 150.9
     - 237.3
     - 45.5
     - 38.6
   * - 2
     - 296.8
     - 329.4
     - 44.5
     - 38.0
   * - 3
     - 350.7
     - 376.8
     - 44.0
     - 37.6
   * - 4
     - 393.9
     - 384.6
     - 43.1
     - 37.2
   * - 5
     - 452.8
     - 465.2
     - 42.3
     - 36.9
   * - 6
     - 503.7
     - 524.7
     - 42.6
     - 37.1
   * - 7
     - 596.6
     - 590.4
     - 41.7
     - 36.6

.. list-table:: Chains and placement
   :header-rows: 1

   * - Figure
     - 946fb20
     - 11e60ac
   * - flops per chain
     - 2,623 (chain 7: 2,624)
     - 2,623 (chain 7: 2,624)
   * - lockup latches
     - 13
     - 28
   * - chain wire, sum of Manhattan hops with both port hops
     - 53.7 mm
     - 39.9 mm
   * - longest hop inside a chain
     - 178 um
     - 161 um
   * - worst ``func`` slack from ``scan_in``
     - +216.7 ps (``scan_in[6]``)
     - +628.2 ps (``scan_in[0]``)
   * - slack from ``scan_in[7]``
     - +308.1 ps, max delay into the lane 2 tree
     - +631.5 ps, ``core_clk``
   * - placed WNS, TNS
     - +21.05 ps, 0
     - +21.39 ps, 0
   * - placed cell area
     - 46,121 um2
     - 45,929 um2

The ``scan_in`` slacks come from ``report_checks -from`` each port on ``3_place.odb`` with the
placed constraints, the SS libraries and ``estimate_parasitics -placement``, because the placed
reports list only the 40 worst endpoints. The new heads are ``g_lane[0].u_writer`` packer flops in
the first SRAM channel, 46 to 48 ps from the port at placement. The APB tree now joins seven chains
and lanes 0, 1 and 3 join two each, which gives 14 pieces with two latches each.

Checks on 11e60ac
-----------------

- ``make flow-check`` passes. On the placement of 946fb20 it fails 14 of the 16 end distances,
  one synchronizer head, three lane capture heads and five heads outside the ``core_clk`` tree.
- ``make flow-check-faults`` passes. The copy whose chain 0 head is moved to (600, 100) um gives
  one finding, 642.2 um from ``scan_in[0]`` against 107.9 um.
- The scan shift simulation on the placed netlist passes on all eight chains (2,624 or 2,625 bits
  compared on each), and the netlist with chain 3 cut fails it (1,322 bits differ).
- The early sign-off run on the placed DEF gives SIGNOFF PARTIAL with lock, placement, exceptions,
  constrained and sdc passing.

Not checked: routing, the clock tree and sign-off timing with the new chains. The pending row for
``scan_in[7]`` stays until a whole sign-off run on such a layout has timed it, and the shift-mode
hold of the new hops and latches and the scan shift on the final netlist are still to be run.

Order by clock leaf
-------------------

Runs: ``make cts NUM_CORES=6`` on a copy of the flow folder of the release run ``rel4``, so that
only the clock tree stage ran again, at 81be8ea (first walk) and at 3a1841d (the same walk made
shorter). At 3a1841d it was followed by ``make route NUM_CORES=6``, the scan shift simulation on
the routed netlist (``make -f tools/verify.mk scan-sim LAYOUT_STAGE=5_route``) with its cut chain
fault, ``make cts-check-faults`` and ``make flow-check-faults``. The comparison is ``rel4``
throughout, whose stages are the same up to placement. Figures are at SS with 5% derates, hold
also at FF, from the flow's own estimates and extraction.

Cause
~~~~~

The chains are stitched at global placement, before the clock tree exists, so the bands run
across leaves, gate copies and taps of the trunk. On ``rel4`` only 10,305 of the 20,977 hops
between flops joined two flops on one leaf, and 2,234 crossed from one tap to another. Each hop is
checked for hold at the scan input of the capturing flop, in ``shift`` and also in ``func``
(``u_engine.product[17][36]`` and ``u_apb.q_values[226]`` end such paths), and a hop whose capture
clock comes late needs delay cells. The repair after the tree put 3,873 hold cells in ``func``
and 2,195 in ``shift``.

Fix
~~~

The clock tree stage orders every chain again once the tree and the capture row stages stand,
before the first repair. Each chain keeps its own flops and both ends, so the lengths (2,623, and
2,624 on chain 7) and the end distances stay as placement made them. Moving whole leaves between
chains would join more leaves, but the lengths must stay within one flop, and leaves hold up to
22 flops. The clock path of each flop is traced up through buffers and gates. The ``core_clk``
flops are grouped by the cell two levels above their leaf buffer (a tap of the trunk). The tap
groups are shared between a run east and a run back west, and below each tap the walk keeps every
leaf, then every level-1 cell, in one run. A stretch of the walk is then turned round wherever
that shortens it and keeps the class of the hops at its ends. Each lane or APB tree joins again in
one piece between two core flops of different leaves, and the 28 lockup latches are built anew at
the feeders' clocks. Scan inputs whose feeder did not change keep their nets. The other inputs
are moved, and 98 placement repair cells and 126 nets left without loads are removed.

The stage checks the placement record against the netlist first, and the new order after, and
stops with FLW-0959 to FLW-0969 on a miss. The placement record stays beside the new one as
``scan_chains_place.txt``, because a second run of the stage starts from it and the faults of
``flow-check-faults`` are planted in the placed DEF by it. Hop counts by class go to
``scan_hops.txt``.

.. list-table:: Hops between flops, by the lowest clock cell that both share (3a1841d, scan_hops.txt)
   :header-rows: 1

   * - Class
     - Placement order
     - Ordered by leaf
   * - same leaf
     - 10,305
     - 19,186
   * - same clock gate copy
     - 2,246
     - 928
   * - same level-1 cell (stand-in buffer)
     - 425
     - 206
   * - same tap
     - 5,739
     - 440
   * - across taps
     - 2,234
     - 189
   * - across clock trees (lockup latch)
     - 28
     - 28
   * - chain wire, sum of Manhattan hops
     - 39.0 mm
     - 46.5 mm
   * - longest hop
     - 160.3 um
     - 174.7 um

The first walk (81be8ea) gave nearly the same classes (19,186 hops on one leaf, 190 across
taps) with 52.2 mm of chain wire and a longest hop of 225.5 um. Turning stretches round, and sharing the tap groups between the two runs by the shortest
squared hops, brought it to 46.5 mm at a cost of 74 hold cells.

.. list-table:: Delay cells of the repair after the tree
   :header-rows: 1

   * - Figure
     - rel4
     - 81be8ea
     - 3a1841d
   * - ``func`` hold: endpoints, cells
     - 3,753, 3,873
     - 1,135, 1,283
     - 1,196, 1,358
   * - ``shift`` hold: endpoints, cells
     - 2,038, 2,195
     - 569, 677
     - 559, 672
   * - hold cells in the first setup repair
     - 27
     - 25
     - 29
   * - ``hold*`` instances in ``4_cts.odb``
     - 6,099
     - 1,989
     - 2,063
   * - hold WNS before repair, ``func`` / ``shift``
     - -41.71 / -36.13 ps
     - -44.03 / -36.63 ps
     - -36.85 / -35.80 ps
   * - WNS, TNS after the stage
     - +17.00 ps, 0
     - +18.61 ps, 0
     - +16.67 ps, 0

.. list-table:: Routed layout
   :header-rows: 1

   * - Figure
     - rel4
     - 3a1841d
   * - hold cells at global route (endpoints)
     - 1,574 (581)
     - 1,027 (426)
   * - hold cells of the routed repair
     - 5,859
     - 3,186
   * - HB delay cells in ``5_route.odb`` (``hold*`` instances)
     - 14,878 (13,532)
     - 7,637 (6,276)
   * - routed WNS, TNS
     - +5.96 ps, 0
     - +18.56 ps, 0
   * - routed hold WNS, TNS
     - +18.88 ps, 0
     - +18.43 ps, 0
   * - area, overflow, router DRC
     - 47,426 um2, 39, 0
     - 46,992 um2, 38, 0

Checks on 3a1841d
~~~~~~~~~~~~~~~~~

- The chain check passes in the stage on the placement record and on the new order.
  ``make cts-check-faults`` passes: on ``4_cts.odb`` with the scan input of chain 3's flop 1000
  moved to flop 998 it stops with FLW-0965.
- The run at 5ddbdd3 stopped with FLW-0959, because a second run of the stage read the record
  that the first had rewritten. 3a1841d starts from the kept placement record, and two runs of the
  stage's script on ``rel4``'s ``4_1_cts.odb`` in one folder give the same record.
- ``make flow-check-faults`` passes with the placement record. The first latch of the new record
  follows another flop, so the planted synchronizer would have missed the check of the placed DEF.
- The scan shift simulation on the routed netlist passes on all eight chains (2,624 or 2,625 bits
  compared on each), and the netlist with chain 3 cut fails it (1,322 bits differ).
- The floorplan and scan check, run on a DEF written from ``4_cts.odb``, finds the chains whole,
  28 latches and the ends 36.5 to 46.4 um from their ports. It fails six ``scan_en`` nets of 25
  pins against 24, as it does on the ``4_cts.odb`` of ``rel4``. The tree stage hangs each clock
  gate copy's test enable on a register's ``scan_en`` leaf, and the check is made for the placed
  DEF.

Not run: the finish stage, the whole sign-off run, sign-off's shift timing and ``make measure`` on
this layout. 578 of the 1,097 leaves with flops are shared between two or more chains, which
leaves 695 hops between leaves that moving whole leaves between chains could join. A lockup latch
is added to its feeder's leaf after the leaves are balanced. The walk follows the tree's structure
and not the arrival times, so a hop between leaves can still run from an early to a late clock.

On the release layout
~~~~~~~~~~~~~~~~~~~~~

Before the release runs the stitch at placement had to be mended: on the placement of the first
trial with the fitted wire values the stitch traded a synchronizer first stage with chain 7's
head, and the chain check of the tree stage stopped the flow with FLW-0962 (a15d73d mends it).
In the release run ``rel6`` (6755b3a) the tree stage reordered the chains as below
(``scan_hops.txt``), and removed 74 cells and 102 nets left without loads:

.. list-table:: Hops between flops on the release layout
   :header-rows: 1

   * - Class
     - Placement order
     - Ordered by leaf
   * - same leaf
     - 10,209
     - 19,179
   * - same clock gate copy
     - 2,137
     - 910
   * - same level-1 cell
     - 473
     - 209
   * - same tap
     - 5,938
     - 464
   * - across taps
     - 2,192
     - 187
   * - across clock trees (lockup latch)
     - 28
     - 28
   * - chain wire
     - 39.4 mm
     - 46.6 mm
   * - longest hop
     - 312.7 um
     - 323.7 um
