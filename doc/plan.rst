=====================================
SOPT tracker specification
=====================================

The SOPT tracker follows the polarization state and the phase of one wavelength of a 400G
digital-subcarrier receiver. Sixteen 4 GBd DP-16QAM subcarriers leave the equalizer, which
forwards every 32nd symbol of each one to this block over four forwarded-clock lanes. We buffer
512-symbol blocks of every subcarrier in SRAM, measure each subcarrier against the current state
in four measurement lanes, apply two sequential scalar Kalman updates per subcarrier, and send
each subcarrier's 2x2 complex correction to the rotator bank.

The block is one flat level, ``sopt_tracker``, in ASAP7 at 1.05 GHz (952 ps). It holds 16
``fakeram_256x128`` buffer SRAMs and 2 ``fakeram7_64x256`` covariance SRAMs. Ports and registers
are in the interface description, and pins, clocks and the rules that the equalizer keeps are in
the integration notes.

Units
=====

.. list-table::
   :header-rows: 1

   * - Module
     - Copies
     - Function
   * - ``lane_rx``
     - 4
     - capture row of 36 flops on the lane clock, 4-entry asynchronous FIFO with Gray pointers,
       lane reset synchronizer
   * - ``buf_writer``
     - 4
     - packs four symbols per word for the lane's four subcarriers, block and half tracking
   * - ``buf_read_mux``
     - 1
     - port arbitration (a write wins), one read sequencer per group with retry, registered
       16:1 x 128-bit read mux along the strip
   * - ``block_sequencer``
     - 1
     - pass start, subcarrier order, deadlines and skips, the start of each loop step
   * - ``meas_lane``
     - ``MEAS_LANES`` (4)
     - derotation, 16QAM slicer, error and Jacobian products, per-lane sums
   * - ``meas_accum``
     - 1
     - sum over lanes, innovation and Jacobian rows of both measurements
   * - ``update_engine``
     - 1
     - 20-term state, covariance passes over two SRAMs, gains, state update
   * - ``recip``
     - 1
     - seed table and one Newton iteration
   * - ``coef_writer``
     - 1
     - state to 2x2 complex correction, for the lanes and for the south port
   * - ``apb_regs``
     - 1
     - APB3 slave, register file, request side of the configuration channel
   * - ``cfg_core``
     - 1
     - core side of the configuration channel, staged and active configuration, statistics
   * - wrappers
     -
     - ``buf_sram``, ``cov_sram``, ``clock_gate``, ``clock_mux``, ``sync_2ff``

``MEAS_LANES`` is a parameter of ``sopt_tracker`` (1 to 4). A block pass takes
16 x (512/``MEAS_LANES`` + 136) cycles, so only 4 meets the block time. With fewer lanes each
measurement lane takes several slots of the buffer word in turn.

Numbers and formats
===================

All values are two's complement unless marked unsigned. ``>>`` is an arithmetic shift right,
which rounds toward minus infinity. ``satN(v)`` clamps ``v`` to the range of an N-bit signed
number, ``usatN(v)`` to ``[0, 2^N - 1]``. Sums are formed exactly and then shifted and
saturated once.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Unit
   * - symbol component (I or Q of one polarization)
     - 8
     - input unit, 16QAM levels nominally at -48, -16, 16 and 48
   * - state term ``x[i]``
     - 18
     - binary angle, 2^18 per turn (2 pi / 2^18 rad), wraps
   * - Jacobian entry ``h``
     - 18
     - Q3.14 (16384 is 1.0), saturated
   * - innovation ``y``
     - 18
     - state LSB, saturated
   * - covariance entry ``P``, ``Q``, ``R``, ``P0``
     - 18
     - 16 state LSB squared, saturated; ``R`` is unsigned, ``Q`` and ``P0`` are unsigned and
       apply to the diagonal
   * - gain ``k``
     - 18
     - Q3.14, saturated
   * - correction entry
     - 12
     - Q1.10 (1024 is 1.0), saturated
   * - sine and cosine
     - 17
     - Q1.14

State order: ``x[0]`` to ``x[2]`` are the rotation angles theta1 to theta3, ``x[3]`` is the
common phase phi, and ``x[4 + s]`` is the phase offset psi of subcarrier ``s``. Subcarrier 0's
offset ``x[4]`` is the phase reference: its value, its row and column of P and its ``Q`` stay
zero. The active set of subcarrier ``s`` is ``A(s) = {0, 1, 2, 3, 4 + s}``.

Symbol and word formats
-----------------------

A lane symbol is ``{XI, XQ, YI, YQ}``, with ``XI`` in bits 31:24 and ``YQ`` in bits 7:0. A
buffer word holds four symbols of one subcarrier. Symbol ``n`` of a block (0 to 511) is in word
``n >> 2``, bits ``32(n & 3) + 31`` to ``32(n & 3)``. Words 0 to 127 of a buffer SRAM are half 0,
words 128 to 255 half 1, so the address is ``{half, n[8:2]}``. Slot ``j`` of each word goes to
measurement lane ``j``.

Correction
==========

The correction of subcarrier ``s`` is ``M = exp(j Phi) R3 R2 R1`` with ``Phi = x[3] + x[4 + s]``
(modulo 2^18), ``R1 = diag(exp(-j theta1), exp(j theta1))``,
``R2 = [[cos theta2, -j sin theta2], [-j sin theta2, cos theta2]]`` and
``R3 = [[cos theta3, -sin theta3], [sin theta3, cos theta3]]``. The lanes derotate with
``z = M r``, where ``r = (rx, ry)`` is the received dual-polarization symbol.

Sine and cosine
---------------

For an 18-bit angle ``a``, ``i = a[17:8]`` and ``f = a[7:0]``. The table value is
``T(i) = q(i[7:0])`` in quadrant 0, ``q(256 - i[7:0])`` in quadrant 1, ``-q(i[7:0])`` in
quadrant 2 and ``-q(256 - i[7:0])`` in quadrant 3 (quadrant ``i[9:8]``), with
``q(k) = round(16384 sin(2 pi k / 1024))`` for ``k`` = 0 to 256, rounded half away from zero.
``S(i) = T(i)`` and ``C(i) = T(i + 256)`` (``i + 256`` modulo 1024). Then::

    g     = (f * 51472) >> 8
    sin_a = S(i) + ((C(i) * g) >> 23)
    cos_a = C(i) - ((S(i) * g) >> 23)

Matrix
------

With ``p(a, b) = (a * b) >> 14`` and ``c1, s1`` the cosine and sine of ``x[0]`` (likewise
``c2, s2`` of ``x[1]``, ``c3, s3`` of ``x[2]``, ``cp, sp`` of ``Phi``), complex values written
``(real, imaginary)``::

    ss = p(s2, s1)    sc = p(s2, c1)    cc = p(c2, c1)    cs = p(c2, s1)
    V00 = (cc, -cs)   V01 = (ss, -sc)   V10 = (-ss, -sc)  V11 = (cc, cs)
    U0k = (p(c3, V0k.r) - p(s3, V1k.r), p(c3, V0k.i) - p(s3, V1k.i))      k = 0, 1
    U1k = (p(s3, V0k.r) + p(c3, V1k.r), p(s3, V0k.i) + p(c3, V1k.i))
    Mik = (p(cp, Uik.r) - p(sp, Uik.i), p(cp, Uik.i) + p(sp, Uik.r))
    field = sat12(Mik.part >> 4)

``U`` depends only on ``x[0..2]``. The coefficient word and the lanes' correction both use the
packing ``{M11.i, M11.r, M10.i, M10.r, M01.i, M01.r, M00.i, M00.r}``, with ``M00.r`` in bits
11:0 and ``M11.i`` in bits 95:84.

Measurement
===========

Each lane computes, for each symbol ``r`` of its slot::

    zx = sat12((Re/Im of M00 rx + M01 ry) >> 8)       (exact sum of four 12 x 8 products)
    zy = sat12((Re/Im of M10 rx + M11 ry) >> 8)

so ``z`` is in quarter input units. The slicer maps each real component ``v`` of ``zx`` and
``zy`` to ``d = 3`` for ``v >= 128``, 1 for ``0 <= v < 128``, -1 for ``-128 <= v < 0`` and -3 for
``v < -128``. With ``dx = slice(zx)`` and ``dy = slice(zy)``::

    Ax = conj(dx) zx    Bx = conj(dx) zy    Ay = conj(dy) zy    By = conj(dy) zx

