==========================
SOPT tracker interface
==========================

``sopt_tracker`` takes decimated symbols of sixteen subcarriers from the equalizer on four
forwarded-clock lanes, and sends one 2x2 complex correction per subcarrier and block pass to the
rotator bank. Software sets the noise covariances and the initial state, starts the tracker and
reads its state and statistics over APB3. This note gives what is seen at the ports and registers.
The arithmetic, the state order and the correction values are in the SOPT tracker specification,
and pin positions, clocks and reset lengths are in the SOPT tracker integration notes.

Every port is sampled or launched on the rising edge of its clock.

Ports
=====

Lane ports are listed once with ``k`` = 0 to 3. The edge is the side of the die that holds the
pin. Budgets are for ``func`` unless the mode is named. Lane budgets count from the rising edge at
the lane clock pin, and all others from the mean arrival of their clock's tree inside the block.
The integration notes give the pin positions and the budgets of both modes as the constraints
write them.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Budget
   * - ``lane_clk{k}``
     - in
     - 1
     - (clock)
     - north
     - 952 ps, forwarded with its lane
   * - ``lane{k}_sym[31:0]``
     - in
     - 32
     - ``lane_clk{k}``
     - north
     - input delay 300 ps min, 652 ps max, against the clock pin
   * - ``lane{k}_sc[1:0]``
     - in
     - 2
     - ``lane_clk{k}``
     - north
     - as ``lane{k}_sym``
   * - ``lane{k}_valid``
     - in
     - 1
     - ``lane_clk{k}``
     - north
     - as ``lane{k}_sym``
   * - ``lane{k}_start``
     - in
     - 1
     - ``lane_clk{k}``
     - north
     - as ``lane{k}_sym``
   * - ``coef_data[95:0]``
     - out
     - 96
     - ``core_clk``
     - south
     - output delay 340 ps max, 0 min
   * - ``coef_index[3:0]``
     - out
     - 4
     - ``core_clk``
     - south
     - as ``coef_data``
   * - ``coef_valid``
     - out
     - 1
     - ``core_clk``
     - south
     - as ``coef_data``
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_clk``
     - west
     - input delay 4 ns max, 0 min
   * - ``apb_paddr[11:0]``
     - in
     - 12
     - ``apb_clk``
     - west
     - input delay 4 ns max, 0 min
   * - ``apb_pwdata[31:0]``
     - in
     - 32
     - ``apb_clk``
     - west
     - input delay 4 ns max, 0 min
   * - ``apb_prdata[31:0]``
     - out
     - 32
     - ``apb_clk``
     - west
     - output delay 4 ns max, 0 min
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``apb_clk``
     - west
     - output delay 4 ns max, 0 min
   * - ``core_clk``
     - in
     - 1
     - (clock)
     - west
     - 952 ps in ``func``, 10 ns in ``shift``
   * - ``apb_clk``
     - in
     - 1
     - (clock)
     - west
     - 10 ns
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - west
     - synchronized in the core and in each lane domain
   * - ``apb_rst_n``
     - in
     - 1
     - asynchronous
     - west
     - synchronized in the APB domain
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - constant in each mode
   * - ``scan_en``
     - in
     - 1
     - ``core_clk``
     - west
     - 0 in ``func``, input delay 0 to 4 ns in ``shift``
   * - ``scan_in[7:0]``
     - in
     - 8
     - ``core_clk``
     - west
     - input delay 0 to 200 ps in ``func``, 0 to 4 ns in ``shift``
   * - ``scan_out[7:0]``
     - out
     - 8
     - ``core_clk``
     - west
     - output delay 0 to 4 ns in ``shift``, constant 0 in ``func``

Lane interface
==============

Lane ``k`` carries subcarriers ``4k`` to ``4k + 3``. On a rising edge of ``lane_clk{k}`` with
``lane{k}_valid`` high, the lane delivers one symbol of subcarrier ``4k + lane{k}_sc``. While
``lane{k}_valid`` is low, ``sym``, ``sc`` and ``start`` are ignored.

.. list-table:: Lane symbol
   :header-rows: 1

   * - Bits of ``lane{k}_sym``
     - Field
   * - 31:24
     - ``XI``, in-phase component of polarization X
   * - 23:16
     - ``XQ``, quadrature component of polarization X
   * - 15:8
     - ``YI``, in-phase component of polarization Y
   * - 7:0
     - ``YQ``, quadrature component of polarization Y

