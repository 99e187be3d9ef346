===============================
SOPT tracker integration notes
===============================

``sopt_tracker`` is one flat hard block in ASAP7, a 6:1 strip whose long north edge faces the
equalizer and whose long south edge faces the rotator bank. The lanes enter on the north edge
under their sources, the coefficient port leaves at the middle of the south edge, and the slow
ports (APB, clocks, resets, test and scan) enter on the west edge. The east edge has no pins.
Ports, registers and transfer rules are in the SOPT tracker interface, and the arithmetic in the
SOPT tracker specification.

We hand over GDS, LEF, Liberty, the netlist, SPEF and the SDC of both modes, with a per-lane
report of data and clock spread and window slack at SS and FF from extracted parasitics. The
views are those of release 1.4, the layout of 732de16, which is signed off (the release bars
give SIGNOFF PASS), with the release 1.4 targets under Open items below missed.

Every table below that holds figures of a layout is written by ``make integration-tables`` from
the layout that the hand-off views come from, and names that layout and the run. Tables without a
run are rules of the design.

Pins
====

``W`` is the die width. The outline fixed at RTL freeze is 672.30 x 112.05 um (62% starting
utilization of the frozen netlist). Positions are pin centres in um, measured from the west edge
on the north and south edges and from the south edge on the west edge. The lane groups are
centred at x = (2k+1)W/8 with ``lane_clk{k}`` in the middle of its group, and the coefficient
pins at x = W/2. The east edge has no pins.

Budgets are those of the written constraints of each mode. "From the clock pin" counts from the
rising edge at the block's clock pin. "From the mean tree arrival" counts from the register clock
pin whose latency lies nearest the mean of its tree at SS, which the constraints name as the
reference pin, so these budgets include nothing of the block's own tree.

.. table pins: written by scripts/integration_tables.py, do not edit