Each lane sums the eight parts ``AXR, AXI, BXR, BXI, AYR, AYI, BYR, BYI`` over its symbols in
22 bits at four lanes, and in 23, 23 and 24 bits at three, two and one lanes, so that no overflow
is possible (``|part| <= 12288``). ``meas_accum`` adds the four lanes into
24-bit totals, also exact.

Each subcarrier gives two scalar measurements. Each is a statistic ``g`` that is zero at the true
state, with ``y = -g`` and ``h`` the first-order change of ``g`` with each state term, taken with
the rotation applied on the left (exact at theta2 = theta3 = 0). Measurement 1 is the common phase
error of both polarizations. Measurement 2 alternates by ``s mod 3`` between the differential
phase error and the two cross-polarization correlations, so that every common term is observed
by every block and each offset by its own subcarrier.

.. list-table:: Statistics and Jacobian sums (before scaling)
   :header-rows: 1

   * - Measurement
     - ``g``
     - ``h[theta1]``
     - ``h[theta2]``
     - ``h[theta3]``
     - ``h[phi]`` and ``h[psi_s]``
   * - 1
     - ``AXI + AYI``
     - ``AYR - AXR``
     - ``-(BXR + BYR)``
     - ``BYI - BXI``
     - ``AXR + AYR``
   * - 2, ``s mod 3 = 0``
     - ``AYI - AXI``
     - ``AYR + AXR``
     - ``BXR - BYR``
     - ``BXI + BYI``
     - ``AYR - AXR``
   * - 2, ``s mod 3 = 1``
     - ``BXI + BYI``
     - ``BXR - BYR``
     - ``-(AXR + AYR)``
     - ``AXI - AYI``
     - ``BXR + BYR``
   * - 2, ``s mod 3 = 2``
     - ``BXR - BYR``
     - ``-(BXI + BYI)``
     - ``AXI - AYI``
     - ``AXR + AYR``
     - ``BYI - BXI``

Scaling: each Jacobian entry is ``h = sat18(sum >> 4)``, and ``y = sat18((-g * 20861) >> 17)``
(the factor is 1 / (2 pi) in Q17, which turns a phase in radians times ``h`` into state LSB).
For ``s = 0`` the ``psi`` entry of both rows is forced to zero. The rows are indexed over
``A(s)`` in the order theta1, theta2, theta3, phi, psi_s.

Kalman update
=============

Each subcarrier runs update 1 with ``(h1, y1)`` and then update 2 with ``(h2, y2)``. ``P`` is
symmetric and stored as its upper triangle. Entry ``(i, j)``, ``i <= j``, has the row-major index
``n`` over ``(0,0), (0,1) ... (0,19), (1,1) ... (19,19)``, and is held in word ``n div 10``, bits
``18(n mod 10) + 17`` to ``18(n mod 10)``, of a covariance SRAM. The 21 words occupy addresses 0
to 20. The two banks A and B alternate: update 1 reads the bank that holds ``P`` and writes
``P'`` into the other, and update 2 reads ``P'`` there and writes ``P''`` back.

Predict step: in the first update of each block pass, each diagonal entry is read as
``usat17(P[i][i] + Q[i])`` (``Q[4] = 0``) before any other use, so the written result includes it.
Every term is a random walk, so the transition is the identity.

One update, for all ``i`` in 0 to 19 and ``j`` in ``A(s)``::

    u[i]  = sat18((sum over j of P[i][j] * h[j]) >> 14)
    q     = (sum over j of h[j] * u[j]) >> 14
    s_var = usat24(max(q, 0) + max(R, 1))
    r, n  = recip(s_var)
    k[i]  = sat18((u[i] * r) >> (n + 2))
    x[i]  = (x[i] + ((k[i] * y) >> 14)) mod 2^18
    P'[i][j] = sat18(P[i][j] - ((k[i] * u[j]) >> 14))      for every i <= j of the triangle
    P'[i][i] = max(P'[i][i], 0)

``u[4]`` and ``k[4]`` are zero because row 4 of ``P`` stays zero. ``s_var`` includes ``R``: the
floor of ``h^T P h`` at zero guards against a sum made negative by rounding.

Update 2 corrects its innovation first, because the lanes measured both rows at the state before
update 1::

    c  = sat18((sum over j of h2[j] * k1[j]) >> 14)
    y2 = sat18(y2 - ((c * y1) >> 14))

Range of the noise settings
---------------------------

The 18-bit covariance at 16 LSB squared per unit sets a floor on ``R`` and ``Q``. With ``R`` = 64
and ``Q`` = 16 the steady-state entries shrink to a few LSB, ``P`` stops being positive definite
within two blocks, and the entries then saturate. The model's 100,000-block runs stay bounded at
``R`` = 256 with ``Q`` = 16 (the reset values), at the workload's ``R`` = 2333, and at ``R`` = 20000
with ``Q`` = 4096. ``u`` saturates when ``P0`` exceeds about 26,000 on the phase terms, because
``h`` is about 2.5 there. Software must keep ``R`` at 256 or more, ``Q`` at 16 or more on every
term but ``Q[4]``, and ``P0`` at 26,000 or less. Smaller values are accepted, and the filter then
loses precision.

Reciprocal
----------

``recip(s)`` for ``1 <= s < 2^24``: ``n`` is the bit length of ``s`` (``2^(n-1) <= s < 2^n``).
The mantissa is ``m = s << (18 - n)`` for ``n <= 18``, else ``s >> (n - 18)``, so
``2^17 <= m < 2^18``. The seed is ``r0 = T[(m >> 10) & 127]`` with
``T[i] = round(2^34 / (2^17 + 1024 i + 512))``. One Newton step gives::

    t  = m * r0
    c  = 2^35 - t
    r  = usat18((r0 * (c >> 17)) >> 17)

so that ``1 / s`` is about ``r * 2^-(16 + n)``.

Statistics
----------

Over each block pass the engine keeps the sum of ``|y1| + |y2|`` (``y2`` after its correction,
32-bit unsigned, saturated), the largest ``|y|`` (18-bit) and the largest update length in cycles.
At the end of a pass they are copied to the readable registers.

Per-subcarrier loop
===================

Subcarriers are processed in order 0 to 15 within a pass, each on the state left by the previous
one. The steps of one subcarrier follow each other without overlap:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Notes
   * - lanes' correction for ``s``
     - hidden
     - computed from the state after the previous update 2, or at pass start
   * - stream 128 words
     - 128 + latency + retries
     - a write to the SRAM under read wins its port, and the group sequencer repeats the read
   * - lane drain and lane sum
     - about 9
     - derotate, slice and error, products, sums
   * - update 1
     - at most 60
     - from its first covariance read to its last write, ``x'`` and ``u2``, ``s2`` registered
   * - update 2
     - at most 60
     - from the first read of its write pass to its last write and ``x''`` registered
   * - port correction for ``s``
     - hidden
     - computed from ``x''`` while the next subcarrier streams

The stage tables of both updates, with cycle numbers, are in the update engine section.
An assertion in ``update_engine`` fires on any update over 60 cycles. The budget per subcarrier
is 264 cycles (16 x 264 = 4,224 against 4,250). A pass that starts late in its set's window,
when ``run`` rises then, needs at most 250 cycles a subcarrier, so that the block time holds and
its reads end before the next round but one starts. The bench measures about 244 (a block time of
3,898 cycles over 16).

Blocks and rates
================

Lane ``k`` carries subcarriers ``4k`` to ``4k + 3``, chosen by its 2-bit index. The equalizer
keeps these rules on every lane:

- at most four valid symbols in any eight lane clock cycles;
- at most one symbol of one subcarrier in any eight lane clock cycles;
- at least 4,096 ns (4,300 core cycles) between two block starts of one subcarrier;
- each block start is followed by the 511 further symbols of its block before the next start of
  its subcarrier;
- the sixteen subcarriers' blocks start within 200 ns of each other, and their 512th symbols
  also lie within 200 ns of each other.

A block of subcarrier ``s`` starts at a symbol with ``start`` set and is complete with its 512th
symbol. A symbol with ``start`` clear that arrives while no block is open is ignored. A start
marker that arrives before the 512th symbol cuts the open block short: that block is dropped and
counted, and a new block starts in the same half. A completed block becomes the subcarrier's
ready block, replacing an older ready block that was not taken, and the writer moves to the other
half. If that half is locked by a read in progress when the next start marker arrives, the new
block is dropped and counted.

