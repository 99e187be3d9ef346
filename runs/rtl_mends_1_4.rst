RTL mends of release 1.4
========================

Three faults of the frozen RTL and one weakened CI check went into one new layout. Each RTL
change has a test that failed before it and passes after it. The layout runs that followed, and
the sign-off runs of the release, are at the end.

Pass start out of step with the block sets
------------------------------------------

A pass started whenever the engine was idle and any subcarrier had a ready block, and took that
block however old it was. When ``CTRL.run`` rose in running traffic, the first pass took blocks
that had completed long before, so the pass phase followed the moment ``run`` rose and not the
arrival of a set. A block taken shortly before its successor completed kept its half locked when
the block after that started, and the writer dropped it; passes then ran back to back behind the
arrivals and skipped each subcarrier whose block came after its deadline. A lane that restarted
after a stop and completed its open block out of step started the same slide.

The sequencer now groups blocks into sets by their starts and serves one set a pass
(specification, section Block pass). The writers report each block start and completion. A start
4,064 cycles or more after the start that opened the current set opens a new set; a set is
eligible while it is the newest and for 256 cycles after the next opens; a pass takes only its
set's blocks, and the others are discarded. A review of the rule, worked case by case, moved the
gap from 4,096 to 4,064 and added two traffic rules (rows of the design review).

.. list-table:: Tests of the pass start
   :header-rows: 1

   * - Test
     - Before the mend
     - After
   * - top-level bench ``run_phase``, four lanes: ``run`` set at 1/8, 3/8, 5/8 and 7/8 of a set
       period, cleared and set again, lane 2 stopped and restarted out of step
     - 26 misses: drops on lanes 1 to 3, skips, block time up to 7,458 cycles, write spacing up
       to 640 cycles
     - pass (``make bench``, ``rel7``)
   * - the same at one measurement lane, blocks 10,240 ns apart (``make bench-lanes``)
     - 32 misses: up to 14 skips a part, block time up to 20,740 cycles
     - pass
   * - sequencer unit bench, cases (a) to (h), the lagging lane and the leading lane that misses
       a round
     - each case fails on the old sequencer; the leading lane wrote ``fff0`` or ``fffc`` at a
       gap of 4,096
     - pass
   * - model tests of sets, discards, the shifted lane and the leading lane
     - fail on the old model (or raise, where a start fell within the crossing margin)
     - pass

The expected outputs of ``locked_half`` follow the rule (3 passes, 12 writes, drops 0/1/1/1,
against 4 passes, 16 writes, 2/3/3/3): only the first pass's reads now drop starts.
``lane_stopped``, ``short_block`` and every locked case regenerate byte for byte. The block time
rose by one cycle, to 3,898.

Read data and request words cleared by a reset of their own side
----------------------------------------------------------------

The core reset cleared ``ack_rdata`` while the APB side still saw the synchronized ``ack`` and
took the data, so a read could complete without ``PSLVERR`` and return 0. The APB reset cleared
the request words while the core could still see the synchronized ``req``. Both now have no
reset. The APB unit bench sweeps a core reset of minimum length over every core cycle after a
read of a nonzero core register reaches the core, at eight phases: before the mend 168 of 480
reads of each register returned 0 without ``PSLVERR``, after it none. A second sweep holds an APB
reset over every APB edge of a config write and a core-register read with ``apb_clk`` at 1 to
10.5 core periods: before the request words lost their reset, 72 of 866 trials made the core
read address 0; after it none.

The same sweep showed that four APB cycles of reset ended before the core's acknowledge of the
abandoned request reached the APB side when the APB side runs near the core's rate, as in test
mode: a resend item was lost or shifted in 48 trials. The specification's minimum APB reset is
now also 9 ``core_clk`` cycles (7 from ``req`` to the synchronized ``ack``, and a margin of two),
and the sweep holds it; 7 cycles still fail at 1.5 core periods.

Overflow toggle changing on consecutive lane cycles
---------------------------------------------------

