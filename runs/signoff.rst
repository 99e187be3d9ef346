Whole sign-off runs
===================

Each run is ``signoff run signoff/sopt_tracker.toml -j 2`` from the project's root, in both modes
(``func``, ``shift``) at SS, TT and FF, on the layout that ``make finish`` built at the commit
named. Report excerpts are in ``excerpts.rst``.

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