.. list-table:: Pins by edge (layout of 732de16 (release run rel8), make integration-tables at commit 732de16)
   :header-rows: 1
   :widths: 6 24 6 4 8 16 16 10 4

   * - Edge
     - Ports
     - Direction
     - Pins
     - Clock
     - Budget in func
     - Budget in shift
     - Position (um)
     - Layer
   * - north
     - ``lane0_sc[1:0]``, ``lane0_start``, ``lane0_sym[31:0]``, ``lane0_valid``
     - input
     - 36
     - ``lane_clk0``
     - input 300 to 652 ps from the clock pin
     - input 1000 to 4000 ps from the mean tree arrival
     - x = 66.78 to 101.34
     - M5
   * - north
     - ``lane_clk0``
     - input
     - 1
     - ``lane_clk0``
     - clock, 952 ps
     - none
     - x = 84.06
     - M5
   * - north
     - ``lane1_sc[1:0]``, ``lane1_start``, ``lane1_sym[31:0]``, ``lane1_valid``
     - input
     - 36
     - ``lane_clk1``
     - input 300 to 652 ps from the clock pin
     - input 1000 to 4000 ps from the mean tree arrival
     - x = 234.83 to 269.39
     - M5
   * - north
     - ``lane_clk1``
     - input
     - 1
     - ``lane_clk1``
     - clock, 952 ps
     - none
     - x = 252.11
     - M5
   * - north
     - ``lane2_sc[1:0]``, ``lane2_start``, ``lane2_sym[31:0]``, ``lane2_valid``
     - input
     - 36
     - ``lane_clk2``
     - input 300 to 652 ps from the clock pin
     - input 1000 to 4000 ps from the mean tree arrival
     - x = 402.92 to 437.48
     - M5
   * - north
     - ``lane_clk2``
     - input
     - 1
     - ``lane_clk2``
     - clock, 952 ps
     - none
     - x = 420.20
     - M5
   * - north
     - ``lane3_sc[1:0]``, ``lane3_start``, ``lane3_sym[31:0]``, ``lane3_valid``
     - input
     - 36
     - ``lane_clk3``
     - input 300 to 652 ps from the clock pin
     - input 1000 to 4000 ps from the mean tree arrival
     - x = 570.97 to 605.53
     - M5
   * - north
     - ``lane_clk3``
     - input
     - 1
     - ``lane_clk3``
     - clock, 952 ps
     - none
     - x = 588.25
     - M5
   * - south
     - ``coef_data[95:0]``, ``coef_index[3:0]``, ``coef_valid``
     - output
     - 101
     - ``core_clk``
     - output 0 to 340 ps from the mean tree arrival
     - output 0 to 4000 ps from the mean tree arrival
     - x = 288.16 to 384.16
     - M5
   * - west
     - ``apb_paddr[11:0]``, ``apb_penable``, ``apb_psel``, ``apb_pwdata[31:0]``, ``apb_pwrite``
     - input
     - 47
     - ``apb_clk``
     - input 0 to 4000 ps from the mean tree arrival
     - input 1000 to 4000 ps from the mean tree arrival
     - y = 11.96 to 51.71
     - M4
   * - west
     - ``apb_clk``
     - input
     - 1
     - ``apb_clk``
     - clock, 10000 ps
     - none
     - y = 52.57
     - M4
   * - west
     - ``apb_rst_n``, ``core_rst_n``
     - input
     - 2
     -
     - asynchronous, at most 952 ps to its synchronizers
     - asynchronous, at most 952 ps to its synchronizers
     - y = 53.44 to 56.89
     - M4
   * - west
     - ``test_mode``
     - input
     - 1
     -
     - held at 0
     - held at 1
     - y = 54.30
     - M4
   * - west
     - ``scan_en``
     - input
     - 1
     - ``core_clk``
     - held at 0
     - input 0 to 4000 ps from the mean tree arrival
     - y = 55.16
     - M4
   * - west
     - ``core_clk``
     - input
     - 1
     - ``core_clk``
     - clock, 952 ps
     - clock, 10000 ps
     - y = 56.03
     - M4
   * - west
     - ``scan_in[7:0]``
     - input
     - 8
     - ``core_clk``
     - input 0 to 200 ps from the mean tree arrival
     - input 0 to 4000 ps from the mean tree arrival
     - y = 57.76 to 63.80
     - M4
   * - west
     - ``scan_out[7:0]``
     - output
     - 8
     - ``core_clk``
     - none
     - output 0 to 4000 ps from the mean tree arrival
     - y = 64.67 to 70.72
     - M4
   * - west
     - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - output
     - 34
     - ``apb_clk``
     - output 0 to 4000 ps from the mean tree arrival
     - output 0 to 4000 ps from the mean tree arrival
     - y = 71.58 to 100.09
     - M4

.. end of table pins

Clocks
======

All clocks are asynchronous to each other. The lane clocks come from the same PLL as ``core_clk``
but with unknown phase. Every lane clock must run while ``core_rst_n`` is low, because the lane
write side is reset through a synchronizer on its own clock.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Uncertainty (setup, hold)
   * - ``core_clk``
     - west pin, chip PLL
     - 952 ps
     - 30 ps, 10 ps
   * - ``lane_clk0`` to ``lane_clk3``
     - north pins, forwarded with each lane
     - 952 ps, unknown phase
     - 30 ps, 10 ps
   * - ``apb_clk``
     - west pin, management domain
     - 10 ns
     - 300 ps, 10 ps
   * - shift clock
     - ``core_clk`` pin
     - 10 ns
     - 30 ps, 10 ps

Insertion
---------

The insertion of each tree is the latency from its clock pin to its sinks (register clock pins,
and for ``core_clk`` also the 18 SRAM clock pins) in ``func``, nominal and without derates, over
the extracted parasitics, with the pin driven by ``BUFx4_ASAP7_75t_R``. The timing models carry
the same trees as their clock tree paths, so a top that times the block with propagated clocks
needs no latency of its own for them.

.. table clocks: written by scripts/integration_tables.py, do not edit