Each component is an 8-bit two's complement value in input units, with the 16QAM levels nominally
at -48, -16, 16 and 48. Every code is accepted.

Window
------

The lanes are SDR and centre-aligned. At the pins, data (``sym``, ``sc``, ``valid`` and ``start``)
is stable from 300 ps before to 300 ps after each rising edge of ``lane_clk{k}``, with the source
skew included. The constraints express this as an input delay of 300 ps minimum and 652 ps
maximum from the previous rising edge at the clock pin.

Traffic rules
-------------

Each subcarrier sends one symbol every 8 ns on average, so a lane is valid on about half of its
cycles. The equalizer keeps these rules on every lane, and the block relies only on these rules:

- at most four valid symbols in any eight lane clock cycles;
- at most one symbol of one subcarrier in any eight lane clock cycles;
- at least 4,096 ns (4,302 core cycles) between two block starts of one subcarrier;
- the block starts of the sixteen subcarriers lie within 200 ns of each other.

With traffic that keeps them, ``OVERFLOW_COUNT`` and ``DROP_COUNT`` stay at zero. Once a whole
set of sixteen blocks has arrived after a reset, no subcarrier is skipped and every pass writes
sixteen corrections.

These promises are made for ``MEAS_LANES`` = 4. A pass takes 16 x (512/``MEAS_LANES`` + 136)
cycles, so fewer lanes need block starts further apart. With one lane the promises hold for
block starts of one subcarrier at least 10,240 ns apart, the 1-in-80 decimation of the
requirements. Builds with two or three lanes have no such figure.

Blocks
------

A block is 512 symbols of one subcarrier, counted in order of arrival.

- A symbol with ``start`` set opens a new block of its subcarrier and is its symbol 0.
- The block is complete with its 512th symbol.
- A symbol with ``start`` clear that arrives while no block of its subcarrier is open is ignored.
- A start marker that arrives while a block is open cuts that block short. The short block is
  dropped and counted in ``DROP_COUNT[k]``, and the new block is written into the same half.
- A complete block becomes the ready block of its subcarrier. It replaces an older ready block
  that was not taken, without a count, and the writer turns to the other half of the buffer.
- If that other half is still locked by a read when the next start marker arrives, the new block
  is dropped and counted in ``DROP_COUNT[k]``. Its symbols are ignored up to the next start
  marker.
- A symbol that finds the lane FIFO full is lost and counted in ``OVERFLOW_COUNT[k]``. The block
  it belonged to then ends short or late and follows the rules above.

Block pass
==========

A pass starts when the engine is idle, initialized and running (``CTRL.run`` = 1), and at least
one subcarrier has a ready block. The pass start is cycle 0 of the deadlines. The engine handles
subcarriers 0 to 15 in order, each on the state left by the previous one.

- When it turns to subcarrier ``s``, it takes the ready block if there is one. A taken block
  locks its half until its last word has been read.
- If no block is ready, it waits until cycle ``256 + 264 s`` of the pass and then skips ``s``.
  A skipped subcarrier gets no update and no coefficient write, and is counted in
  ``SKIP_COUNT``.
- A taken subcarrier gets update 1, update 2 and one coefficient write.
- At the end of the pass ``PASS_COUNT`` increments and the pass statistics are copied to
  ``INNOV_ABS_SUM``, ``INNOV_ABS_MAX`` and ``UPDATE_MAX_CYCLES``.

A stopped lane costs at most the deadline of each of its four subcarriers and does not stall the
other lanes.

Coefficient port
================

For each subcarrier taken in a pass, ``coef_valid`` is high for one ``core_clk`` cycle after
its update 2. In that cycle ``coef_index`` holds ``s`` and ``coef_data`` holds the correction
``M`` of ``s`` computed from the state after update 2, with ``Phi = x[3] + x[4 + s]``, as the
specification's sections Correction, Sine and cosine and Matrix define it. ``coef_data`` and
``coef_index`` are defined only in cycles with ``coef_valid`` high. The port has no flow control.