Block pass
----------

The sequencer groups blocks into sets by their starts as it sees them, a start being a start
marker that opens a block, including one that cuts a block short. A start at least 4,064 cycles
after the start that opened the current set opens a new set, and every block belongs to the set
in which it started. The starts of one round lie within 200 ns, 212 cycles with the lanes'
crossings, and each subcarrier starts again at least 4,096 ns (4,300 cycles at 1.05 GHz) after
its own start. The next round's first start therefore comes at least 4,088 cycles after the
current set's opening start, even when a leading lane misses a round and the set was opened by a
lane that starts 212 cycles later. The gap of 4,064 leaves 24 cycles below that. A lane that
starts less than 4,064 cycles after a set opened joins it and costs only its own subcarriers; one
that starts later (out of the rules) opens the next set and can cost the others subcarrier 0.
The gap and the window below are set for four measurement lanes and their block rate.

A set that no pass has served is eligible while it is the newest set and for 256 cycles after the
next set opens. A set's last block completes before its subcarrier's next start, at most 210
cycles after the next set opens, so 256 keeps every block of a set in time for its pass. A pass
starts when the engine is idle, initialized and running, and a complete block of an eligible set
is ready. It serves that set (the older one if blocks of two are ready), and it is cycle 0 of the
deadlines. Subcarrier ``s`` has the deadline ``256 + 264 s`` cycles. When the sequencer turns to
``s``, it takes the ready block if it belongs to the pass's set. If there is none, it waits for
one until the deadline, and then skips ``s``: no update and no coefficient write, and the skip is
counted. A taken block locks its half until its last word has been read.

Blocks of a set that its pass did not take, blocks of a set that left its window unserved, and
blocks of the set two before a new one are discarded: they are never taken and lock no half. A
pass thus starts at the first completion of its set, or, when ``run`` rises while a complete set
is eligible, as soon as the engine has initialized. A set that completed before that, or a block
that a lane completes late after a stop, starts no pass, so the passes stay in step with the
sets. A stopped lane costs at most the deadline of each of its four subcarriers, and cannot stall
the other lanes. Configuration that takes effect at a block boundary is applied at pass start.

Clocks, resets and modes
========================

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
   * - shift
     - ``core_clk`` pin at 100 MHz
     - 10 ns
     - 30 ps, 10 ps

All clocks are asynchronous to each other. Every flop is reset synchronously from a two-stage
synchronizer in its own domain: ``core_rst_n`` feeds the core domain and, through one
synchronizer per lane, the write side of each ``lane_rx``; ``apb_rst_n`` feeds the APB domain.
Each domain's reset is ORed into every clock gate enable of that domain. In the core domain
the synchronizer drives one distribution register per unit, all of equal depth, so the core flops
and gate enables enter reset at most 4 ``core_clk`` cycles after ``core_rst_n`` falls and leave it
4 cycles after it rises.

Minimum reset lengths
---------------------

