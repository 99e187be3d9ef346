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

Third run, in CI at commit 6778f81: mutants passed (301 s). Survivors of that draw, each open for
a better test: ``cfg_core`` read mux bit 25 (unreachable in a short run, as above); the lane 3
clock mux with its functional clock inverted at the AO22 (the capture edge moves by half a period,
which the bench's centre-aligned lane timing does not show); the lane 0 FIFO's write-side
reset-done flag stuck at 1 (only a lane clock that starts after reset would show it, which the
specification does not allow); and the capture of ``h1`` in the engine inverted as a condition
(the inputs are held from ``upd_start`` to ``upd_done``, so capturing on every other cycle gives
the same values).