.. list-table:: Clock insertion, earliest / mean / latest sink in ps (layout of 732de16 (release run rel8), make integration-tables at commit 732de16)
   :header-rows: 1

   * - Clock
     - Pin
     - Sinks
     - SS
     - TT
     - FF
   * - ``core_clk``
     - west, y = 56.03
     - 19254
     - 333.4 / 354.6 / 378.2
     - 266.6 / 288.5 / 311.5
     - 232.7 / 255.8 / 283.4
   * - ``apb_clk``
     - west, y = 52.57
     - 1143
     - 118.8 / 232.2 / 243.6
     - 88.8 / 172.9 / 181.6
     - 72.6 / 141.6 / 148.8
   * - ``lane_clk0``
     - north, x = 84.06
     - 194
     - 96.2 / 149.9 / 169.7
     - 69.3 / 108.2 / 123.2
     - 55.0 / 85.8 / 98.2
   * - ``lane_clk1``
     - north, x = 252.11
     - 194
     - 144.7 / 195.1 / 207.0
     - 109.3 / 145.8 / 154.3
     - 89.6 / 119.7 / 126.5
   * - ``lane_clk2``
     - north, x = 420.20
     - 194
     - 153.8 / 210.9 / 225.7
     - 115.7 / 156.8 / 167.8
     - 95.2 / 128.1 / 137.2
   * - ``lane_clk3``
     - north, x = 588.25
     - 194
     - 87.8 / 136.4 / 148.4
     - 63.5 / 98.7 / 107.2
     - 50.6 / 78.3 / 85.5

.. end of table clocks

The ``core_clk`` tree is designed for at most 60 ps of skew and 380 ps of insertion at SS. The
layout meets the skew at every corner. Its insertion at SS is 378.2 ps on the flow's parasitics,
as in the table, and 384.9 ps on the sign-off run's, 4.9 ps over, which the pending list
carries. In ``shift`` every flop hangs on the ``core_clk`` tree, the lane and APB flops through
their clock muxes, which take ``core_clk`` through buffers at earlier trunk nodes. In the
release run ``rel8`` the register furthest from the mean at SS in ``shift`` is the APB reset
synchronizer's first stage, 132.5 ps before the mean of 349.5 ps (the sign-off run's clocks
group, within its 500 ps bound for that mode); the crossings between these trees and the core
tree take the shift crossing margin.

Lane clocks and data
--------------------

Each lane is SDR and centre-aligned. At the pins, the 36 data pins of lane ``k`` are stable from
300 ps before to 300 ps after each rising edge of ``lane_clk{k}``, source skew included, so the
constraints give them an input delay of 300 ps minimum and 652 ps maximum from the clock pin.
Inside the block, ``lane_clk{k}`` reaches its capture row through the lane's clock mux, its tree
and two buffer stages, and each data pin reaches its capture flop through one input buffer, on
nets that timing repair leaves alone. The clock path is the longer of the two, so the capture
edge falls after the middle of the window and the window has less hold slack than setup slack. The table gives both paths and the window slack
of each lane. The lane report (``sopt_tracker_lanes.txt`` beside the views) gives the spreads
against their 40 ps budget, read as the specification's section Lane capture states.

.. table lanes: written by scripts/integration_tables.py, do not edit

.. list-table:: Lane capture in ps (layout of 732de16 (release run rel8), make integration-tables at commit 732de16)
   :header-rows: 1

   * - Lane
     - Corner
     - Capture clock latency
     - Data, pin to capture flop
     - Window setup slack
     - Window hold slack
   * - 0
     - SS
     - 132.4 to 135.2
     - 19.5 to 23.7
     - 334.0
     - 157.7
   * - 0
     - FF
     - 76.9 to 78.7
     - 10.6 to 11.8
     - 311.1
     - 209.9
   * - 1
     - SS
     - 180.3 to 182.3
     - 16.8 to 23.7
     - 374.7
     - 108.6
   * - 1
     - FF
     - 111.9 to 113.3
     - 9.8 to 11.8
     - 342.3
     - 174.2
   * - 2
     - SS
     - 179.8 to 186.3
     - 19.6 to 24.8
     - 371.7
     - 108.9
   * - 2
     - FF
     - 109.3 to 114.5
     - 10.7 to 12.4
     - 338.5
     - 177.0
   * - 3
     - SS
     - 118.5 to 121.2
     - 19.6 to 30.6
     - 302.9
     - 179.1
   * - 3
     - FF
     - 69.5 to 71.3
     - 10.7 to 15.5
     - 296.5
     - 223.8

.. end of table lanes

Equalizer lanes
===============

The equalizer keeps these rules on every lane. The right column gives what the block does when a
rule is broken, and where it shows.

