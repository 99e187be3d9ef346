Mutants and coverage
====================

First run: ``signoff run signoff/sopt_tracker.toml --only coverage,mutants`` at commit 66692d9.

Coverage passed (lines and branches over 90%). Mutants failed the first draw: 25 of 30 caught
(at least 26 needed), control 17 of 20 (passed). The survivors of the first draw were:

- ``cfg_core`` read mux, bit 25 stuck at 0 on the STATE path. No core register reaches bit 25 in a
  short run (the innovation sum stays under 2^25), so no test of bench length reaches it.
- ``meas_lane`` lane sum, bit 19 of the first partial sum of lane 3 inverted. Not explained; the
  lane sums are checked through the coefficient writes. Listed as an open weakness.
- ``recip``, the saturation constant of the Newton result. The result never exceeds 131,069, so the
  saturation cannot be reached.
- ``clock_mux`` of lane 0, ``clk1`` stuck at 0. No run used ``test_mode`` = 1.
- ``update_engine``, the floor of ``R`` at 1. No case wrote ``R`` = 0.

Fixes: the large-Q case now writes ``R`` = 0 (the engine takes it as 1, the model likewise), and a
new bench run ``scan_clock`` runs the workload with ``test_mode`` = 1, where every lane receiver and
the APB side run on ``core_clk``.

Second run: ``make function`` at commit 4517c37: lock, design, bench, coverage and mutants all
passed (mutants in 344 s). The clock mux has since become a kit-cell instance, so its mutant no
longer exists.
