Whole sign-off runs
===================

Each run is ``signoff run signoff/sopt_tracker.toml`` from the project's root (``-j 2``, and
``-j 8`` from full4 on; rel1 and rel2 within ``make signoff`` on a clean checkout), in both modes (``func``, ``shift``) at SS, TT and FF, on the layout that
``make finish`` built at the commit named. Report excerpts are in ``excerpts.rst``.

full1: layout of fb31408, configuration of 4c0f935
--------------------------------------------------

The first whole run. It passed lock, size, design, coverage, bench, placement, antenna (the kit
has no antenna rules), lvs, grid, equiv, rtl, parasitics and corners, and failed or stayed open
in structure (13 lockup latches and 15 unread APB inputs not yet allowed), crossings (664
crossings not yet named), electrical (117 clock gate test enables over the slew limit; 81 lane
ports wired straight to logic), and slack (hold in ``shift`` at SS by -159 ps on 354 lane inputs,
timed from 0 ns against ``core_clk``). It did not reach its last groups before the session that
ran it ended. What followed: the ``[[crossing]]`` and ``[[allow]]`` entries (7db30e6), the tester
timing of the functional inputs in ``shift`` (459fcf3), held port buffers and local test enables
(8f3601f), the routed ECO (28cb9fa).

full2: layout of 28cb9fa, configuration of 28cb9fa
--------------------------------------------------

Stopped after 2 h 13 min, with 21 groups judged, to give its memory and cores to full3, since by
then it had shown the slew misses that dea37c9 mends. Its findings:

- PASS: lock, size, design, bench, coverage; and structure, crossings, placement, grid, lvs,
  equiv, parasitics, corners, power and macros passed every item but the one that says a
  pending row has nothing under it (rows of the old pending list, now removed).
- electrical: 403 pins over the slew limit at SS and 2 at TT in both modes, all scan enables
  (worst ``config_reset`` SE at 0.507 ns against 0.32). The flow's constraints hold ``scan_en`` at
  0, so no repair had seen them. Mended in dea37c9.
- slack: setup in ``func`` at SS by -10.9 ps on one endpoint, ``scan_in[7]`` to the lane 2
  capture row (the flow's extraction gives +36 ps); hold in ``shift`` at SS (-87.9 ps, 75
  endpoints), TT (-78.4 ps, 75) and FF (-78.1 ps, 166), all at the first stage of the lane FIFO
  pointer synchronizers, whose Gray pointer comes from the core side: in ``shift`` both sides run
  on ``core_clk``, the lane side through its clock mux and later tree. Every other setup and hold
  item of both modes and three corners passed.
- ir: VDD 2.04% at ``g_buffer[15]`` (east end), VSS 6.90% at ``g_buffer[0]`` (west end), limit
  2%. The solver's current file for VSS sums to about twice that of VDD on a grid whose straps and
  vias are the same for both rails; the cause is not found yet.

full3: layout of dea37c9, configuration of dea37c9 with the pending list of this record
---------------------------------------------------------------------------------------

Started at 21:26 with ``--record``, the pending list of this record less its ``ir`` row (added
while it ran, once full2 had shown the drop), and the own rows. It was stopped at 23:50,
after 2 h 24 min, so that the session could land; it had judged 22 groups and was in the
gate-level simulation. These were not judged: mutants, gatesim, routing, drc, clocks, sdc,
constrained, exceptions, levels, goals, faults, record (mutants, sdc, constrained and exceptions
passed in the CI run at dea37c9). So no whole run has yet ended on this layout, ``runs/signoff.csv`` is not written, and DRC
has not been judged by sign-off on any layout (the router reports 0 violations).