The lane receiver toggled its overflow crossing on every lane cycle with an overflow, so at the
same period as ``core_clk`` the synchronizer could miss a value held for one cycle. Overflows of
even and odd lane cycles now flip separate toggles, each through its own synchronizer, and
``OVERFLOW_COUNT`` can add two in a cycle. The lane receiver bench floods the FIFO at 85 to 100%
valid at six phases and asserts that every crossing holds its value for two lane cycles: 197
consecutive changes before the mend, none after, and the core's count equals the lane side's
lost symbols in all 24 runs.

Routed timing of both modes in CI
---------------------------------

The route check read ``func`` alone. The routed report now also times ``shift`` with its own
constraints on the same parasitics at both corners, and the check fails on negative setup or hold
in either mode that the pending list does not name. A planted copy of the reports with shift hold
at -12.0 ps fails it. On main's layout before the mends (``base19``) shift read +399.46 ps setup
and +8.22 ps hold.

Layout runs
-----------

``trial25`` (the rule at a 2,048-cycle gap and the crossing mends) routed with setup +24.68 ps
and hold +8.31 ps. The first release candidate ``rel7a`` (3e25f5e, gap 4,064) missed ``func``
setup by 5.22 ps on three read paths of covariance bank A. Its repair rounds after the shift hold
rounds had started from -259 ps; a second and third ``func`` round (3155436) changed nothing.

The paths showed the cause: bank A's clock arrived at 529 ps against 383 ps on ``base19``. One
gate of lane 3's writer kept six registers under one copy, though one of them lay far off,
because the group was too small to halve into two copies of four. That copy drove 78 fF, its far
register's clock pin saw 409 ps of slew at SS and came 230 ps late, and the tree stage's sinks
spread from 289.5 to 435.6 ps (``base19``: 307.5 to 380.3). The routed sizing then slowed taps
down to BUFx2 to pull the early sinks toward that outlier: one tap, bank A's, drove 58 fF at
313 ps of slew, and the latest sink went to 500.9 ps. A small group wider than twice the copy
span is now bisected like a large one (47a7d12). The sign-off run started on ``rel7a``'s layout
was stopped after its first groups.

The release run ``rel7`` (47a7d12) placed as ``rel7a`` and built the tree, the route and the GDS
again. The tree stage's latest sink came at 378.1 ps (``rel7a``: 510.9 ps), the routed sizing
left the sinks between 324.4 and 369.6 ps on its estimate, with 2 pins over a library limit
(``rel7a``: 880), and the route met both modes: ``func`` setup +24.59 ps and hold +8.15 ps,
``shift`` setup +459.43 ps and hold +8.15 ps, no router violation, overflow 50, 47,549 um2.
``core_clk`` skew is 46.6, 47.2 and 51.0 ps at SS, TT and FF on the flow's parasitics and 49.5,
49.8 and 53.5 ps on sign-off's; insertion at SS is 371.6 ps and 381.5 ps, 1.5 ps over the cap on
sign-off's. The whole sign-off run is recorded in ``signoff.rst``.

The floorplan of ``rel7`` sized the outline from its netlist at 62% starting utilization, and the
mends had added about 70 um2 of cells, so its die came out at 673.92 x 112.32 um and the
die-area goal failed. The floorplan now holds the outline fixed at RTL freeze, 672.30 x
112.05 um (732de16); the floorplan check fails on ``rel7``'s placed DEF and on a planted grown
die. The release run ``rel8`` (732de16) made the flow again from synthesis: 62.1% starting
utilization, the tree stage's sinks from 296.2 to 380.3 ps before the routed sizing, ``func``
setup +24.92 ps and hold +7.70 ps, ``shift`` +349.20 and +7.70 ps, no router violation, overflow
7, 46,948 um2. ``core_clk`` skew is 44.9, 44.9 and 50.8 ps at SS, TT and FF on the flow's
parasitics and 45.3, 49.3 and 54.9 ps on sign-off's; insertion at SS is 378.2 ps and 384.9 ps.
Its whole sign-off run and the release bars are recorded in ``signoff.rst``.
