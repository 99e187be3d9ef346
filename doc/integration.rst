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
report of data and clock spread and window slack at SS and FF from extracted parasitics.

Pins
====

``W`` is the die width. The outline fixed at RTL freeze is 672.30 x 112.05 um (62% starting
utilization of the frozen netlist). Positions are measured from the west edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Position
   * - north
     - ``lane_clk{k}``, ``lane{k}_sym[31:0]``, ``lane{k}_sc[1:0]``, ``lane{k}_valid``,
       ``lane{k}_start``, k = 0 to 3
     - 4 x 37
     - group ``k`` centred at x = (2k+1)W/8, lane 0 westmost, ``lane_clk{k}`` in the middle of
       its group
   * - south
     - ``coef_data[95:0]``, ``coef_index[3:0]``, ``coef_valid``
     - 101
     - centred at x = W/2
   * - west
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``,
       ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - 81
     - west edge, with the APB slave behind them
   * - west
     - ``core_clk``, ``apb_clk``, ``core_rst_n``, ``apb_rst_n``, ``test_mode``, ``scan_en``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
     - 22
     - west edge, ``core_clk`` at its middle
   * - east
     - none
     - 0
     -

At the die width of 672.30 um the lane groups are centred at 84.0, 252.1, 420.2 and 588.3 um. Each lane
receiver sits directly under its group, with its 36 capture flops in one row and one input buffer
per pin at equal distance.

Equalizer lanes
===============

The lanes are SDR and centre-aligned. At the pins, the 36 data pins of lane ``k`` are stable from
300 ps before to 300 ps after each rising edge of ``lane_clk{k}``, source skew included. We meet
this window at SS and FF with at most 40 ps per lane for the spread of pin-to-capture delay over
the 36 bits plus the spread of capture clock arrival.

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
   * - at least 4,096 ns (4,302 core cycles) between two block starts of one subcarrier
     - blocks arrive faster than passes, so ready blocks are replaced before they are taken, or
       new blocks are dropped (``DROP_COUNT[k]``)
   * - the block starts of the sixteen subcarriers within 200 ns of each other
     - late subcarriers miss their deadlines and are skipped (``SKIP_COUNT``)
   * - a block opens with ``start`` and carries 512 symbols of its subcarrier
     - a block cut short by the next start is dropped (``DROP_COUNT[k]``)
   * - data inside the window
     - wrong data is captured, and nothing counts it

A lane whose clock stops costs only its own four subcarriers, which are skipped at their
deadlines. The other lanes go on.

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

The ``core_clk`` tree is designed for at most 60 ps of skew and 380 ps of insertion; the routed
layout misses both (the README's targets give the measured figures). The lane trees are local to each receiver and the APB tree to the west end.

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
     - 4 ``apb_clk`` cycles
     - the APB domain

The 32 core cycles cover the synchronizers of the core and of each lane (at most 3 cycles to
assert), the deepest pipeline that is cleared while reset is held (the lanes' 8 stages, the read
mux's 6 and the engine pipeline), and a margin of two cycles for lane clocks of unknown phase.
The 3 ``apb_clk`` cycles let the APB side see ``core_ready`` fall through its synchronizer, so a
core reset always ends a configuration transfer in flight.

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
- No chain ends on the first stage of a synchronizer.
- ``scan_out`` is ANDed with ``test_mode``, so it is constant 0 in ``func``.

Power
=====

The supplies are ``VDD`` and ``VSS``. The chip feeds them at bump positions on M9, 50 um apart per
rail. M8 and M9 carry a power mesh, and signals route on M1 to M7 only. Inside the block, M1 and
M2 carry the rails, M5 straps and sparse M6 straps cross the logic and reach the SRAM supply pins
on M4, and sparse M7 straps join them to the mesh.

The static IR drop is at most 2% per rail. For IR we take 0.6 mW per buffer SRAM and 2.5 mW per
covariance SRAM. Both SRAMs have a typical-only timing and power view, so every figure that rests
on them is an estimate.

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
of the flow, and ``make handoff-check`` reads every view back. ``MANIFEST.txt`` beside them
lists each view with its source and its SHA-256.

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Corner or mode
   * - ``sopt_tracker.gds``
     - layout of the block with the cell layouts merged in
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
   * - ``sopt_tracker.spef``
     - parasitics extracted from the routed layout
     - one set of extraction rules
   * - ``sopt_tracker_func.sdc``, ``sopt_tracker_shift.sdc``
     - constraints of the block
     - ``func``, ``shift``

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
model took the SS minimum period of every clock (951 ps for ``core_clk``, against 646 ps from
its own session).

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

The kit has one set of extraction rules, so one SPEF serves every corner. The timing models and
the constraints were written on the same SPEF. A driver without a load has no wire and so no
parasitics: on the first routed layout these are 427 drivers, the unused carry and sum outputs of
adder cells and the 76 unused read data bits of each covariance SRAM. Every driver with a load
is annotated.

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

The GDS holds the SRAMs as empty cells, because the kit ships only their abstracts. The chip's
layout merge must put in their layout.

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
     - its one top cell is ``sopt_tracker``, and no cell but the SRAMs is empty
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
     - no driver with a load is left without parasitics
   * - SDC
     - OpenSTA, on the netlist
     - it reads with no warning and defines the clocks of its mode

``make handoff-check-fault`` puts one fault into a copy of each view (a second top cell in the
GDS, the ``coef_valid`` pin out of the LEF, the SS model cut in half, a cell that no library
has in the netlist, the first net out of the SPEF, and a port that does not exist in the
``func`` constraints). It passes only when each check fails and names its fault.