.. list-table::
   :header-rows: 1

   * - Rule
     - If broken
   * - at most four valid symbols in any eight lane clock cycles
     - the lane FIFO can fill, and symbols are lost (``OVERFLOW_COUNT[k]``)
   * - at most one symbol of one subcarrier in any eight lane clock cycles
     - the lane FIFO can fill, and symbols are lost (``OVERFLOW_COUNT[k]``)
   * - at least 4,096 ns (4,300 core cycles) between two block starts of one subcarrier
     - blocks arrive faster than passes, so ready blocks are replaced before they are taken, or
       new blocks are dropped (``DROP_COUNT[k]``)
   * - the block starts of the sixteen subcarriers within 200 ns of each other
     - late subcarriers miss their deadlines and are skipped (``SKIP_COUNT``); a start 4,064
       cycles or more after the start that opened its set opens a new set, and the blocks of the
       set before it are taken only by a pass that has started or starts within 256 cycles
   * - a block opens with ``start`` and carries 512 symbols of its subcarrier
     - a block cut short by the next start is dropped (``DROP_COUNT[k]``)
   * - the 512th symbols of the sixteen blocks within 200 ns of each other
     - a subcarrier whose block ends late misses its deadline and is skipped (``SKIP_COUNT``),
       and the spacing of the writes and the block time are not bounded
   * - data inside the window
     - wrong data is captured, and nothing counts it

A lane whose clock stops costs only its own four subcarriers, which are skipped at their
deadlines. The other lanes go on.

Resets
======

Both resets are active low and asynchronous at the pins. Each is synchronized by two flops in
every domain that it resets, and every flop is then reset synchronously. Both may be asserted at
any time and released in either order.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Resets
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles and 3 ``apb_clk`` cycles (30 ns), with every lane clock running
     - the core domain, and the write side of each lane through a synchronizer in its lane domain
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles and 9 ``core_clk`` cycles
     - the APB domain