``core_rst_n`` must stay low for at least 32 ``core_clk`` cycles and at least 3 ``apb_clk`` cycles
(30 ns), with every lane clock running. ``apb_rst_n`` must stay low for at least 4 ``apb_clk``
cycles and at least 9 ``core_clk`` cycles. The 32 core cycles cover the 2-stage synchronizers of
the core and of each lane (at most 3 cycles to assert), the deepest pipeline that must be cleared
while reset is held (the lanes' 8 stages, the read mux's 6 and the engine's pipeline, each cleared
in one cycle once reset reaches it), and a margin of two for lane clocks of unknown phase. The 3
``apb_clk`` cycles let the APB side see ``core_ready`` fall through its 2-stage synchronizer, so
that a core reset always ends every transfer in flight on the configuration channel. With the APB
side on ``core_clk`` (test mode), the core's acknowledge of a request that the reset abandons
reaches the APB side's logic 7 cycles after the last edge at which ``req`` can be high
(synchronizer, capture, access, ``ack``, and the APB side's synchronizer), and the APB side must
not leave reset before it, or it takes that acknowledge for the first request of the resend. The 9
cycles add a margin of two, and at 100 MHz the 4 ``apb_clk`` cycles cover them.

Reset of one domain alone
-------------------------

- ``core_rst_n`` alone: every core and lane flop is reset, the FIFOs are emptied, blocks in the
  buffers are forgotten, coefficient writes stop and ``coef_valid`` is low. The APB side sees
  ``core_ready`` fall, ends an access to a core register with ``PSLVERR``, and holds its register
  file. When ``core_ready`` rises it sends every configuration register again, the control
  register last. The engine waits for ``run`` before it initializes, so it starts from the
  programmed initial state.
- ``apb_rst_n`` alone: the APB register file returns to its defaults and is sent to the core
  again once the APB side sees ``core_ready``. ``run`` is then 0, so the engine finishes the pass
  in progress and stops. Blocks that arrive meanwhile are buffered and replaced. Software must
  program the block again and set ``run``.

While a domain is in reset its port accepts no transfer: ``apb_pready`` is low while the APB
domain is in reset, the lane FIFOs accept no symbol while their write side is in reset, and the
coefficient port is idle.

Configuration channel
---------------------

Every APB access to a register that lives in the core domain crosses on one four-phase request
and acknowledge channel. The APB side puts the address, the write flag and the write data into
holding registers, then raises ``req``. The core side, after its 2-stage synchronizer, performs
the access once and holds the read data while it raises ``ack``. The APB side, after its
synchronizer, completes the APB transfer with the read data and lowers ``req``, and the core
lowers ``ack``. Both ``req`` and ``ack`` reset to 0. After a core reset the core side accepts a
request only after it has seen ``req`` low. The APB side lowers ``req`` and ends the transfer with
``PSLVERR`` whenever its synchronized ``core_ready`` is low.

The core side holds two copies of the configuration. A write updates the staged copy at once.
The staged ``R`` and ``Q`` become active at the next pass start. The staged initial state and
``P0`` become active when the engine initializes. The engine initializes when ``run`` goes from 0
to 1 in the staged copy: it loads ``x = X0`` (with ``x[4] = 0``), writes ``usat17(P0)`` (diagonal, row 4 zero) into bank A
and then accepts passes. While ``run`` is 0 no pass starts.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - FIFO write and read pointers (Gray)
     - two-stage synchronizer in each direction
   * - FIFO words
     - qualified by the synchronized write pointer
   * - lane write side reset done, to core
     - two-stage synchronizer
   * - FIFO overflow, to core
     - two toggles, one for overflows in even and one in odd lane cycles, each through a
       two-stage synchronizer
   * - ``req`` to core, ``ack`` and ``core_ready`` to APB
     - two-stage synchronizer
   * - request address and data, acknowledge read data
     - qualified by ``req`` and ``ack``, with no reset, so that a reset of their own side leaves
       them as the other side may still take them
   * - ``core_rst_n`` and ``apb_rst_n``
     - reset synchronizer in every domain

Modes
-----

- ``func``: ``test_mode`` = 0 and ``scan_en`` = 0.
- ``shift``: ``test_mode`` = 1, and ``scan_en`` free with a 4 ns input budget, so that the shift
  and the capture paths are both timed at 10 ns. A ``clock_mux`` in front of each lane tree and
  the APB tree selects ``core_clk`` when ``test_mode`` is 1. The scan ports have budgets of 0 to
  4 ns from the mean ``core_clk`` arrival. The functional inputs are driven by the tester, which
  changes them no sooner than 1 ns and no later than 4 ns after a shift clock edge, and the
  functional outputs have 0 to 4 ns.

Every flop is a scan flop. Clock gates (``clock_gate``, an ICG whose test enable is ``scan_en``)
are used per subcarrier packer, per measurement lane, per update engine stage and per register
group. There are 8 scan chains from ``scan_in[7:0]`` to ``scan_out[7:0]``, stitched by location
after global placement. In the RTL each ``scan_out`` bit is ``scan_in`` of the same chain ANDed
with ``test_mode``. The stitched flops go between the two, so ``scan_out`` stays constant in
``func``.

The scan ports sit together on the west edge. Every chain starts on the ``core_clk`` flop nearest
to its ``scan_in`` and ends on the one nearest to its ``scan_out``, so that the ``func`` budget of
``scan_in`` is timed against ``core_clk`` over a short wire. Neither end is a synchronizer's first
stage or a lane capture flop. Between its ends a chain takes one of eight bands of the strip, of
equal flop count from south to north. It runs east along the south half of its band and back west
along the north half, in columns of 3 um taken up and down in turn. A lane or APB tree joins a
chain in one piece between two ``core_clk`` flops, with a lockup latch at each side. No
synchronizer's first stage stands in front of a lockup latch, since its output must reach its
second stage alone.

Once the clock tree stands, and before any timing repair, every chain is ordered again by clock
leaf. A hop between flops on different branches of the tree needs hold delay cells for the skew
and the derated clock path that the two do not share, in ``shift`` and also in ``func``, where the
scan input is checked for hold. Each chain keeps its own flops and both ends. Its ``core_clk``
flops are grouped by the trunk tap above them, and the groups are shared between the run east and
the run back west. Below a tap, the flops of one leaf follow one another, then the other leaves
of the same level-1 cell (a clock gate copy or a stand-in buffer), and each group is entered at
its member nearest to the walk. A stretch of the walk is then turned round wherever that shortens
it and keeps the class of the hops at its ends. The lane and APB pieces are joined again between
two ``core_clk`` flops of different leaves, where they add the least wire, and the lockup latches
are built anew. The stage checks every chain against the netlist before and after, and stops on
a miss.

Update engine
=============

The engine has 22 multipliers: 20 shared lanes of 18 x 19 bits, which take the gather products,
the write-pass products ``k[i] u[j]`` and the short vector products in turn, and two inside
``recip``. Every operand and product is registered. A first version with the planned 46
multipliers came to 69,500 cells in trial synthesis, against about 50,000 for this one, at the
same update lengths.

Update 1 starts with its first covariance read (step 0) and ends when ``x'`` is registered, the
last word of ``P'`` is written and ``s2`` is registered. Update 2 starts with the first read of
its write pass and ends when ``x''`` is registered and the last word of ``P''`` is written.
``upd_start`` is step -1.

.. list-table:: Update 1 (steps 0 to 58, 59 cycles)
   :header-rows: 1

   * - Step
     - Work
   * - 0 to 20
     - read bank A, words 0 to 20
   * - 1 to 21
     - words arrive, predict on the diagonal in the first update of a pass, psi row and the
       common 4 x 4 block captured, gather operands loaded
   * - 2 to 13
     - gather products and common sums
   * - 21 to 23
     - psi products, ``u1`` registered
   * - 24 to 25
     - ``h1^T u1`` products, ``s1`` registered
   * - 26 to 28
     - reciprocal
   * - 29 to 31
     - ``u1 r`` products, ``k1`` registered
   * - 31 to 51
     - read bank A again for the write pass
   * - 32 to 34
     - ``k1 y1`` and ``h2^T k1`` products, ``x'`` registered (33), ``c`` registered (34)
   * - 33 to 54
     - ``k1[i] u1[j]`` products, ``P'`` computed and captured for the ``u2`` gather
   * - 35 to 55
     - write ``P'`` into bank B
   * - 35 to 48
     - ``u2`` gather, corrected ``y2`` registered, statistics registered in step 49
   * - 54 to 58
     - psi products, ``u2`` and ``s2`` registered

.. list-table:: Update 2 (steps 64 to 88, 25 cycles)
   :header-rows: 1

   * - Step
     - Work
   * - 59 to 63
     - reciprocal, ``u2 r`` products, ``k2`` registered (outside both updates)
   * - 64 to 84
     - read bank B for the write pass
   * - 65 to 66
     - ``k2 y2`` products, ``x''`` registered (66), ``x2_valid`` (67)
   * - 66 to 87
     - ``k2[i] u2[j]`` products, ``P''`` computed
   * - 68 to 88
     - write ``P''`` into bank A
   * - 89
     - ``upd_done``

From ``upd_start`` to ``upd_done`` takes 91 cycles. In the whole block a subcarrier takes about
236 cycles: 141 from the start of its stream to the lanes' final sums, 4 in ``meas_accum``, 91
in the engine and 3 in the sequencer. The lanes' correction of the next subcarrier takes 19
cycles in ``coef_writer`` and is requested on ``x2_valid``, so it is hidden behind the last 22
cycles of update 2.

Size
====

The first full synthesis at SS (LVT, RVT and SLVT, registers and clock gates kept) gave 119,801
cells with 17,792 registers and 17,898 um2 of cells with the flops counted as their scan versions,
against about 88,000 cells in the plan. Only ``MEAS_LANES`` = 4 meets the block time, so we keep
4 and take this count as the planned size. The update engine holds most of the difference.

.. list-table:: Cells by unit at the first full synthesis
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - ``update_engine`` (with ``recip``, 1,933)
     - 55,518
     - 5,338
   * - ``meas_lane`` x 4
     - 25,146
     - 3,184
   * - ``coef_writer``
     - 9,327
     - 890
   * - ``buf_writer`` x 4
     - 8,210
     - 2,340
   * - ``cfg_core``
     - 6,889
     - 2,324
   * - ``meas_accum``
     - 4,214
     - 515
   * - ``apb_regs``
     - 3,588
     - 1,141
   * - ``buf_read_mux``
     - 2,612
     - 980
   * - ``lane_rx`` x 4
     - 1,955
     - 984
   * - top level
     - 1,785
     - 0
   * - ``block_sequencer``
     - 369
     - 92

Floorplan
=========

The die is the outline fixed at RTL freeze: 672.30 x 112.05 um (75,331 um2) with 1.08 um core
margins, which the frozen netlist's cells and the 25,584 um2 of SRAM fill to 62% at a 6:1 aspect.
A later netlist keeps that outline. The floorplan reports the utilization that it gives there and
the outline that it would have got at 62%, and the floorplan check fails when the die differs from
the frozen outline or the starting utilization leaves 61% to 63%.
The buffer SRAMs stand upright (84 um) flush with the south core edge. Groups 0 and 1 are packed
at the west end and groups 2 and 3 at the east end, each pair facing across an 18 um channel that
holds its packers and SRAM-input hold cells. The covariance SRAMs face each other across a 125 um
gap that holds the update engine. The lane receivers sit in the north band under their pin groups,
centred at x = (2k + 1) W / 8 with ``lane_clk{k}`` in the middle of its 37 pins. The coefficient
pins are at the south centre, and APB, clocks, resets and scan are on the west edge with
``core_clk`` at its middle.

.. list-table:: Area by region at the floorplan of the release 1.4 netlist (62.1% starting utilization)
   :header-rows: 1

   * - Region
     - Area (um2)
     - Macros (um2)
     - Cells (um2)
     - Utilization
   * - west end
     - 1,758
     - 0
     - 810
     - 46%
   * - west SRAMs
     - 17,819
     - 11,236
     - 918
     - 68%
   * - centre
     - 26,345
     - 3,112
     - 16,741
     - 75%
   * - east SRAMs
     - 17,819
     - 11,236
     - 918
     - 68%
   * - north band
     - 9,900
     - 0
     - 467
     - 5%

Cells are counted as they stand after the scan swap. The centre is the densest region and the
north band is nearly empty.

Clock tree
==========

``core_clk`` enters at the middle of the west edge. Its trunk is a buffered binary tree along the
strip on M6 and M7, from the pin to the centre and then out to the 16 slices of 42 um, whose
centres lie at x = (2i + 1) W / 32. It has six SLVT stages (BUFx16f): the pin buffer, one repeater
halfway to the centre, the centre, the quarter and eighth nodes, and the taps. Each slice gets one
tap for every 12 level-1 cells, at the mean height of its loads. A path from the pin runs 654 um
to an inner tap and 696 um to an outer one before the tap's drop, against the 650 um that the east
end needs from a west pin at the least, so the H shape costs the trunk little length.

Below each tap every sink sees the same two stages, which we build by script rather than with
the tree builder:

- Level 1 is driven by the tap. It holds the slice's clock gates and, for the ungated registers
  and the SRAM clock pins, buffers that stand in for a gate. A gate whose registers lie in several
  slices gets one copy in each, and a gate with more than eight leaves' worth of registers is split
  again into copies that each serve a group of neighbouring leaves. A slice with fewer than four
  of a gate's registers hands them to the copy in the nearest slice with more, since a copy that
  light comes far ahead of the rest. The lane and APB clock muxes
  take ``core_clk`` from earlier trunk nodes (section Lane and APB trees below).
- Level 2 holds the leaf buffers. The registers of each level-1 cell are cut into clusters of at
  most 22 by alternate bisection across the longer side of their spread, and each cluster gets one
  leaf buffer at its centre. Each SRAM clock pin has a leaf buffer of its own.

The tree is sized twice. After placement the taps, then the level-1 cells and then the leaf
buffers are sized toward the median arrival of their level, over parasitics estimated from
placement at SS, each along a ladder put in order of the delay that every size gives at the
cell's own number of loads (at SS, BUFx4f is faster than BUFx5, and BUFx4 slower than BUFx3, and
the order changes with the load). After
detailed routing the eighth nodes, taps, level-1 cells and leaves are sized again on the extracted
wires at SS: one pass pulls the latest sinks earlier, and two bring the early sinks into a band
35 ps below the latest without passing it. The routed sizing is a skew step. It gains the latest
sinks little, since the gates below the latest taps load their tap as much as a larger size
gains, and it slows the early side, so the median sink comes later (run record of the core_clk
tree). The routed repair of setup and hold in both modes runs after it.