.. list-table:: Coefficient word
   :header-rows: 1

   * - Bits of ``coef_data``
     - Field
   * - 11:0
     - ``M00.r``
   * - 23:12
     - ``M00.i``
   * - 35:24
     - ``M01.r``
   * - 47:36
     - ``M01.i``
   * - 59:48
     - ``M10.r``
   * - 71:60
     - ``M10.i``
   * - 83:72
     - ``M11.r``
   * - 95:84
     - ``M11.i``

Each field is a 12-bit two's complement value in Q1.10 (1024 is 1.0), saturated. The writes of
one pass come in increasing ``s``, at most one per subcarrier. With traffic that keeps the lane
rules:

- two consecutive writes of one pass are at most 512/``MEAS_LANES`` + 136 core cycles apart
  (264 with four lanes);
- for a block of subcarrier 0 that completes while the engine is initialized and running, the
  write of subcarrier 15 of the same pass comes at most 16 x (512/``MEAS_LANES`` + 136) + 26 core
  cycles after the block's last symbol at the lane pins (4,250 with four lanes).

The interval from the last write of one pass to the first of the next is not bounded by 264
cycles.

APB interface
=============

The APB3 slave runs on ``apb_clk``. Registers are 32 bits wide at byte addresses that are
multiples of 4. A transfer completes on the rising edge where ``apb_psel``, ``apb_penable`` and
``apb_pready`` are high, and ``apb_prdata`` and ``apb_pslverr`` are valid in that cycle. A
transfer with ``apb_pslverr`` high has no effect beyond the ones given below, and its read data is
0.

Registers live on one of three sides:

- APB registers are held in the APB register file and read there.
- Config registers have an APB copy, which reads back locally, and a staged copy in the core.
  Every write goes to the APB copy and is sent to the core over the configuration channel.
- Core registers are held in the core and read over the configuration channel. The core side
  samples the register once, in the cycle in which it performs the access.

The APB side keeps its own view of ``core_ready``, synchronized from the core and shown in
``STATUS``. Its synchronizer has no reset, so it follows the core through an APB reset. Outside
the resend described below, transfers behave as in this table.

.. list-table:: APB transfers
   :header-rows: 1

   * - Access
     - ``core_ready`` seen
     - Wait states
     - ``apb_pslverr``
     - Effect
   * - read of an APB or config register
     - any
     - none
     - 0
     - APB copy
   * - write of a config register
     - 1
     - until the core acknowledges
     - 0
     - APB copy and staged copy
   * - write of a config register
     - 0
     - none
     - 1
     - APB copy only, sent to the core later
   * - read of a core register
     - 1
     - until the core acknowledges
     - 0
     - value sampled by the core
   * - read of a core register
     - 0
     - none
     - 1
     - read data 0
   * - write of a read-only register
     - any
     - none
     - 0
     - ignored
   * - access to an address not in the map
     - any
     - none
     - 1
     - ignored, read data 0

The number of wait states of a transfer over the channel is not fixed. It is one request and
acknowledge round trip through a two-stage synchronizer on each side, and a transfer also waits
until the core has lowered the acknowledge of the previous one. A transfer in flight ends with
``apb_pslverr`` high as soon as the APB side sees ``core_ready`` low. The APB copy keeps the value of a
config write whatever the outcome of its transfer.

When the APB side sees ``core_ready`` rise, it sends the whole APB copy to the core in this order:
``R``, ``Q[0]`` to ``Q[19]``, ``X0[0]`` to ``X0[19]``, ``P0[0]`` to ``P0[19]`` and ``CTRL`` last.
Every APB transfer that starts during this resend waits (``apb_pready`` low) until ``CTRL`` has
been acknowledged. A read of ``STATUS`` that returns 1 therefore also means the resend is done.

While the APB domain is in reset, ``apb_pready`` is low and no transfer completes.

Register map
============