The 32 core cycles cover the synchronizers of the core and of each lane (at most 3 cycles to
assert), the deepest pipeline that is cleared while reset is held (the lanes' 8 stages, the read
mux's 6 and the engine pipeline), and a margin of two cycles for lane clocks of unknown phase.
The 3 ``apb_clk`` cycles let the APB side see ``core_ready`` fall through its synchronizer, so a
core reset always ends a configuration transfer in flight. The 9 ``core_clk`` cycles of the APB
reset matter only in test mode, where the APB side runs on ``core_clk``: they let the core's
acknowledge of a transfer that the reset abandons reach the APB side before it leaves reset.

``core_rst_n`` alone:

- Every core and lane flop is reset, the FIFOs are emptied, the blocks in the buffers are
  forgotten and the counters and statistics return to 0.
- Coefficient writes stop and ``coef_valid`` stays low.
- The APB side sees ``core_ready`` fall, ends a transfer to the core with ``apb_pslverr`` and
  keeps its register file.
- When ``core_ready`` rises, the APB side sends every configuration register again with ``CTRL``
  last. If ``run`` was set, the engine then initializes from the programmed ``X0`` and ``P0`` and
  resumes without software.

``apb_rst_n`` alone:

- The APB register file returns to its defaults, which are sent to the core once the APB side
  sees ``core_ready``.
- ``run`` is then 0, so the engine completes the pass in progress and stops. Blocks that arrive
  meanwhile are buffered and replaced.
- Software must program the block again and set ``run``, which initializes the engine again.

Bring-up
--------

1. Hold both resets for their minimum times with every clock running, then release them.
2. Read ``STATUS`` until bit 0 is 1. The read waits while the defaults are sent to the core.
3. Write ``R``, ``Q``, ``X0`` and ``P0``.
4. Write ``CTRL`` with ``run`` = 1, last. The engine initializes, and passes start as soon as
   blocks are ready.

Modes and scan
==============

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk``, ``lane_clk0`` to ``lane_clk3``, ``apb_clk``
   * - ``shift``
     - 1
     - free, 4 ns input budget
     - ``core_clk`` at 100 MHz for every flop

In ``shift`` a clock mux in front of each lane tree and of the APB tree selects ``core_clk``, so
one scan clock reaches every flop, and the lane and APB clock pins are unused. ``scan_en`` is left
free so that both the shift and the capture paths are timed at 10 ns. Every clock gate is an ICG
whose test enable is ``scan_en``, so the gates pass the clock while shifting.

The tester's timing at the pins, from the mean arrival of ``core_clk``: ``scan_in`` and
``scan_en`` change 0 to 4 ns after a shift clock edge, every functional input 1 to 4 ns after
it, and every output is read 0 to 4 ns after it. A functional input that changes sooner can
break hold at the lane capture registers, whose clock comes through the lane's clock mux.

- Every flop is a scan flop.
- There are 8 chains, from ``scan_in[i]`` to ``scan_out[i]``, stitched by location after global
  placement.
- A lockup latch is placed wherever a chain passes from one clock tree to another.
- Every chain starts and ends on a ``core_clk`` flop near the west edge, within 108 um of its
  ports, and never on the first stage of a synchronizer or on a lane capture flop.
- ``scan_out`` is ANDed with ``test_mode``, so it is constant 0 in ``func``.

A lockup latch is transparent while the shift clock is low, so a chain shifts once per flop and
its length in shift cycles is its number of flops. ``scan_out`` of a chain shows its first bit
after that many rising edges of ``core_clk`` with ``scan_en`` high. The last column counts the
clock trees (the core tree, a lane tree behind its clock mux, the APB tree) that a chain's flops
hang on.

.. table chains: written by scripts/integration_tables.py, do not edit

.. list-table:: Scan chains (layout of 732de16 (release run rel8), make integration-tables at commit 732de16)
   :header-rows: 1

   * - Chain
     - Flops
     - Lockup latches
     - Clock trees
   * - ``scan_in[0]`` to ``scan_out[0]``
     - 2644
     - 0
     - 1
   * - ``scan_in[1]`` to ``scan_out[1]``
     - 2644
     - 2
     - 2
   * - ``scan_in[2]`` to ``scan_out[2]``
     - 2645
     - 2
     - 2
   * - ``scan_in[3]`` to ``scan_out[3]``
     - 2644
     - 2
     - 2
   * - ``scan_in[4]`` to ``scan_out[4]``
     - 2644
     - 2
     - 2
   * - ``scan_in[5]`` to ``scan_out[5]``
     - 2645
     - 2
     - 2
   * - ``scan_in[6]`` to ``scan_out[6]``
     - 2644
     - 8
     - 5
   * - ``scan_in[7]`` to ``scan_out[7]``
     - 2645
     - 10
     - 6
   * - all
     - 21155
     - 28
     -

.. end of table chains

Power
=====

The supplies are ``VDD`` and ``VSS``. M8 and M9 carry a power mesh, and signals route on M1 to
M7 only. Inside the block, M1 and M2 carry the rails, M5 straps and sparse M6 straps cross the
logic and reach the SRAM supply pins on M4, and sparse M7 straps join them to the mesh. ``VDD``
and ``VSS`` are pins on the block's own M9 straps.

The power figures come from the power group of the sign-off run, at TT (0.70 V, 25 C) in
``func``, with the activity of the testbench's sustained workload and the extracted parasitics.
The activity comes from a run without cell delays, so glitch power is left out. The SRAM rows
come from their typical-only views and are estimates.

.. table power: written by scripts/integration_tables.py, do not edit

.. list-table:: Block power in mW (power group of the release run rel8 on the layout of 732de16)
   :header-rows: 1

   * - Group
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - buffer SRAMs
     - 16
     - 45.23
     - 0.02
     - 2.06
     - 47.31
   * - covariance SRAMs
     - 2
     - 5.65
     - 0.02
     - 0.26
     - 5.93
   * - registers and latches
     - 21183
     - 9.23
     - 0.89
     - 0.04
     - 10.16
   * - clock gates
     - 821
     - 1.51
     - 0.73
     - 0.05
     - 2.29
   * - clock buffers and muxes
     - 432
     - 1.92
     - 1.93
     - 0.01
     - 3.87
   * - other logic
     - 124993
     - 2.94
     - 5.97
     - 0.19
     - 9.10
   * - block
     - 147447
     - 66.47
     - 9.57
     - 2.62
     - 78.66

.. end of table power

The static IR drop is at most 2% per rail. For IR we take 0.6 mW per buffer SRAM and 2.5 mW per
covariance SRAM, which the drop analysis adds to the power of each SRAM above. The drop is
computed with ideal supplies at 27 bump positions per rail on M9, two rows a rail, 50 um apart
along each row. Each position is a crossing of its own rail's M8 and M9 straps, and each rail has
a bump within 13 um of each die end:

.. list-table::
   :header-rows: 1

   * - Rail
     - x (um)
     - y (um)
   * - ``VDD``
     - 12.75 + 50 i, i = 0 to 13
     - 32.6
   * - ``VDD``
     - 37.75 + 50 i, i = 0 to 12
     - 82.6
   * - ``VSS``
     - 34.55 + 50 i, i = 0 to 12
     - 29.4
   * - ``VSS``
     - 9.55 + 50 i, i = 0 to 13
     - 79.4

With these sources the release run ``rel8`` on the layout of 732de16 gave 1.63% on ``VDD``
and 1.85% on ``VSS``, both at a clock tap near the east end (``clk_tap_1423844``), within the 2%
limit. The chip's bumps must land on the
block's M8 and M9 crossings at these positions or closer together. Any drop in the chip's grid
above the block adds to the block's own.

Macros
======

.. list-table::
   :header-rows: 1

   * - Macro
     - Copies
     - Size (um)
     - Use
     - Placement
   * - ``fakeram_256x128``
     - 16
     - 16.72 x 84.0
     - buffer SRAM of one subcarrier (``g_buffer[s].u_sram.u_macro``), one port, 256 words of
       128 bits
     - upright and flush with the south core edge, groups 0 and 1 at the west end and groups 2
       and 3 at the east end, pairs facing across 18 um channels
   * - ``fakeram7_64x256``
     - 2
     - 33.25 x 46.8
     - covariance banks A and B (``u_engine.u_bank_a``, ``u_engine.u_bank_b``), one port, 21 of
       64 words and 180 of 256 bits in use
     - in the centre, facing each other across the update engine

Both come from the ASAP7 kit as a LEF abstract (pins on M4 along one long edge, obstructions on
M1 to M4 over the whole macro) and a Liberty view with one typical corner (0.7 V, 25 C). The kit
ships no GDS of either. Their models have these limits:

- The timing view is read at SS, TT and FF alike. The constraints derate the SRAM cells by 10%
  (0.90 early, 1.10 late) in place of the 5% of the other cells, and every timed path through an
  SRAM is an estimate. The timing models of the block say so in their comment.
- The Liberty view asks for 50 ps of hold at every input pin, which the layout meets with delay
  cells in the channels.
- The power view is typical only, and the drop analysis adds the figures given above.
- The kit has no simulation model of ``fakeram7_64x256``, and its model of ``fakeram_256x128``
  ORs a write into the old word. The project's own models (``rtl/macros/``) write the word, and
  the testbench and the gate-level simulations use them.
- In the hand-off GDS each SRAM cell holds only its outline, its pins and its pin labels. The
  chip's layout merge must put in the SRAM layout.

Neighbours
==========

.. list-table::
   :header-rows: 1

   * - Interface
     - Neighbour
     - Expected of the neighbour
   * - lanes, north
     - equalizer
     - drives every pin, clocks included, with the strength of ``BUFx4_ASAP7_75t_R``, keeps the
       window and the lane rules, and keeps the lane clocks running during ``core_rst_n``
   * - coefficient port, south
     - rotator bank
     - 4 fF per pin, captures on ``core_clk`` within 340 ps of output delay with 0 ps of hold,
       and accepts a write in any cycle because the port has no flow control
   * - APB, west
     - management domain
     - drives the inputs with ``BUFx4_ASAP7_75t_R``, loads each output with 10 fF, allows 4 ns of
       input and output delay, and waits on ``apb_pready``
   * - clocks, resets, test and scan, west
     - chip
     - drives every input with ``BUFx4_ASAP7_75t_R``, loads each ``scan_out`` with 4 fF, and holds
       ``test_mode`` and ``scan_en`` at 0 in functional operation

Hand-off views
==============

``make handoff`` writes the views of the block into ``build/handoff/`` from the routed layout
of the flow (``HANDOFF_RESULTS`` names another layout), with the lane report beside them, and
``make handoff-check`` reads every view back. ``MANIFEST.txt`` lists each view with its source and
its SHA-256, and names the commit and the layout. The views are written even when the lane report
fails, and ``make handoff`` then fails.

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Corner or mode
   * - ``sopt_tracker.gds``
     - layout of the block with the cell layouts and filler cells merged in, and the SRAM
       abstracts (outline, pins, pin labels) in the SRAM cells
     -
   * - ``sopt_tracker.lef``
     - abstract: outline, pins and obstructions
     -
   * - ``sopt_tracker_ss.lib``, ``sopt_tracker_tt.lib``, ``sopt_tracker_ff.lib``
     - timing model, one cell ``sopt_tracker``
     - SS, TT and FF, ``func``
   * - ``sopt_tracker.v``
     - final netlist, without fill and tap cells
     -
   * - ``sopt_tracker_slow.spef``, ``sopt_tracker_fast.spef``
     - parasitics extracted from the routed layout
     - slow and fast, one file under two names
   * - ``sopt_tracker_func.sdc``, ``sopt_tracker_shift.sdc``
     - constraints of the block
     - ``func``, ``shift``
   * - ``sopt_tracker_lanes.txt``
     - lane report: per lane, data and capture clock spread, their sum against 40 ps, and the
       window's setup and hold slack
     - SS and FF, ``func``

Corners
-------

.. list-table::
   :header-rows: 1

   * - View
     - Cells
     - Voltage
     - Temperature
   * - ``sopt_tracker_ss.lib``
     - SS
     - 0.63 V
     - 100 C
   * - ``sopt_tracker_tt.lib``
     - TT
     - 0.70 V
     - 25 C
   * - ``sopt_tracker_ff.lib``
     - FF
     - 0.77 V
     - 0 C

Sign-off judges setup at SS and hold at SS and FF. Each model is written in a session of its
own with only its corner's cell libraries loaded. With SS and FF loaded in one session, the FF
model takes the SS minimum period of every clock and the SS clock to output, which hides hold
misses at the top. The models' figures for the layout of dea37c9 are in the hand-off run record;
``make handoff`` writes them again for the layout that it is given.

Abstract
--------

The abstract closes every layer from M1 to M9 over the whole die, so the chip routes nothing
across the block and reaches the signal pins at the edges: M4 on the west edge, M5 on the north
and south edges. ``VDD`` and ``VSS`` are pins on the block's own M9 straps, where the chip's
bumps land.

Timing models
-------------

The models describe the ``func`` mode, with ``test_mode`` and ``scan_en`` held at 0. They hold
the setup and hold of every input against its clock, the clock to output of every output, and
the latency of each clock tree inside the block as its clock tree path. They hold no power data.

- The top must time the block with propagated clocks, so that the block's own tree latency
  counts. With an ideal clock, OpenSTA takes each arc less that latency.
- The models are written from the functional constraints without their ``set_driving_cell``
  line, because the writer can count the driver of the clock port into every arc. The chip's own
  drivers apply at the top.
- The exceptions between the block's own clocks (the crossings) are left out of the models. They
  bound paths inside the block, which no arc of the models holds.
- There is no model of the ``shift`` mode. Scan shift is timed flat at the top, with the
  netlist, the SPEF and ``sopt_tracker_shift.sdc``.

Constraints
-----------

Each mode's constraints are read on the routed layout and written out flat, in ps and fF, with
propagated clocks. The files need no script of the project. Port budgets count from the register
clock pin whose latency lies nearest the mean of the tree at SS, and each file names that pin.
The ``func`` file has six clocks, and the ``shift`` file has ``core_clk`` alone at 10 ns. They
serve to time the block alone, or flat at the top with the instance path before every pin name.
The timing models need neither.

Parasitics
----------

The kit has one set of extraction rules, so the slow and the fast SPEF are the same file. The
timing models, the constraints and the lane report were written on it. A driver without a load
has no wire and so no parasitics: on the layout of dea37c9 these were 394 drivers, the unused
carry and sum outputs of adder cells and the 76 unused read data bits of each covariance SRAM.
Every driver with a load is annotated.

The SPEF is the flow's own extraction. Sign-off extracts the layout again; on one layout the two
read the M2 capacitance about 20% apart and a wide clock trunk's resistance three times apart
(correlation run record), and the trunk is now drawn at the least width, where they agree. A top
that times the block flat should take the SPEF as the flow's estimate, not as sign-off's.

SRAM models
-----------

The Liberty views of ``fakeram_256x128`` and ``fakeram7_64x256`` have one typical corner (0.7 V,
25 C), and every corner's session reads them. The SRAM arcs are therefore the same in every view.
No port reaches an SRAM through logic: each input meets a register before any SRAM pin, and each
output leaves a register. We found no timed path from a port to an SRAM pin or from an SRAM
output to a port on the layout after the clock tree, so the arcs at the pins of the block rest
on no SRAM arc. What does rest on the typical views is an estimate:

- the minimum period of ``core_clk`` in each model, which includes the paths through the SRAMs;
- the clock pin loads of the 18 SRAMs on the ``core_clk`` tree, and with them a small part of
  the tree latency in each model;
- the SRAM arcs in a flat run at the top with the netlist and the SPEF, which are typical at
  every corner, with the 10% derate that the constraints give them.

The kit ships the SRAMs as abstracts alone, so the flow's GDS has them as empty cells. The
hand-off GDS puts each SRAM's outline (100/0), pin shapes (on the pin datatype 251 of their
layer) and pin labels (datatype 2) into its cell, in the coordinates of its LEF. Their
obstructions stay out, because drawn on M1 to M4 they would short against the SRAM layout that
the chip's layout merge must put into the same cells.