Budget
------

The specification caps ``core_clk`` at 380 ps of insertion and 60 ps of skew over every flop and
SRAM clock pin, at every corner. Two routes of the same placement differed by 10 ps of skew, so
the tree is built for 360 ps and 45 ps on the routed layout. The plan split the 380 ps into at most
230 ps of trunk, 110 ps of local tree and 40 ps of margin, with a double-width trunk and buffers
about every 150 um. M6 and M7 have no double width (their widths are 0.032, 0.160, 0.288, 0.416
and 0.544 um), and the local tree needs two stages below the tap with the gates in it, so the
split below gives the trunk less and the local tree more. Nominal delays at SS, routed:

.. list-table::
   :header-rows: 1

   * - Stage
     - Insertion (ps)
     - Skew (ps)
     - Load
     - Measured, release 1.2 (ps)
   * - trunk, pin to the eighth-node outputs
     - 225
     - 10
     - least-width wires at double spacing, BUFx16f, segments of 84 to 190 um
     - 242.1 to 254.1
   * - tap net and tap
     - 35
     - 10
     - at most 12 level-1 cells a tap
     - 46.1 to 74.6 (tap net 11.3 to 38.9)
   * - level 1 with its net
     - 45
     - 10
     - eight leaves a gate copy, ICGx2 to ICGx8DC
     - 21.9 to 62.6
   * - leaf with its net
     - 45
     - 10
     - at most 22 sinks a leaf, BUFx2 to BUFx24
     - 20.1 to 60.1
   * - sink wire
     - 10
     - 5
     - cluster centre near its sinks
     - 0.1 to 11.8

The loads come from the level split of the routed trials (run record of the core_clk tree). A leaf
takes about 14 ps plus 1 ps a sink at SS with its net, so 22 sinks fit in 45 ps only at the larger
sizes. Lighter leaves (12 or 16 sinks, four leaves a gate copy) were faster below level 1 but
doubled the level-1 cells on each tap, and the sinks came 10 to 20 ps later in all. A tap with 19
to 26 loads switched with 60 to 85 ps of slew and took up to 46 ps, hence one tap for every 12
level-1 cells. Even so, a tap with 12 gates takes about 37 to 41 ps at SS by the Liberty with
ICGx5 loads, and 50 to 54 ps with ICGx8DC, before its input net.

Both the trunk and the stages below it miss their lines. The trunk's nodes take 26 to 46 ps each
at input slews of 55 to 95 ps, BUFx24 nodes were no faster, and a wider trunk gained 2 to 10 ps
(section Trunk width). The second and third taps of a slice stand below the first, so their
least-width tap nets take up to 39 ps. Below the eighth nodes the stages take 111.1 to 159.4 ps
against their 135. The insertion target is missed (signoff/pending). No stage keeps its own skew
line either, and the routed sizing brings the total to 48.6 ps at SS, over the 45 ps built for
and inside the 60 ps cap.

Lower bound
~~~~~~~~~~~

We computed the least insertion that the kit allows for this strip with
``scripts/insertion_bound.py``, from the SS and TT Liberty tables of the cells (delay and output slew
interpolated in input slew and load) and least-width M6 and M7 at double spacing. The wire takes
11.88 ohm per um on M6 and 12.51 on M7 (the extraction rules' sheet resistance over 0.032 um) and
0.150 and 0.120 fF per um. The M6 figure is that of the release 1.2 trunk nets (0.129 to 0.154 fF
per um in the two extractions), below the per-layer fit, since most nets sit at single spacing.
Every pin gets a stack of cuts from M1 (75 ohm). A driver sees the effective capacitance of its
line, and the line's delay and slew come from its first two moments. The same model gives the
release 1.2 trunk 249.9 ps to the eighth-node outputs, against 242.1 to 254.1 ps measured.

A repeated least-width wire at SS, with the slew converged along the chain (ps per um):

.. list-table::
   :header-rows: 1

   * - Driver
     - M6, 100 um
     - M6, 150 um
     - M6, best
     - M7, best
   * - BUFx24
     - 0.368
     - 0.340
     - 0.339 at 165 um
     - 0.311 at 175 um
   * - 2 x BUFx24
     - 0.385
     - 0.358
     - 0.358 at 160 um
     - 0.333 at 170 um
   * - BUFx16f
     - 0.326
     - 0.309
     - 0.308 at 155 um
     - 0.282 at 165 um
   * - 2 x BUFx16f
     - 0.337
     - 0.321
     - 0.321 at 150 um
     - 0.299 at 160 um
   * - BUFx12f
     - 0.309
     - 0.294
     - 0.294 at 150 um
     - 0.266 at 160 um
   * - 2 x BUFx12f
     - 0.309
     - 0.299
     - 0.299 at 140 um
     - 0.278 at 155 um

The least-width wire's resistance (1.8 kohm for 150 um) dominates every driver's, so a stronger
driver or two in parallel is slower, because its input load costs the wire ahead more than its
drive gains. M7 runs vertically and serves only the rise from the pin.

The bound adds the least trunk and the least local tree, with every pin within 60 ps of slew at TT:

.. list-table::
   :header-rows: 1

   * - Part
     - Least structure
     - Bound at SS (ps)
     - Measured, release 1.2 (ps)
   * - trunk, pin to the east tap input over 650 um of M6
     - six BUFx12f 108 um apart, port driver of the constraints
     - 208.8
     - 242.1 to 254.1 to the eighth-node outputs, plus tap nets of 11.3 to 38.9
   * - tap and tap net
     - four BUFx16f a slice
     - 49.1
     - 46.1 to 74.6
   * - level 1 and its net
     - ICGx5 driving 20 registers, no leaf
     - 38.1
     - 21.9 to 62.6, then leaves 20.1 to 60.1
   * - insertion
     -
     - 295.9
     - 401.6

The bound leaves 84 ps under the 380 ps limit. It is not reached by the present tree for three
reasons. The straight line has no branches, while the binary trunk loads each node with two
branches and reaches the taps over 654 to 696 um. The trunk uses BUFx16f, about 0.014 ps per um
slower than BUFx12f. The local tree has three stages where two suffice: a gate can drive its
registers directly (about 20 to 30 at ICGx5) within the slew limit, which takes about 13 ps less
than a gate and a leaf (100.2 ps for the best three-stage tree). Assumptions of the bound:

- 19,100 core_clk registers (SDFHx1) spread evenly over 16 slices and 49,700 um2 of logic, with
  local nets on M2 to M5 at 25 ohm and 0.190 fF per um and Steiner lengths for even spread. Real
  slices are uneven, so the worst slice comes later.
- The rising edge at nominal delay, the port driver's delay counted beyond its delay at no load,
  and no coupling beyond the extracted capacitance per um.
- Two-moment wire delay for a step, which is below the Elmore delay for a slow input.

Trunk width
-----------

The trunk keeps the least width of M6 and M7 (0.032 um) at double spacing (0.064 um). The wider
steps (0.160 um and up) were measured against the drawn geometry. On one trunk net at 0.160 um the
flow's extraction gives the resistance of the drawn wire (0.380 ohm per square on M6 over 0.160 um,
plus the cuts) within 0.2%, while sign-off's gives it 3.3 times that, the resistance of the same
wire at the least width, with a least-width wire's capacitance as well. Sign-off's own import of
the layout still holds the drawn width, so the width is lost in its extraction. This is a fault of
the sign-off command, not of the layout (run record of the core_clk tree).

