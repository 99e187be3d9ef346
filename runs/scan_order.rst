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