- PASS: lock, size, design, structure, grid, placement, crossings, lvs (metal and vias traced to
  the cells' pins; the kit has no LVS deck; SRAMs as their LEF pins), power, macros, coverage,
  rtl, bench, equiv (with ``scan_en`` = 0, ``scan_out`` not compared), electrical (13 of 13: the
  slew misses of full2 are gone), parasitics, corners. antenna is N/A: the kit has no antenna
  rules.
- slack (OPEN, on pending rows): setup in ``func`` at SS -10.4 ps on one endpoint
  (``scan_in[7]`` to ``g_lane[2].u_rx.g_entry[2].entry_data[10]``); hold in ``shift`` at the lane
  FIFO pointer synchronizers, -88.0 ps at SS and -78.5 ps at TT on 75 endpoints, -78.1 ps at FF on
  150. All other setup and hold items of both modes and three corners passed.
- ir (FAIL, not yet on the pending list when the run began): VDD 2.04% at ``g_buffer[15]``, VSS
  6.90% at ``g_buffer[0]``, as in full2. ``signoff run ... --only ir`` on the same layout with the
  pending list's ``ir`` row gave the same figures and OPEN for the group.

The own checks of ``make signoff`` on the same layout at dea37c9: ``make measure`` fails on
``core_clk`` (skew 204.9 ps at SS, 155.0 at TT, 128.0 at FF; insertion 485.9 ps at SS) and passes
the lane report (worst spread 9.2 ps, SS lane 3), the SLVT share (12.7%) and utilization (50.8%
of the rows); the hand-off views and their read-back checks, the layout equivalence (layout to
synthesized netlist, synthesized netlist to RTL, both equivalent), the scan shift through all 8
chains and the four-state reset simulation pass.

full4: layout of 3315d25, configuration and pending list of 3315d25
-------------------------------------------------------------------

The first whole run to its end, with ``--record``: started at 03:36 from a clean clone of 3315d25
whose build folder held a copy of the flow stages of the main build (their stamps, which sum the
inputs' content, matched, so ``make finish`` ran nothing), and ended after 1 h 34 min at
``-j 8``. Its verdict::

    SIGNOFF FAIL sopt_tracker (not signed off): 25 passed; failed: crossings, slack; open: clocks;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

- PASS: lock, size, design, bench, placement, structure, coverage, grid, equiv, lvs, macros,
  gatesim (20 of 20 runs on the synthesized and final netlists), parasitics, corners, power
  (88.6 mW at TT), mutants, routing, rtl, ir (VDD 1.47%, VSS 1.48%, both at clock taps, against
  2.04% and 6.90% in full3), drc (164 of the die's 816 windows; markers only in the 15 rules that
  stock blocks break too), exceptions, constrained, electrical, sdc, goals (die area 75,331 um2).
- crossings (FAIL): two chain hops where a synchronizer's first stage fed a lockup latch, the
  ``g_lane[1]`` write pointer (chain 7) and the APB reset (chain 2). The chain order of the
  previous session let a lane or APB piece end there. Mended in f092cb8 and d18e92a; the floorplan
  and scan check now fails on such a hop, and ``--only crossings,structure`` on a trial layout
  with the mended order passed 11 of 11 and 7 of 7.
- slack (FAIL): every setup and hold item of both modes at the three corners passed (worst setup
  +27.2 ps, worst hold +4.1 ps). The one failing item says that the pending row for shift-mode
  hold has nothing under it; the row went in f7df2c9.
- clocks (OPEN, on its pending row): the lane 1 and lane 2 capture rows come 52.5 and 59.9 ps
  ahead of the mean arrival of their lane clock in ``func`` at SS, against 47.6 ps (5% of the
  period). The pending row's reason was written before the run and named the core_clk skew; it
  now names these figures.
- levels, faults and record are not applicable: no hardened block, no project fault is listed,
  and a recording run writes ``runs/signoff.csv`` (15 figures) without comparing.

The own checks of ``make signoff`` on the same layout (run at f7df2c9, whose flow inputs equal
those of 3315d25): ``make measure`` fails on ``core_clk`` (skew 86.2 ps at SS, 68.6 at TT, 59.1
at FF; insertion 425.8 ps at SS, ``runs/clock_tree.rst``) and passes the lane spread (worst 9.9
ps, SS lane 3), the SLVT share (13.5%) and utilization; ``make handoff`` with its lane report,
``make handoff-check``, the layout equivalence, the scan shift through all 8 chains and the
four-state reset simulation pass.

part12: layout of db0eb7e (the latest flow inputs), groups affected by the chain order
---------------------------------------------------------------------------------------

``signoff run signoff/sopt_tracker.toml --only crossings,structure,slack,clocks,electrical -j 8``
on the layout that ``make finish`` built at db0eb7e (mended chain order of f092cb8 and d18e92a;
routed setup +11.4 ps and hold +13.3 ps in the flow, 0 router violations, 0 open nets)::

    PASS  structure    7 of 7 items passed, 118 s
    PASS  crossings    11 of 11 items passed, 296 s
    PASS  electrical   13 of 13 items passed, 1542 s
    PASS  slack        36 of 36 items passed, 1544 s

    OPEN  clocks       23 of 25 items passed, 3263 s
            fail port_skew/func/SS/lane_clk1: 0.052894 ns (at most 0.0476), g_lane[1].u_rx.capture_sym[29]$_DFF_P_/CLK at 0.1455, mean 0.1984; 36 of 36 port registers over
            fail port_skew/func/SS/lane_clk2: 0.054842 ns (at most 0.0476), g_lane[2].u_rx.capture_sym[28]$_DFF_P_/CLK at 0.1397, mean 0.1945; 36 of 36 port registers over
    SIGNOFF PARTIAL sopt_tracker (not signed off): 4 passed; open: clocks

The lane port skew stays, as in full4, on its pending row. ``make measure`` on the same layout gives core_clk skew of 89.1, 71.8 and 63.5 ps
at SS, TT and FF and insertion of 425.2 ps at SS; the floorplan and scan check passes with 28
lockup latches and its three planted faults fail it.

rel1: release candidate 38eeac2, ``make signoff`` from a clean checkout
------------------------------------------------------------------------

``make signoff SIGNOFF_JOBS=8`` on a fresh clone of 38eeac2 with an empty build folder, started at
09:26: synthesis, the flow to GDS at 8 threads (18 min), the whole sign-off run with ``--record``
(1 h 38 min), then the own checks. The layout is the one that the main build made from the same
inputs (their DEF files are byte-identical). New in this layout: two buffer stages in front of
each lane capture row and the lane data nets held against repair (0f2c004, 38eeac2). Verdict::

    SIGNOFF FAIL sopt_tracker (not signed off): 27 passed; failed: slack; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

- PASS: lock, size, design, bench, structure, placement, coverage, grid, crossings (11 of 11),
  lvs, electrical (13 of 13), parasitics, equiv, corners, macros, gatesim (20 of 20), power (88.79
  mW at TT), rtl, mutants, ir (VDD 1.462%, VSS 1.431%, both at ``clk_tap_11``), routing, drc,
  exceptions, clocks (25 of 25), constrained, sdc, goals (die area 75,331 um2). antenna is N/A
  (the kit has no antenna rules), as are levels, faults and record (the record was written to
  ``runs/signoff.csv``, 15 figures).
- clocks passes for the first time: the lane capture rows come 18.1, 28.4, 30.8 and 18.8 ps ahead
  of their lane clock's mean at SS (lanes 0 to 3; 52.5 and 59.9 ps for lanes 1 and 2 in full4),
  against 47.6 ps.
- slack (FAIL, 35 of 36 items): hold in ``shift`` at FF misses by up to 1.2 ps on 8 of 65,766
  endpoints, all D pins of the configuration registers that capture the APB request
  (``u_config.access_*``), launched by the APB request registers (``u_apb.req_*``). In test mode
  the APB tree starts at the feed repeater and the capture gate sits below tap 2, about 85 ps
  later at FF; the flow's extraction read these paths at 10 ps or more. Every other setup and
  hold item of both modes at the three corners passed (worst setup +23.5 ps in ``func`` at SS,
  worst hold +11.7 ps in ``func`` at FF). Mended in 8c2452f and a936d4a by a routed ECO stage
  that puts one delay cell in front of each of the 31 capture registers.

The own checks of the same ``make signoff``: ``make measure`` fails on ``core_clk`` (skew 91.1 ps
at SS, 64.2 ps at FF; insertion 428.7 ps) and passes the lane spread (at most 12.9 ps, SS lane
3), the SLVT share and utilization; ``make handoff`` with its lane report, ``make handoff-check``,
both steps of the layout equivalence, the scan shift through all 8 chains and the four-state reset
simulation pass. ``make signoff`` ended at 11:57 after 2 h 31 min, with a failure (the sign-off
verdict and ``core_clk``).

rel2: release 1.0, ``make signoff`` from a clean checkout of a936d4a
--------------------------------------------------------------------

``make signoff SIGNOFF_JOBS=8`` on a fresh clone of a936d4a with an empty build folder, started
at 10:51, while a CI run and the own checks of the main build shared the machine: synthesis and
the flow to GDS (26 min), then the whole sign-off run with ``--record`` from 11:17 (1 h 34 min, ended 12:51).
The layout is the one of the main build at the same commit (byte-identical DEF). It differs from
rel1's by the routed ECO stage (8c2452f, a936d4a): one delay cell in front of each of the 31
configuration capture registers. Verdict::

    SIGNOFF PASS sopt_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
    record

- PASS: lock, size, design, bench, structure, placement, coverage (96.9% lines, 94.5% branches),
  grid, crossings (11 of 11), lvs, equiv, electrical (13 of 13), parasitics, slack (36 of 36),
  corners, power (88.79 mW at TT), macros, gatesim (20 of 20), ir (VDD 1.462%, VSS 1.431%), mutants
  (29 of 30, control 18 of 20), rtl, routing, drc (the deck on 164 of the die's 816 windows;
  markers only in the 15 rules that stock blocks break too), exceptions, constrained, clocks (25
  of 25), sdc, goals (die area 75,331 um2, block time 3,897 cycles). antenna is N/A (the kit has no
  antenna rules), as are frozen, rebuilt, levels, faults and record (the record was written to
  ``runs/signoff.csv``, 15 figures).
- slack: worst setup +23.5 ps (``func``, SS), worst hold +4.8 ps (``shift``, FF), +11.7 ps in
  ``func`` at FF; the configuration capture pins that failed in rel1 read at least +9.6 ps in
  ``shift`` at FF.
- clocks: the lane capture rows come 18.1, 28.4, 30.8 and 18.8 ps ahead of their lane clock's mean
  at SS (lanes 0 to 3), the ``core_clk`` port registers 36.7 ps after theirs, against 47.6 ps.
- The release bars (``--release``) were not run within rel2; they ran in the next session
  (section rel2-release below).

The own checks of the same ``make signoff``, which ended at 13:24 after 2 h 33 min: ``make
measure`` fails on ``core_clk`` (skew 91.1 ps at SS, 73.0 at TT, 64.2 at FF; insertion 428.7 ps at
SS) and passes the lane spread (at most 12.9 ps, SS lane 3), the SLVT share (13.3%) and
utilization (49.5% of the rows); ``make handoff`` with its lane report, ``make handoff-check``,
both steps of the layout equivalence, the scan shift through all 8 chains and the four-state reset
simulation pass. ``make signoff`` therefore exits with a failure, on ``core_clk`` alone. The same
steps in the main build folder at a936d4a, on the same layout, gave the same results.

rel2-release: the release bars on the layout of release 1.0
-----------------------------------------------------------

``signoff run signoff/sopt_tracker.toml --release -j 8 --out build/signoff/release`` in the clean
checkout of rel2, moved forward to 53e1142, on rel2's build folder, on 2026-12-25 from 14:07 to
about 15:32 UTC, while a trial of the flow and a CI run shared the machine. 53e1142 has the flow
inputs of a936d4a and rel2's record in ``runs/signoff.csv``; the sign-off command compares a
release run's figures with that record, and a936d4a itself holds the record of full4. The layout
is rel2's (same DEF). Verdict::

    SIGNOFF PASS sopt_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every group that rel2 passed passed again with the same figures (worst setup +23.5 ps, worst hold
+4.8 ps, ``ir`` VDD 1.462%, power 88.79 mW, ``drc`` on 164 of 816 windows, clocks 25 of 25), and
``record`` passed 17 of 17 items (each figure within 2% of rel2's record). The configuration lists
no ``[[fault]]``, so ``faults`` had nothing to run under the release bars either. ``report.json``
of the run gives ``release: true`` and no check left unrun. The two own rows of
``signoff/pending`` (``core_clk`` skew and insertion) have keys that the sign-off command does
not judge, so they did not stop the release bars; they stay missed (above).

rel3: release 1.1, ``make signoff`` from a clean checkout of 2972205
--------------------------------------------------------------------

A fresh clone of 2972205 with an empty build folder. ``make finish NUM_CORES=8`` ran first, from
14:52 to 15:11 (synthesis and the flow to GDS, 19 min), while the release bars of release 1.0 held
the machine's memory; ``make signoff SIGNOFF_JOBS=8 NUM_CORES=8`` followed at 15:32 in the same
checkout and build folder, found every flow stage up to date, and ran ``signoff run
signoff/sopt_tracker.toml -j 8 --record`` (1 h 22 min, to 16:55), then the own checks. The layout
differs from release 1.0's in the routed repair alone: with the functional reload mended
(17f9a54), the repair read the real functional slack instead of a -5.5 ns phantom path from
``scan_en`` (routed setup in the flow +18.55 ps, was +11.70). Its DEF is the one of the trial of
the fix and of the main build. Verdict::

    SIGNOFF PASS sopt_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
    record

- PASS: lock, size, design, bench, structure, placement, coverage (96.9% lines, 94.5% branches),
  grid, lvs, equiv, macros, crossings (11 of 11), electrical (13 of 13), parasitics, slack (36 of
  36), corners, power (88.79 mW at TT), gatesim (20 of 20), rtl, ir (VDD 1.462%, VSS 1.431%, at
  clk_tap_1128327), mutants (29 of 30, control 18 of 20), exceptions, routing, constrained, clocks
  (25 of 25), sdc, drc (the deck on 164 of the die's 816 windows; 111,717 markers only in the 15
  rules that stock blocks break too), goals (die area 75,331 um2, block time 3,897 cycles).
  antenna is N/A (the kit has no antenna rules), as are frozen, rebuilt, levels, faults and record
  (written to ``runs/signoff.csv``, 15 figures).
- slack: worst setup +23.3 ps (``func``, SS; +23.5 in rel2), worst hold +4.8 ps (``shift``, FF),
  +11.7 ps in ``func`` at FF. The flow's gain of about 7 ps of routed setup does not reach
  sign-off's worst path, which the flow reads with more slack.
- clocks: the lane capture rows come 18.1, 28.6, 31.0 and 18.8 ps ahead of their lane clock's mean
  at SS (lanes 0 to 3), the ``core_clk`` port registers 36.6 ps after theirs, against 47.6 ps.

rel3-release: the release bars on the layout of release 1.1
-----------------------------------------------------------

``signoff run signoff/sopt_tracker.toml --release -j 8 --out build/signoff/release`` in a clean
clone of 3e0fc38 on rel3's build folder, from 16:57 to 18:29 UTC, while rel3's own checks shared
the machine until 17:33. 3e0fc38 has the flow inputs of 2972205 and rel3's record in
``runs/signoff.csv``, with which a release run compares its figures. Verdict::

    SIGNOFF PASS sopt_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every group that rel3 passed passed again with the same figures (worst setup +23.3 ps, worst hold
+4.8 ps, ``ir`` VDD 1.462%, power 88.79 mW, ``drc`` on 164 of 816 windows, clocks 25 of 25), and
``record`` passed 17 of 17 items. ``report.json`` gives ``release: true`` and no check left unrun.
The configuration lists no ``[[fault]]``. The own rows of ``signoff/pending`` (``core_clk`` skew
and insertion) have keys that the command does not judge and stay missed.


rel4: release 1.2, ``make signoff`` from a clean checkout of b7b7d20
--------------------------------------------------------------------

A fresh clone of b7b7d20 with an empty build folder, ``make signoff SIGNOFF_JOBS=8 NUM_CORES=8``
from 23:41 UTC on 2026-12-25: synthesis and the flow to GDS at 8 threads (to 00:02, 20.5 min),
then ``signoff run signoff/sopt_tracker.toml -j 8 --record`` (1 h 22 min, to 01:28 on 2026-12-26),
then the own checks. CI (``.ci/run`` on another fresh clone of b7b7d20) shared the machine until
00:28. The layout differs from release 1.1's in the core_clk tree (a tap for every 12 level-1
cells, ladders in order of delay, test clock feeds through buffers, the routed sizing) and in the
routed repair (shift hold with an 18 ps margin and the last round, no point fix). Verdict::

    SIGNOFF PASS sopt_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
    record

- PASS: lock, size, design, bench (19 of 19, with the new run ``locked_half``), structure,
  placement, coverage (97.2% lines, 94.9% branches), grid, lvs, equiv, macros, crossings (11 of
  11), electrical (13 of 13), parasitics, slack (36 of 36), corners, power (89.41 mW at TT),
  gatesim (22 of 22), rtl, ir (VDD 1.554%, VSS 1.520%, at clk_tap_1128333), mutants (29 of 30,
  control 18 of 20), exceptions, routing, constrained, clocks (25 of 25), sdc, drc (the deck on
  164 of the die's 816 windows; 111,167 markers only in the 15 rules that stock blocks break too),
  goals (die area 75,331 um2, block time 3,897 cycles). antenna is N/A (the kit has no antenna
  rules), as are frozen, rebuilt, levels, faults and record (written to ``runs/signoff.csv``, 15
  figures).
- slack: worst setup +13.2 ps (``func``, SS, ``u_engine.product_entry[9][0]``; +23.3 in rel3),
  worst hold +16.9 ps (``shift``, FF, ``u_config.access_wdata[4]``, the path of the former point
  fix; +4.8 in rel3), +18.7 ps in ``func`` at FF (+11.7).
- clocks: the lane capture rows come 18.3, 28.2, 30.4 and 19.2 ps ahead of their lane clock's mean
  at SS (lanes 0 to 3), the ``core_clk`` port registers 14.6 ps after theirs (36.6 ps in rel3),
  against 47.6 ps; clock pin slew at most 57.6 ps at TT against 60 ps.

rel4-release: the release bars on the layout of release 1.2
-----------------------------------------------------------

``signoff run signoff/sopt_tracker.toml --release -j 8 --out build/signoff/release`` in a checkout
of bf07dfe on rel4's build folder, from 01:28 UTC on 2026-12-26. bf07dfe has the flow inputs of
b7b7d20 and rel4's record in ``runs/signoff.csv``. Verdict::

    SIGNOFF PASS sopt_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own row of ``signoff/pending`` (``core_clk`` insertion) has a key that the command does not
judge and stays missed.

rel5: first release 1.3 candidate, ``make signoff`` from a clean checkout of 87d35e9
-----------------------------------------------------------------------------------

A fresh clone of 87d35e9 with an empty build folder, ``make signoff SIGNOFF_JOBS=8 NUM_CORES=8``
from 05:41 UTC on 2026-12-26. The flow reached GDS (routed setup +24.72 ps, hold +9.02 ps, 4,608
delay cells). The sign-off run passed 29 groups (among them slack 36 of 36, worst setup +20.8 ps
in ``func`` at SS, electrical 13 of 13, power, ir, gatesim 22 of 22, clocks 25 of 25, mutants),
and was then stopped by the machine's memory limit before ``routing``, ``drc`` and ``record``,
once the next candidate's whole run shared the machine, so it has no verdict and no record.
``make measure`` on its layout failed the lane report: ``g_lane[2].u_rx.capture_valid`` stood
97 um from its port buffer, and lane 2 at SS had 60.7 ps of data spread plus 9.2 ps of clock
against 40 ps. It was set aside for ``rel6``.

rel6: release 1.3, ``make signoff`` from a clean checkout of 6755b3a
--------------------------------------------------------------------

A fresh clone of 6755b3a with an empty build folder, ``make signoff SIGNOFF_JOBS=8 NUM_CORES=8``
from 06:51 UTC on 2026-12-26: synthesis and the flow to GDS at 8 threads (to about 07:19), then
``signoff run signoff/sopt_tracker.toml -j 8 --record`` (1 h 35 min, to 08:54), then the own
checks. The first 40 minutes shared the machine with ``rel5``'s sign-off run, and a CI run shared
it from 08:09. The layout differs from ``rel5``'s in four lane capture flops, now beside their port
buffers. Verdict::

    SIGNOFF PASS sopt_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
    record

- PASS: lock, design, size, bench (19 of 19), structure, placement, coverage (97.2% lines, 94.9%
  branches), grid, crossings (11 of 11), lvs, electrical (13 of 13), parasitics, slack (36 of 36),
  corners, equiv, macros, power (89.61 mW at TT), gatesim (22 of 22), ir (VDD 1.67%, VSS 1.62%),
  mutants (29 of 30, control 18 of 20), rtl, routing, exceptions, constrained, clocks (25 of 25),
  sdc, drc (the deck on 164 of the die's 816 windows; 112,752 markers only in the 15 rules that
  stock blocks break too), goals (block time 3,897 cycles). antenna, frozen, rebuilt, levels,
  faults and record are N/A (record written to ``runs/signoff.csv``, 15 figures).
- slack: worst setup +22.3 ps (``func``, SS, ``u_engine.operand_a[13][9]``; +13.2 in rel4), worst
  hold +8.7 ps at FF in both modes (``u_engine.operand_b[17][13]``, a scan input; +16.9 in rel4).
- clocks: the lane capture rows 18.5, 15.3, 34.2 and 20.8 ps from their lane clock's mean at SS
  (lanes 0 to 3), the ``core_clk`` port registers 18.2 ps, against 47.6 ps; clock pin slew at most
  58.6 ps at TT against 60 ps.
- Own checks, run in ``rel6``'s checkout on its layout while ``make signoff`` went on: ``make
  measure`` fails on insertion only (skew 43.6, 40.4 and 40.1 ps, insertion 407.1 ps at SS; lane
  report PASS, worst lane 2 at SS with 18.8 ps; SLVT 13.5%; utilization PASS); ``make
  measure-signoff-parasitics`` fails on insertion only (skew 46.1, 40.0 and 40.1 ps, insertion
  422.4 ps at SS); the layout equivalence (both steps EQUIVALENT), the scan shift simulation
  (8 chains) and the four-state reset simulation pass, and so do ``make handoff`` (lane report
  PASS) and ``make handoff-check``. ``make signoff``'s own runs of these steps had not finished
  when the release was recorded.

rel7: release 1.4, ``make signoff`` from a clean checkout of 47a7d12
--------------------------------------------------------------------

A fresh clone, ``make signoff SIGNOFF_JOBS=8 NUM_CORES=8``. Its empty build folder first took
synthesis, floorplan and placement at 8 threads from the inputs of 3e25f5e (``rel7a``), which are
the same files; the tree, the route and the GDS followed at 47a7d12 (``rtl_mends_1_4.rst``). Then
``signoff run signoff/sopt_tracker.toml -j 8 --record`` from 03:52 UTC on 2026-12-27, alone on the
machine but for the own measurements of its layout. It took 1 h 55 min, to 05:47. Verdict::

    SIGNOFF FAIL sopt_tracker (not signed off): 27 passed; failed: goals; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

- FAIL: goals, on the die area alone: 75,695 um2 against at most 75,332. The floorplan sizes the
  outline from the synthesized netlist at 62% starting utilization, and the RTL mends added about
  70 um2 of cells, so the outline grew from 672.30 x 112.05 to 673.92 x 112.32 um. The other goals
  pass (block time 3,898 cycles, macro area, aspect ratio 6). The fix is a floorplan that holds the
  frozen outline; it needs a new layout and a new run, which did not fit in this session.
- PASS: lock, size, design, structure, bench (20 of 20, ``run_phase`` among them), placement,
  coverage (97.6% lines, 95.8% branches), crossings (11 of 11), equiv, lvs, electrical (13 of 13),
  parasitics, slack (36 of 36), corners, grid, rtl, power (93.96 mW at TT), exceptions,
  constrained, clocks (25 of 25), sdc, macros, ir (VDD 1.83%, VSS 1.75%), routing, gatesim (24 of
  24), drc (the deck on 164 of the die's 816 windows, no marker outside the rules that stock
  blocks break), mutants (29 of 30, control 16 of 20). The record wrote 15 figures to
  ``runs/signoff.csv``.
- slack: worst setup +25.0 ps (``func``, SS, ``u_coef_writer.partial_upper[3][24]``), worst hold
  +7.8 ps at FF in both modes (``u_coef_writer.fraction_lower[0]``, a scan input).
- clocks: ``core_clk`` port registers 10.5 ps from their mean at SS; the lane capture rows within
  31.2 ps of their lane clock's mean, against 47.6 ps.
- Own measurements, run in ``rel7``'s checkout on its layout while the command ran: ``make
  measure`` passes (skew 46.6, 47.2 and 51.0 ps, insertion 371.6 ps at SS; lane report PASS, worst
  lane 3 at SS with 13.2 ps; SLVT 13.3% of 148,360; utilization PASS); ``make
  measure-signoff-parasitics`` fails on insertion alone (381.5 ps at SS against 380; skew 49.5,
  49.8 and 53.5 ps). ``make signoff`` then ran its own steps and ended at 06:04: it fails on the
  sign-off run and on ``make measure-signoff-parasitics`` (insertion) alone; ``make measure``,
  ``make handoff`` (lane report PASS), ``make handoff-check``, the layout equivalence (both steps
  EQUIVALENT), the scan shift simulation and the four-state reset simulation pass.


rel8: release 1.4, ``make signoff`` from a clean checkout of 732de16
--------------------------------------------------------------------

A fresh clone, ``make signoff SIGNOFF_JOBS=8 NUM_CORES=8``, from 07:27 UTC on 2026-12-27. The flow
ran at 8 threads to GDS by 07:45 and made the same layout as the main build folder from the same
commit (the same final netlist and routed reports). Its floorplan holds the outline fixed at RTL
freeze. ``signoff run signoff/sopt_tracker.toml -j 8 --record`` then ran from 07:45 to 09:32 (1 h
47 min), beside one trial of the route stage at 4 threads and the own measurements in the main
build folder for part of the time. Verdict::

    SIGNOFF FAIL sopt_tracker (not signed off): 27 passed; failed: goals; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

- FAIL: goals, on one item: ``pending/die_area_um2: nothing fails under the pending row
  sopt_tracker:goals:die_area_um2: remove the row``. The goals themselves pass: block time 3,898
  cycles, macro area, aspect ratio 6, die area 75,331 um2 (at most 75,332). The row, written for
  ``rel7``'s die, was still in ``signoff/pending`` at 732de16; 618a447 removes it.
- PASS: lock, size, design, structure, bench (20 of 20), placement, grid, coverage (97.6% lines,
  95.8% branches), equiv, crossings (11 of 11), electrical (13 of 13), parasitics, slack (36 of
  36), corners, lvs, macros, rtl, power (93.26 mW at TT), routing, exceptions, constrained, clocks
  (25 of 25), sdc, ir (VDD 1.63%, VSS 1.85%, both at ``clk_tap_1423844``), drc (the deck on 164 of
  the die's 816 windows, 0 violations, 114,137 markers in the 15 rules that stock blocks break
  too), mutants (29 of 30, control 16 of 20), gatesim (24 of 24). The record wrote 15 figures to
  ``runs/signoff.csv``.
- slack: worst setup +21.2 ps (``func``, SS, ``u_engine.u_bank_a.u_macro/rd_out[40]`` to
  ``u_engine.operand_a[3][7]``), worst hold +7.5 ps at FF in both modes (``u_engine.product[11][22]``
  to the scan input of ``u_engine.product[11][20]``).
- clocks: ``core_clk`` port registers 9.5 ps from their mean at SS; the lane capture rows within
  27.1 ps of their lane clock's mean (lane 2), against 47.6 ps; clock pin slew at most 50.4 ps at
  TT.
- Own measurements in the main build folder on the same layout, while the command ran: ``make
  measure`` passes (skew 44.9, 44.9 and 50.8 ps, insertion 378.2 ps at SS; lane report PASS, worst
  lane 3 at SS with 11.4 ps; SLVT 13.2% of 147,429; utilization PASS, 49.3% of the rows);
  ``make measure-signoff-parasitics`` on ``rel8``'s parasitics fails on insertion alone (384.9 ps
  at SS, at the clock pin of covariance bank A, against 380; skew 45.3, 49.3 and 54.9 ps).
  ``make signoff``'s own steps in ``rel8``'s checkout then ran from 09:32 and ended at 10:14:
  ``make measure`` passes with the same figures, ``make measure-signoff-parasitics`` fails on
  insertion alone with the same figures, and ``make handoff`` (lane report PASS), ``make
  handoff-check`` (every view read back), the layout equivalence (both steps EQUIVALENT), the scan
  shift simulation (SCAN PASS) and the four-state reset simulation (RESET PASS) pass. ``make
  signoff`` therefore fails on the sign-off run and on ``make measure-signoff-parasitics`` alone.

rel8-release: the release bars on rel8's layout
-----------------------------------------------

``signoff run signoff/sopt_tracker.toml --release -j 8 --out <its own folder>`` in a fresh clone of
118104a (the flow inputs of 732de16, with the stale pending row removed and ``rel8``'s record in
``runs/signoff.csv``) whose build folder is ``rel8``'s, from 09:40 to 11:29 UTC on 2026-12-27
(1 h 50 min), beside ``make signoff``'s own steps in ``rel8``'s checkout until 10:14, ``make
integration-tables`` and ``make correlation``. Verdict::

    SIGNOFF PASS sopt_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every group passed with ``rel8``'s figures (the same 15 figures, ``record`` 17 of 17), and
``goals`` 5 of 5. The own row of ``signoff/pending`` (``core_clk_insertion``) has a key that the
sign-off command does not judge, and did not stop the bars.