The wider trunk does not serve the budget. At 0.160 um it halves each segment's wire delay (13 to
18 ps against 26 to 35 ps for 170 to 190 um at SS), but the nodes that drive it take about 10 ps
more each, so the eighth nodes switch only 2 to 10 ps earlier in the flow. On such a trunk
sign-off's misreading moved a shift hold path by 36 ps at FF (launch and capture leave the trunk at
different nodes), which the flow's repair cannot see. At the least width both extractions give the drawn wire's
resistance. They differ in capacitance, because the flow's routed extraction is the router's own
and sign-off's is OpenRCX, both on the kit's rules. With the fit of release 1.3 they agree within
1.6% on every layer, but sign-off still reads the trunk's double-spaced nets 7 to 10% heavier
(section Hold and clock cost). Neither reading is shown wrong from the drawn geometry, so skew and
insertion are judged on the parasitics of the whole sign-off run (``make
measure-signoff-parasitics``), with the flow's figure (``make measure``) beside them.

Structure of release 1.4
------------------------

Release 1.3 reaches its sinks at 405.3 ps at SS on the flow's parasitics (level split of its
layout, ``make clock-levels``): the eighth nodes switch at 252.5 to 270.6 ps (median 256.5), the
tap nets take 7.6 to 18.9 ps, the taps 43 ps, the level-1 cells 36.5 ps and the leaves 35.0 ps at
the median. Against the lower bound the trunk loses about 40 ps to its branches and its long
BUFx16f segments, and the local tree about 30 ps to its third stage. Release 1.4 rebuilds both,
to at most 360 ps of insertion and 45 ps of skew at SS on sign-off's parasitics.