Checks
------

``make handoff-check`` fails on any error, warning, crash or missing pass line, except the
warnings that the kit's own Liberty files give when they are read.

.. list-table::
   :header-rows: 1

   * - View
     - Read by
     - Passes when
   * - GDS
     - KLayout
     - its one top cell is ``sopt_tracker``, no cell is empty, and each SRAM cell holds pin labels
   * - LEF
     - OpenROAD, beside the routed DEF
     - its size is the die, and every port is a pin of the same direction with the same shape at
       the same place, and the reverse
   * - Liberty
     - OpenSTA, each model alone
     - its pins are the ports of the netlist, and the clock to output of ``coef_valid``, late and
       early, falls from SS through TT to FF
   * - netlist
     - OpenSTA
     - it links against the kit's cells and the SRAM views with no cell missing
   * - SPEF
     - OpenSTA, on the netlist
     - the fast file is the slow one, and no driver with a load is left without parasitics
   * - SDC
     - OpenSTA, on the netlist
     - it reads with no warning and defines the clocks of its mode
   * - lane report
     - the project's lane measurement, on timing dumps of the netlist and the SPEF at SS and FF
     - every lane is at most 40 ps with positive window slack at both corners (checked by
       ``make handoff``)

``make handoff-check-fault`` puts one fault into a copy of each view (a second top cell in the
GDS, the ``coef_valid`` pin out of the LEF, the SS model cut in half, a cell that no library
has in the netlist, the first net out of the SPEF, a port that does not exist in the ``func``
constraints, and an FF timing dump cut short under the lane report). It passes only when each
check fails and names its fault.

Open items
==========

Release 1.4 is the layout of 732de16, judged by the release run ``rel8`` (27 groups passed;
its one failed item was a pending row with nothing failing under it) and by the release bars on
the same layout (SIGNOFF PASS sopt_tracker, 29 passed). The pending list of the sign-off configuration
(``signoff/pending``) holds every miss with its figure, and the README's table of targets gives
the state of each.

- ``core_clk`` insertion is 384.9 ps at SS on the sign-off run's parasitics (378.2 ps on the
  flow's, ``make measure``) against 380 ps; skew is 45.3, 49.3 and 54.9 ps at SS, TT and FF
  against 60 ps. The chip's tree must allow for the block's insertion in the clock table above.
- The sign-off workload draws 93.26 mW at TT, over the release 1.4 target of 89.41 mW; the clock
  network takes 9.96 mW of it. The layout holds 5,219 HB delay cells, over the target of 4,360.
- The worst hold slack at sign-off is +7.5 ps (at FF in both modes, on a scan hop). The
  block's views carry no margin beyond it, so the chip's own timing of paths into and out of the
  block decides theirs.