Bits not listed read 0 and ignore writes. APB and config registers are reset by ``apb_rst_n``.
The staged copy in the core resets to the same defaults with ``core_rst_n``. Core registers are
reset by ``core_rst_n`` only.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Side
     - Bits
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - APB
     - 31:0
     - 0x534F5054
     - identifier (``SOPT``)
   * - 0x004
     - ``CTRL``
     - RW
     - config
     - 0
     - 0
     - ``run``
   * - 0x008
     - ``STATUS``
     - RO
     - APB
     - 0
     - 0
     - ``core_ready`` as seen by the APB side
   * - 0x00C
     - ``R``
     - RW
     - config
     - 17:0
     - 256
     - measurement noise, unsigned
   * - 0x040 + 4i
     - ``Q[i]``, i = 0 to 19
     - RW
     - config
     - 17:0
     - 16 (``Q[4]`` 0)
     - process noise of ``x[i]``, unsigned. ``Q[4]`` reads 0, and a write is a config write that changes nothing.
   * - 0x0C0 + 4i
     - ``X0[i]``, i = 0 to 19
     - RW
     - config
     - 17:0
     - 0
     - initial ``x[i]``. ``X0[4]`` is stored and read back, but the engine always loads ``x[4]`` as 0.
   * - 0x140 + 4i
     - ``P0[i]``, i = 0 to 19
     - RW
     - config
     - 17:0
     - 4096 (``P0[4]`` 0)
     - initial ``P[i][i]``, unsigned. ``P0[4]`` reads 0, and a write is a config write that changes nothing.
   * - 0x200
     - ``ENGINE_STATUS``
     - RO
     - core
     - 1:0
     - 0
     - bit 0 initialized, bit 1 pass active
   * - 0x204
     - ``PASS_COUNT``
     - RO
     - core
     - 31:0
     - 0
     - passes completed
   * - 0x208
     - ``COEF_COUNT``
     - RO
     - core
     - 31:0
     - 0
     - coefficient writes
   * - 0x20C
     - ``SKIP_COUNT``
     - RO
     - core
     - 31:0
     - 0
     - subcarriers skipped
   * - 0x210 + 4k
     - ``DROP_COUNT[k]``, k = 0 to 3
     - RO
     - core
     - 31:0
     - 0
     - blocks dropped by the writer of lane ``k``
   * - 0x220 + 4k
     - ``OVERFLOW_COUNT[k]``, k = 0 to 3
     - RO
     - core
     - 31:0
     - 0
     - symbols lost to a full FIFO of lane ``k``
   * - 0x230
     - ``INNOV_ABS_SUM``
     - RO
     - core
     - 31:0
     - 0
     - sum of ``|y1| + |y2|`` over the last completed pass, ``y2`` after its correction,
       unsigned, saturated
   * - 0x234
     - ``INNOV_ABS_MAX``
     - RO
     - core
     - 17:0
     - 0
     - largest ``|y1|`` or ``|y2|`` of the last completed pass
   * - 0x238
     - ``UPDATE_MAX_CYCLES``
     - RO
     - core
     - 7:0
     - 0
     - longest update of the last completed pass, in core cycles
   * - 0x280 + 4i
     - ``STATE[i]``, i = 0 to 19
     - RO
     - core
     - 17:0
     - 0
     - ``x[i]``, zero-extended

All counters are 32 bits and wrap. The update length in ``UPDATE_MAX_CYCLES`` runs from the
first covariance read of the update to its last write, as the specification's per-subcarrier
loop defines it, and covers both updates.

Run and initialization
----------------------

The engine initializes when ``run`` in the staged copy has risen from 0 to 1 since the last
initialization and the engine is idle. It loads ``x = X0`` and writes ``P0`` as the diagonal of
``P`` into bank A, with row 4 at zero, using the staged ``X0`` and ``P0`` of the cycle in which
initialization starts. ``ENGINE_STATUS`` bit 0 is 0 during initialization and 1 after it until
the next core reset or initialization. While ``run`` is 0 no pass starts, and a pass in progress
when ``run`` falls completes with all its coefficient writes.

- ``R`` and ``Q`` become active at the next pass start.
- ``X0`` and ``P0`` become active at the next initialization.
- ``R`` = 0 acts as 1, because the innovation variance uses ``max(R, 1)``.
- The engine writes ``usat17(P0)``, so a value of 2^17 or more acts as 2^17 - 1.

Scan and test ports
===================

``test_mode`` selects the mode and is held constant in each. ``func`` has ``test_mode`` = 0 and
``scan_en`` = 0. ``shift`` has ``test_mode`` = 1, with ``core_clk`` as the only clock (100 MHz)
for every flop, lane and APB flops included, and ``scan_en`` free.

- With ``scan_en`` = 1, each of the eight chains shifts from ``scan_in[i]`` to ``scan_out[i]`` on
  the rising edge of ``core_clk``. With ``scan_en`` = 0 the flops capture their functional data.
- ``scan_out`` is the last flop of its chain ANDed with ``test_mode``, so it is constant 0 in
  ``func``.