- Local tree. A gate copy drives its registers directly. Each gate's registers are cut by slice as
  before, a slice with fewer than four of them joins the nearest slice with more, and the rest are
  cut into clusters of at most 22 registers within 40 um of half perimeter by the same bisection.
  A group of fewer than eight stays whole, as two copies of it would be light, but only within
  80 um: a far register under one copy drew 409 ps of slew on one layout.
  Each cluster gets one copy of the gate at its centre, so a copy takes the place of a leaf.
  Ungated registers get a stand-in buffer for each cluster, and each SRAM clock pin a stand-in of
  its own. Copies are sized from ICGx2 to ICGx8DC and stand-ins from BUFx2 to BUFx12f, each only
  as small as keeps the slew at its registers within 68 ps at SS (about 57 ps at TT, against
  sign-off's 60 ps).
- Taps. Each slice gets one tap for every 12 level-1 cells, split by height and placed at the mean
  height of its loads, sized from BUFx6f to BUFx24 at placement and down to BUFx2 after routing.
  A slice with fewer than six level-1 cells joins its neighbour.
- Trunk. Every node is a BUFx12f, which repeats the least-width wire faster than BUFx16f. A root
  at the pin and two repeaters divide the 374 um from the pin to the centre (48 um of M7 and
  326 um of M6) into thirds. Each branch point holds a node for each branch below it, so that the
  segment ahead ends on inputs rather than on several wires: the centre holds one for each
  quarter point (165 um), each quarter point one for each of the four eighth halves below it
  (82 um), and each eighth half one node for its two slices, or, with more than four taps, one
  for every four taps of each slice, taking every other tap in order of height and standing on
  the trunk above their mean x. Every tap lies 654 to 700 um of trunk from the pin, and the
  nodes, then the taps and then the level-1 cells are sized toward the median of their level.
- SRAM clock pins. Each hangs on its own stand-in below the tap of its slice, so it sits at the
  same depth as a register.
- Test clock feeds. The lane and APB clock muxes take ``core_clk`` through a BUFx12f at a trunk
  node. The core registers' mean in ``shift`` falls by about 60 ps, so each mux moves to the node
  nearest it in arrival and place: the APB mux to the first repeater, the muxes of lanes 0 and 1
  to the second, that of lane 2 to the centre and that of lane 3 to the east quarter point. The
  trees of lanes 2 and 3 take 180 to 235 ps below their muxes, and no node near them is early
  enough, so in ``shift`` they come 79 and 44 ps after the core mean (run record of the core_clk
  tree).

A second structure is judged on the same placement. A spine of BUFx12f runs from the root along
the north band to the east end, with a node every 108 um, and each node drives the taps of the
slices beside it. The nodes near the pin switch up to 180 ps before the last one, so the taps of
each slice are held back by a chain of BUFx4f ahead of them, chosen at placement to bring them to
the arrival of the east end. The spine is shorter to the east end than the binary trunk is to an
eighth point, but its last node drives taps over three slices, and its chains are cells while the
spine is partly wire. Balanced at SS, a chain of 180 ps would come about 15 ps early at FF (a
spine segment takes 0.785 of its SS delay at FF by the same model, a cell chain about 0.7).

The budget of the binary structure comes from the wire and cell model of the lower bound
(``scripts/tree_budget.py``), at SS on least-width M6 with sign-off's trunk capacitance, for an
eighth branch of 75 um reaching eight taps, 16 copies a tap and 22 registers a copy. The model
gives nominal arrivals at the median. The last line allows for the spread to the latest sink.

.. list-table:: Budget of release 1.4 at SS (ps)
   :header-rows: 1

   * - Stage output
     - Model
     - Budget
     - Skew within
   * - pin, root and two repeaters
     - 117.3
     - 120
     - 2
   * - centre pair, 165 um
     - 168.2
     - 172
     - 3
   * - quarter pair, 82 um
     - 202.3
     - 207
     - 5
   * - eighth pair and its branch to the taps
     - 242.3
     - 250
     - 10
   * - tap and its net
     - 294.6
     - 300
     - 10
   * - gate copy or stand-in and its net, at the registers
     - 334.5
     - 340
     - 15
   * - latest sink, after the sizing
     -
     - 360
     - 45

The spine's model gives 217.2 ps at its last node and 350.6 ps at the registers, 16 ps later than
the binary trunk, so it is built to show how far the model holds, not as the expected choice. The
two are built on the placement of release 1.3 and judged at the tree stage on the placement
estimate at SS (level split, skew and insertion, delay cells and setup slack after the repair),
and a structure whose estimate keeps its budget is routed. The limits that the new tree could
break are these. A copy with 22 registers switches its registers with 54 ps of slew at SS and
45 ps at TT by the model, against sign-off's 60 ps at TT, which release 1.3 reached at 58.6 ps.
A scan hop between two copies has no shared leaf, so its hold depends on the skew between copies.
A clock gate's enable is launched by registers one stage below the copy rather than two, so the
enable path gains the leaf's delay. The lane capture rows and the ``core_clk`` port registers must
stay within 47.6 ps of their clock's mean.

The spine came 39 ps later than the binary trunk at the latest sink on the estimate and was not
routed. Routed, the binary structure keeps its model at the trunk: the second repeater switches at
101.5 ps, the centre nodes at 146.8 ps and the quarter-point nodes at 199.1 to 205.9 ps at SS on
the flow's parasitics (trial ``t19s``), against 117.3, 168.2 and 202.3 ps in the table. Below
them it misses its lines. The eighth nodes over the full-height centre slices drive taps up to
90 um below the trunk and switch up to 42 ps after those over the north band, the taps' inputs
spread over about 50 ps against the 10 ps line, and the latest sink comes at 366 to 371 ps on the
flow's parasitics and 378.2 to 386.1 ps on sign-off's, against 360 (``t19s``, ``t19b8``), 36 to
44 ps below release 1.3. The spread of the eighth nodes is wire. The sizing makes it up at SS with
slower cells in the north band, and those cells speed up at FF, so skew grows toward FF. With the
routed sizing's taps and nodes allowed down to BUFx2 (``t19c10``) skew is 36.0, 43.8 and 51.6 ps at
SS, TT and FF on the flow's parasitics. Sign-off reads the trunk's double-spaced nets heavier than
the flow, and on ``t19b8`` its parasitics put insertion 15.1 ps and skew up to 7.5 ps over the
flow's, which leaves the structure about 6 ps over the 380 ps cap and close to the 60 ps skew cap
at FF (run record of the core_clk tree, Release 1.4 trials). The structure is therefore not yet
released, and release 1.3 stays the release. What would remove the spread without cells is wire:
the nodes over the north band reaching their taps over as much wire as those over the centre, or
a second trunk at mid-height over the centre slices fed at the same depth, neither of which was
built.

Lane and APB trees
------------------

The lane trees are built by the tree builder below each lane's clock mux, and the APB tree below
its mux at the west end. The tree builder puts a lane's capture row on leaves of the mux's own
tree, while the FIFO entries, most of the lane's registers, come behind their clock gates. The
capture flops on each leaf therefore get two buffer stages of their own, placed at the centre of
those flops, so that the row comes near the lane clock's mean arrival. Sign-off allows a port
register 5% of the period (47.6 ps) from that mean, and the row's own clock spread counts in the
lane budget below.

In test mode the lane and APB trees hang below their clock muxes, a mux and a tree of their own
below the point where they take ``core_clk``. Each mux takes ``core_clk`` through a BUFx4f placed
at a trunk node, so that the wire to the mux does not load the trunk in either mode (hung on the
feed directly, the APB branch put 128 to 180 um of trunk-rule wire beside the 190 um to the
centre). The node is the one whose arrival, plus the buffer and the tree below the mux, comes
nearest the mean of the core registers in shift at SS. Without the buffers the lane trees took 160, 211,
205 and 143 ps below their muxes and the APB tree 255 ps, against core registers at a mean of 402
ps (routed trial, SS). Lanes 0 and 3 therefore hang on their quarter nodes, lanes 1 and 2 on the
centre and the APB mux on the repeater halfway to the centre, which brings every tree's mean within
23 ps of the core mean in the trial (run record of the core_clk tree). Hold in shift is repaired after the tree and
again on the routed layout with the shift constraints loaded over the functional ones, with the
margins of the section Hold and clock cost (5 ps, and 15 ps more on the capture pins of paths
between trees). Setup in ``func`` is repaired after each, and shift has the last
round of the routed repair.

History
-------

The first routed layouts missed the budget with the tree builder below each tap: insertion at SS
was 281 to 486 ps and skew 205 ps in the run record of the first full pass, because a gated
register sat three tree levels, its gate and two more levels below the tap and an ungated register
only three levels below it. The local tree of release 1.1 (2972205) gave 91.1 ps of skew and 428.7
ps of insertion at SS on the least-width trunk, sized at placement only.

Lane capture
------------

Each lane's 36 inputs are captured by one row of flops, clocked from leaves of its lane tree
through two buffer stages (section Clock tree). Each bit runs from its pin through one port
buffer to its capture flop, and the nets of that path are held against timing repair, so that
no repair changes one bit's delay alone. A capture flop that global placement leaves more than
20 um from its port buffer is moved next to it before the first repair, since the placer can pull
one toward the logic that it feeds (97 um and 79 ps on one layout, against 25 ps for the rest of
the lane). At SS and at FF, the spread of pin-to-capture delay over
the 36 bits plus the spread of capture clock arrival over the same flops must be at most 40 ps,
and the window (valid from 300 ps before to 300 ps after each rising edge at the pins) must have
positive setup and hold slack.

Each spread is read within one analysis: the latest less the earliest late arrival, and the
latest less the earliest early arrival, of which the larger counts. The late arrivals are what
the setup side of the window loses and the early ones what the hold side loses, so a bit's late
arrival never meets another bit's early arrival at the same side. The difference between one
bit's own late and early arrival is already in its window slack, which takes each bit against
both sides with derates and uncertainty, so reading across the analyses would count it twice.

Power
=====

The grid carries the cell rails on M1 and M2 and straps on M5 to M9. Signals use M1 to M7, so M8
and M9 carry power alone. The static drop limit is 2% per rail, which is 14 mV of the 0.7 V
typical supply. The SLVT share is at most 32% of cells.

.. list-table:: Power grid
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch per rail (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - cell rails
   * - M5
     - 0.12
     - 5.4, and 2.7 over the SRAMs
     - vertical, with via arrays onto the SRAMs' M4 supply rows
   * - M6
     - 0.288
     - 10.8
     - horizontal, half the stock density to leave tracks for the clock trunk
   * - M7
     - 0.544
     - 10.8
     - vertical
   * - M8
     - 1.6
     - 12.5
     - horizontal, pairs centred at y = 6.0 + 12.5 j
   * - M9
     - 1.6
     - 12.5
     - vertical, pairs centred at x = 11.15 + 12.5 j

Load. Sign-off takes 90.8 mW in the functional workload at TT (run full3), which is 130 mA in
each rail. It adds the specification's 0.6 mW per buffer SRAM and 2.5 mW per covariance SRAM to
their Liberty power, so the SRAMs draw 68 mW of it, 5.1 mA for each buffer SRAM and 7.8 mA for
each covariance SRAM. Each group of eight buffer SRAMs at a die end draws about 41 mA over 210 um
of the strip.

Bumps. The chip's bumps stand at a 50 um pitch for each rail, in two rows 50 um apart about the
middle of the strip (y = 31 and 81). Along a row the rails alternate every 25 um, and their order
swaps between the rows. Every column then holds a bump of each rail, and both rails have a bump
11 um from each end of the die. That gives 27 bumps per rail, about 4.8 mA each. The M8 and M9
pairs are placed so that each bump lies over a crossing of its own rail's straps, and the sign-off
configuration feeds each rail at those crossings. A feed point must not stand on M9 between two
V8 arrays, because the solver then joins it only to the array above it, which can be 21 um along
a 1.6 um strap.

Straps. An evenly loaded strap that is fed at both ends drops J R L^2 / 8 at its middle. Over the
SRAM rows an M6 strap carries about 0.04 mA per um at 1.3 ohm per um, so with M7 straps 21.6 um
apart it loses about 3 mV between them. An M7 strap at 0.74 ohm per um, fed by M8 straps 24 um
apart, loses about 4 mV. M7 at 10.8 um and M8 at 12.5 um take each of these under 1 mV. The M8 and
M9 mesh spreads each bump's current with 0.4 ohm per square times 12.5 / 1.6, or 3.1 ohm per
square per rail on each layer, half that of a 25 um mesh. The M5 straps at 2.7 um over the SRAMs
halve the current of each strap and of each via array on the supply rows. M8 and M9 reach to
within 11 um of the core's east edge, over the last buffer SRAM.

.. list-table:: Worst static drop in sign-off
   :header-rows: 1

   * - Layout
     - Grid and bumps
     - VDD
     - VSS
   * - dea37c9 (runs full3 and ir3)
     - M7 at 21.6 um, M8 and M9 at 24 and 25 um, 26 bumps per rail, ground points off their M8
       straps
     - 2.04% at ``g_buffer[15]``
     - 6.90% at ``g_buffer[0]``
   * - 51bb3a6 (run ir_h2)
     - as in the table above, 27 bumps per rail
     - 1.21% at a clock buffer in the channel at x = 587 um
     - 1.37% at the same buffer

Hold and clock cost
===================

Release 1.2 met the ``core_clk`` skew cap at every corner and paid for it in hold repair: 14,878
HB delay cells, about one cell in ten, against 8,316 in release 1.1. Release 1.3 recovers that
cost at its causes, with the timing targets of this specification unchanged and the RTL frozen.
Its own targets, beside every target above:

.. list-table:: Release 1.3 recovery targets
   :header-rows: 1

   * - Quantity
     - Target
     - Release 1.2 (run rel4)
     - Release 1.3 (run rel6)
   * - HB delay cells on the final layout, all repairs
     - at most 7,400
     - 14,878
     - 4,360
   * - power of the sign-off workload at TT
     - below 89.41 mW, with the clock network's and the delay cells' shares given
     - 89.41 mW (clock network 6.12, delay cells 0.25)
     - 89.61 mW, missed (clock network 6.17, delay cells 0.17)
   * - sign-off's worst setup in ``func`` at SS
     - at least +20 ps
     - +13.2 ps
     - +22.3 ps

Nothing else may come out worse than in release 1.2: the whole sign-off run passes, ``core_clk``
skew stays at most 60 ps at SS, TT and FF on both extractions, insertion stays at most 401.6 ps on
the flow's parasitics and 419.8 ps on sign-off's, the lane report passes on every lane at SS and
FF, the static drop stays at most 2% per rail, the SLVT share at most 32%, and the CI run takes no
longer than release 1.2's 46 minutes. Release 1.3 keeps all of these but insertion, which rose to
407.1 ps on the flow's parasitics and 422.4 ps on sign-off's (run record of the core_clk tree),
and the CI time, 47 minutes on a shared machine.

Where the cost was
------------------

On the layout of release 1.2 (run record of the hold cost), 10,580 of the 14,878 delay cells sat
on scan hops, from a flop's output to the next flop's scan input: 4,508 on hops between level-1
cells under one tap, 1,697 within one leaf, 1,284 between slices. The chains had been stitched
before the tree existed, so only 10,305 of the 21,013 hops stayed on one leaf. The scan input is
checked for hold in ``func`` as well as in ``shift``, so the same cells served both modes. The
other large classes were the SRAM inputs (2,074) and functional hold in the core domain (1,595,
990 of them buffers of other repairs that took an HB size). The routed repair put in 5,879 cells,
5,368 of them in its ``shift`` rounds, which carried an 18 ps margin against 5 ps in ``func``.
The delay cells drew only 0.25 mW of the 89.41 mW of the sign-off workload at TT, so their cost is
area and placement room rather than power.

Extraction and margins
----------------------

The flow's routed extraction is the router's own engine and sign-off's is OpenRCX. Both read the
kit's rules on the same geometry, but on release 1.2's layout the router gave 8% more capacitance
overall, 23% more on M2 and 18% more on nets under 5 um, with the same resistance. The flow
therefore extracts with the kit's rules scaled per layer by a fit of its nets to sign-off's
(``scripts/extraction_fit.py``, which writes ``flow/extraction_fit.tcl``), and the placement and
global-route estimates take the fitted wire values. After the fit the two agree within 1.6% on
every layer (run record of the correlation). Sign-off still reads the trunk's double-spaced M6
nets 7 to 10% heavier, which puts ``core_clk`` about 18 ps later at SS on its parasitics and
reaches only paths whose two ends leave the trunk at different nodes.

Each repair margin covers the gap of the parasitics that its repair reads, measured against
sign-off on the same endpoints (``make correlation``: the 300 worst endpoints of each mode and
corner and the 30 worst of each pin family), over SS, TT and FF. The margins were set from the
fitted extraction of release 1.2's layout and then measured again on ``f1b``, the first layout
built with the fit and the margins (run record of the correlation):

.. list-table:: Repair margins
   :header-rows: 1

   * - Margin (``flow/config.mk``)
     - Value (ps)
     - Repair
     - Gap it covers, on ``f1b``
   * - ``ROUTED_HOLD_MARGIN``
     - 5
     - ``func`` hold in the routed repair
     - the routed extraction reads hold at most 4.9 ps better than sign-off (SRAM inputs, SS), and
       registers and scan hops within 2.4 ps
   * - ``SHIFT_HOLD_SLACK_MARGIN``
     - 5
     - ``shift`` hold after the tree and in the routed repair
     - the same families in ``shift``, and the scan enables at most 4.7 ps
   * - ``SHIFT_CROSSING_HOLD_MARGIN``
     - 15, on top of the others
     - ``shift`` hold on the capture pins of paths between the core tree and a lane or APB tree
     - the trunk's double-spaced nets: 12.1 ps at FF on ``u_config.u_req_sync.meta`` (12.2 ps on
       ``u_config.access_wdata[4]`` of release 1.2's layout)
   * - ``ROUTED_SETUP_MARGIN``
     - 24
     - setup in the routed repair
     - the target of +20 ps at sign-off, plus 4 ps: register and SRAM paths read at most 5.7 ps
       better than sign-off at SS, but most of the worst paths read worse
   * - ``HOLD_SLACK_MARGIN``
     - 8
     - hold after the tree and at global route, on the estimates
     - not the estimate's gap, which reaches 25 ps in ``func`` and 56 ps in ``shift`` on single
       endpoints: a margin that wide would pad most hops. The routed repair, on the extraction,
       finishes hold. The global-route estimate is not measured on its own.
   * - ``SETUP_SLACK_MARGIN``
     - 0
     - setup after the tree and at global route
     - the estimates err both ways on setup (up to 104 ps), and the routed repair mends it

The crossing margin is added to the hold uncertainty of ``core_clk`` that the ``shift`` constraints
set (10 ps). The constraints keep that value in one variable, which the flow reads once it has
loaded them, so the number is written once.

The routed repair also holds the design to a slew of 300 ps (``ROUTED_MAX_TRANSITION``), below the
kit's 320 ps at SS, since ``f1b`` had one scan enable net at 315 ps in the flow and 325 ps at
sign-off. The flow's timer sets a slew limit only on the design, a port or a clock, so the limit
cannot be put on the scan enable nets alone, and it holds the whole design. It changes only the
nets that need it. On the tree of release 1.3 the routed repair without it (run w19a-3) left 104
pins between 300 and 314 ps at SS, all on 11 nets of the ``scan_en`` and ``test_mode`` trees.
With it (run w19a-2) no pin is over 300 ps, for 11 more buffers (76 against 65), 1 um2 of the
47,069 um2 and 0.05 ps of setup.

After the fit the mean gap of every mode and corner lies between -5.5 and +0.8 ps for
setup and between -2.8 and -0.4 ps for hold, against an aim of 3 ps. Single endpoints still read
up to 19.9 ps better in the flow for setup (the lane 3 reset synchronizer from its reset port,
under its 952 ps bound, with 329 ps of slack) and 12.1 ps for hold (the crossings above), against
an aim of 10 ps.

Release 1.4 targets
===================

Release 1.4 rebuilds the ``core_clk`` tree (section Clock tree, Structure of release 1.4). Each
target is judged on the release run, a whole sign-off run with its record and ``make signoff``
from a clean checkout, and the figures of the trials are given beside it as they stand.

.. list-table:: Release 1.4 targets
   :header-rows: 1

   * - Quantity
     - Target
     - Release 1.3 (rel6)
     - Release 1.4 (rel8)
   * - ``core_clk`` insertion at SS, sign-off's parasitics (flow's beside it)
     - at most 380 ps
     - 422.4 ps (407.1)
     - 384.9 ps (378.2), missed by 4.9 ps
   * - ``core_clk`` skew at SS, TT and FF, both parasitics
     - at most 60 ps each
     - 46.1, 40.0, 40.1 ps (43.6, 40.4, 40.1)
     - 45.3, 49.3, 54.9 ps (44.9, 44.9, 50.8)
   * - power of the sign-off workload at TT
     - below 89.41 mW, with the clock network's and the delay cells' shares
     - 89.61 mW
     - 93.26 mW, missed; clock network 9.96 mW, delay cells 0.17 mW
   * - whole sign-off run
     - SIGNOFF PASS
     - pass
     - fail on one item: a pending row with nothing failing under it; 27 groups and every goal pass
   * - sign-off's worst setup in ``func`` at SS, and every hold met
     - at least +20 ps
     - +22.3 ps, hold +8.7 ps
     - +21.2 ps, hold +7.5 ps
   * - HB delay cells
     - at most 4,360
     - 4,360
     - 5,219, missed
   * - lane report at SS and FF, port registers within 5% of their clock's mean, clock pin slew
     - pass, 47.6 ps, 60 ps at TT
     - pass, 34.2 ps, 58.6 ps
     - pass (worst lane 11.4 ps), 27.1 ps, 50.4 ps
   * - static IR drop, SLVT share, outline
     - at most 2% a rail, at most 32%, unchanged
     - 1.67%, 13.5%, 672.30 x 112.05 um
     - 1.85%, 13.2%, 672.30 x 112.05 um

If three different, well-founded structures, each judged on a routed layout, miss 380 ps, the best
figure and what limits it stay in ``signoff/pending``, and the release goes on from the best layout
that keeps every other target. The same rule holds for the power target.

RTL freeze
==========

The RTL is frozen at commit d6e30d7. After it, an RTL change needs a reason from a report, a
review or a failing test, written in its commit message. The frozen netlist at 62% starting
utilization gives the 672.30 x 112.05 um outline (75,331 um2), which the sign-off configuration
holds as a goal on the die area.
