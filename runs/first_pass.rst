First full pass to GDS
======================

Runs: ``make finish`` at 8 threads on the RTL of d6e30d7, first at commit fb31408 (placement and
clock tree figures below), then at 28cb9fa (port buffers, the routed ECO; the whole sign-off run
``full2``), then at dea37c9 (the ECO also repairs the ``scan_en`` tree; the whole sign-off run
``full3``, whose layout is the final one). The build at dea37c9 ran in a fresh build folder from
the floorplan on and gave a clock tree database equal byte for byte to that of 28cb9fa, so the
split of the placement hook in 28cb9fa changed nothing; the CI run at 28cb9fa rebuilt the routed
layout with identical routed timing reports. All figures are at SS with 5% derates
unless a corner is named. The flow takes about 15 minutes from synthesis to GDS and at most
3.7 GB.

Placement
---------

Placement now ends with setup repair. The first round runs after the design repair, a second one
after legalization, because legalizing the first round's 72,000 resized cells cost up to 100 ps on
one path of the lane sums (``g_measure[0].u_lane.sum_yi[20]``, a ripple of full adders).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - After the first round
     - After legalization
     - After the second round
   * - WNS (ps)
     - -226.5
     - +21.4
     - -79.3
     - +20.6
   * - TNS (ns)
     - -60.4
     - 0
     - -0.64
     - 0

The placed design holds 45,963 um2 of cells at 62% utilization. The one-endpoint miss into
``u_sequencer.ready_current`` (-107 ps in the previous placement) is gone with the RTL change of
d6e30d7.

Clock tree
----------

Three tree builds on one placement of the previous RTL decided the tree. Latencies are the
core_clk sinks at SS by placement estimate, from the 10th to the 99th percentile.

.. list-table::
   :header-rows: 1

   * - Build
     - Sink latency (ps)
     - Latest sink (ps)
     - Setup WNS after repair (ps)
     - Hold buffers
   * - padding of early groups, 3 rounds (2,705 buffers)
     - 426 to 550
     - 630
     - -97
     - 7,201
   * - no padding
     - 372 to 522
     - 637
     - -49
     - 6,557
   * - no padding, gates moved to their registers (this RTL)
     - 260 to 482 (min to max)
     - 482
     - -38
     - 7,344

Padding raised the latency of most registers without lowering the hold repair, so it was dropped.
The latest sinks were the counters of ``u_config.g_counter[9]``: their gate stood in slice 13
beside its enable logic while every register it clocks stood in the west, and the gated net took
four repeaters. A gate with no register in its own slice now moves to its registers.

The trunk now has seven SLVT stages from the pin to each tap: the pin buffer, one feed repeater,
the centre, the quarter and eighth nodes and the tap. Its tap outputs came at 303 to 310 ps by the
placement estimate, which prices the trunk on M5 wires; the routed M6 wires at double width and
spacing are the figure that counts, and the clock script measures it on the extracted layout.
Below each tap the tree builder takes three levels to the gates, and a gated register sees two more
levels behind its gate, which is about 200 ps under the tap against 110 ps in the budget.

Port buffers
------------

The first whole sign-off run found 81 lane ports wired straight to their capture flops. Port
buffering runs before global placement, but the timing-driven placer keeps its own repairs, and
those had removed most of the port buffers: in the next build only 32 of 209 inputs still met a
single buffer. The placement hook now puts a buffer back at every port that switches (330 ports)
and holds it. The lane report improved with it: the worst data and clock spread fell from 31.9 ps
(SS, lane 1) to 9.2 ps (SS, lane 3).

Routing and the ECO
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS after the tree and its repair (placement estimate)
     - -24.6 ps
   * - global route
     - 2 min 25 s; 29 gcell edges over capacity in the final congestion report, at most 1 on an
       edge, which detailed routing resolved
   * - hold buffers
     - 7,331 after the tree, 6,686 at global route, 533 in the ECO
   * - setup WNS at global route (estimated wires)
     - -94.4 ps, 8 endpoints
   * - detailed route
     - 2 min 52 s with the ECO, 0 violations, 0 open nets, 1,741,106 vias
   * - routed, before the ECO (the router's extraction)
     - setup -103.7 ps, TNS -0.85 ns, 111 endpoints (worst ``u_engine.product_entry``); hold
       +6.9 ps; 22 pins over the slew limit
   * - after the ECO, two kept rounds
     - setup +10.3 ps, hold +11.5 ps, TNS 0, 0 slew, capacitance or fanout misses (28cb9fa);
       setup +10.1 ps, hold +11.5 ps, 561 pins over a limit before and 0 after, with ``scan_en``
       freed (dea37c9)
   * - final report (fill, both corners, extracted)
     - setup +10.1 ps, hold +11.5 ps, 0 violations of either (both builds)
   * - cells
     - 158,750 logic cells and 9,531 taps, 18 SRAMs; 47,618 um2 with macros (65% of the core) at
       28cb9fa, 47,621 um2 at dea37c9

The ECO is a scripted stage after detailed routing: the router's repair loop extracts the routed
wires at both corners, resizes (97 cells in round 1, 153 in round 2), adds delay cells for hold,
routes the changed nets again and keeps a round only if it gains. Before it, 22 pins missed the
slew limit, all on the test port trees (``test_mode`` at the lane clock muxes with 1.1 ns, and
four ``scan_en`` leaves), which were held against repair since placement. The ECO opens those
nets, keeps their buffers, and repairs them with the other nets. The whole sign-off run ``full2``
on that layout still found 403 scan enables over the slew limit at SS (worst 0.507 ns against
0.32): the flow's constraints hold ``scan_en`` at 0, and a constant net has no transition, so the
repair never saw them. At dea37c9 the ECO frees ``scan_en`` for its repair, and 37 buffers took
the 561 pins that the router's extraction found over a limit to none.

Moved clock gates and their copies now take ``scan_en`` from the leaf net of one of their
registers; the first whole run had found 117 gate test enables over the slew limit, fed from far
leaves.

Clock tree on the routed layout
-------------------------------

``make measure`` on this layout: ``core_clk`` insertion 281.1 to 486.0 ps at SS (skew 204.9 ps),
218.6 to 373.6 ps at TT (155.1), 186.1 to 314.1 ps at FF (128.0), against 380 ps and 60 ps. The
latest sinks are the engine's gated operand registers and the earliest the read mux's ungated
select registers. Earlier routed builds gave the same picture: 298 to 507 ps at SS with the trunk
at 0.072 um, 281 to 477 ps at 0.160 um. A local tree that puts the gates on a tap's first level
and pads the ungated registers to the gated depth is the open step; it is listed in the pending
list.
