Release 1.0
===========

Release 1.0 of ``sopt_tracker`` is commit a936d4a. Every figure below comes from that commit's
layout. Later commits add run records and a trial script that the flow does not run.

The release run ``rel2`` is ``make signoff SIGNOFF_JOBS=8`` on a fresh clone of a936d4a with an
empty build folder, started on 2026-12-25 at 10:51 UTC while a CI run and the own checks of the main build shared the machine. It synthesized the RTL, ran the flow to GDS
at 8 threads (26 minutes), ran ``signoff run signoff/sopt_tracker.toml -j 8 --record``
(1 h 34 min, from 11:17 to 12:51) and then the own checks (to 13:24). Its layout is byte-identical to the one that the main
build made from the same commit (the DEF files have the same checksum), where the own checks
and the hand-off ran as well.

Verdict of the sign-off command::

    SIGNOFF PASS sopt_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
    record

Every group's line and its figures are in ``signoff.rst`` (rel2) and ``excerpts.rst``; the
record of the run is ``signoff.csv``. The worst slacks are +23.5 ps setup (``func``, SS) and
+4.8 ps hold (``shift``, FF); the static drop is 1.462% on VDD and 1.431% on VSS; the workload
draws 88.79 mW at TT. The ``drc`` group's deck ran on 164 of the die's 816 windows, as the
command samples them.

Own checks of ``make signoff`` on the same layout:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make measure``
     - fails on ``core_clk``: skew 91.1 / 73.0 / 64.2 ps at SS / TT / FF against 60 ps,
       insertion 428.7 ps at SS against 380 ps; passes the lane spread (at most 12.9 ps, SS lane
       3), the SLVT share (13.3% of 150,652 logic cells) and utilization (49.5% of the rows)
   * - ``make handoff``
     - pass: GDS, LEF, SS, TT and FF models, netlist, slow and fast SPEF, SDC of ``func`` and
       ``shift``, lane report (``runs/handoff.rst``)
   * - ``make handoff-check``
     - pass: each view read back
   * - layout equivalence
     - pass: layout netlist to synthesized netlist, synthesized netlist to RTL, with
       ``scan_en`` = 0
   * - scan shift simulation
     - pass: all 8 chains (2,623 or 2,624 flops a chain, 28 lockup latches)
   * - four-state reset simulation
     - pass: no control output unknown after reset, 16 coefficient writes checked

These steps ran within rel2 and again in the main build folder at a936d4a, on the same layout,
with the same results. ``make signoff`` ended at 13:24 after 2 h 33 min and exits with a failure,
on ``make measure``'s ``core_clk`` check alone.

What is not met or not run:

- ``core_clk`` skew and insertion, as above, in ``signoff/pending`` after three builds of the
  local tree (``clock_tree.rst``).
- ``make handoff-check-fault`` was not run on this layout.

Release bars, run after the release: ``signoff run signoff/sopt_tracker.toml --release -j 8`` on
the layout of rel2, in its checkout moved forward to 53e1142 (the flow inputs of a936d4a, with
rel2's record, against which a release run compares its figures), from 14:07 to about 15:32 UTC on
2026-12-25::

    SIGNOFF PASS sopt_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the same figures as rel2 and ``record`` 17 of 17 (``signoff.rst``, section rel2-release). The
two own rows of ``signoff/pending`` have keys that the sign-off command does not judge, and did not
stop the release bars.