- With ``test_mode`` at 1 and ``scan_en`` at 0 the block works as in functional mode, with every lane receiver and the APB side clocked from ``core_clk``.

Chain lengths are set when the chains are stitched by location after global placement. The
integration notes give the lengths of the layout, and a chain shifts once per flop.

Ports during reset
==================

- While its lane is in reset, a lane FIFO accepts no symbol. The lane leaves reset a few lane
  clock cycles after ``core_rst_n`` rises, through its own synchronizer.
- While the core domain is in reset, ``coef_valid`` is low. It is low from the fourth
  ``core_clk`` edge after ``core_rst_n`` falls until the first coefficient write after the next
  initialization.
- While the APB domain is in reset, ``apb_pready`` is low.

Concurrent requests
===================

The table gives the outcome wherever two requests meet on one address or resource. Where the
order is free, both outcomes are legal and a check must accept either.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - lane write and stream read on one buffer SRAM in one cycle
     - The write wins the port. The group's read sequencer repeats the read in the next cycle, so
       no word is lost and every word reaches the lanes once. The order of the words is free,
       because the lanes only sum. The collision changes no result.
   * - new block and a half locked by a read
     - The writer never writes a locked half. A block that would need it is dropped and counted
       in ``DROP_COUNT[k]``.
   * - block completes in the cycle in which the engine takes that subcarrier's ready block
     - Order free. If the older block is taken, the new one stays ready for the next pass. If the
       new one is taken, the older one is forgotten.
   * - block becomes ready in the deadline cycle of its subcarrier
     - Order free. The block is taken, or the subcarrier is skipped.
   * - ``STATE[i]`` read while the engine updates
     - The read returns ``x[i]`` as the last event left it, which is update 2 of the last
       completed subcarrier, an initialization (``X0[i]``) or a core reset (0). Each ``STATE``
       register is a separate sample, so a set of reads can mix subcarriers.
   * - statistics read at the end of a pass
     - The read returns the value of either pass. Each register is sampled once, so a set of reads
       can mix passes.
   * - counter read while it increments
     - The read returns either value. The counter is sampled once, so all 32 bits come from one
       cycle.
   * - ``X0`` or ``P0`` written while running
     - The staged copy changes at once, and the value takes effect only at the next
       initialization. A read returns the new value from the APB copy.
   * - ``R`` or ``Q`` written near a pass start
     - A write that the core performs before the pass start cycle applies to that pass, and any
       later write applies to the next. Every update of one pass uses the same ``R`` and ``Q``,
       so the order within a pass is fixed. A set of writes can straddle a pass start.
   * - ``run`` cleared during a pass
     - The pass completes, with all its coefficient writes. No new pass starts.
   * - ``run`` set while a pass or initialization is in progress
     - Initialization starts when the engine is idle, with the staged ``X0`` and ``P0`` of that
       cycle.
   * - core reset during a channel transfer
     - The APB side sees ``core_ready`` fall, lowers ``req`` and ends the transfer with
       ``apb_pslverr`` high. A config write stays in the APB copy and reaches the core in the
       resend. After the reset the core accepts a request only after it has seen ``req`` low.
   * - APB reset during a channel transfer
     - The transfer is abandoned and ``req`` resets to 0. The core drops ``ack`` after it has seen
       ``req`` low, and the APB side raises the next ``req`` only after it has seen ``ack`` low. A
       write the core already performed is overwritten by the defaults in the resend.
   * - core reset during the resend
     - The resend stops, and starts again from ``R`` when ``core_ready`` rises. Waiting APB
       transfers proceed by the ``core_ready`` = 0 rules.
   * - APB transfer during the resend
     - The transfer waits until ``CTRL`` has been acknowledged.
   * - APB transfer in the first cycle after the APB reset ends
     - The register file is at its defaults. If ``core_ready`` is seen high, the resend starts in
       that cycle, and the transfer waits for it, as does a transfer held through the reset.
       Otherwise the transfer is served with ``core_ready`` seen as 0.
   * - lane symbol during the reset of its lane
     - The symbol is not accepted and not counted. After the reset a block opens only at a start
       marker.
   * - core reset during a pass
     - The pass is abandoned without further coefficient writes. Buffered blocks are forgotten,
       and the counters and statistics return to 0.
