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

Fourth run
----------

We repeated the CI draw with ``signoff run signoff/sopt_tracker.toml --only
lock,design,bench,coverage,mutants -j 3`` at 946fb20 (run ``function_h1_before``) and got the same
four survivors::

    note: survivor 4 (all): rtl/cfg_core.sv:406: bit 25 of 'read_value | ({32{read_select[15 + i]}} & {14'd0, state_x[18*i +: 18]})' stuck at 0 [...] (Yosys's $or, pin A, bit 25 of 32)
    note: survivor 14 (all): rtl/clock_mux.sv:16: g_lane[0].u_writer.g_packer[0].u_packer_gate.clk_in inverted at pin B1 of g_lane[3].u_rx.u_lane_clock_mux.u_mux
    note: survivor 92 (control): rtl/lane_rx.sv:70: g_lane[0].u_rx.write_ready stuck at 1
    note: survivor 107 (control): rtl/update_engine.sv:384: 'h1_term[j] <= h1[18 * j +: 18]' inverted, in the logic of u_engine.h1_term

The net named in mutant 14 is ``core_clk``, and pin B1 of the AO22 is the input that test mode
selects, so the third run's "functional clock" was wrong. The mutant moves lane 3's capture edge
by half a period in the ``scan_clock`` run only. The bench held each lane word for a whole cycle
and changed it at the falling edge, so a capture on the wrong edge read the same words half a
cycle late. While a lane plays a case, the bench now holds each word only from 300 ps before to
300 ps after its capture edge, the window of the SOPT tracker interface (section Window), and
drives random bits in between, because the simulator has no X. Mutant 14 then fails
``scan_clock`` at its 13th coefficient write. We also planted the functional input inverted
(``clk0`` at A1, all four lanes) in a scratch copy of the RTL outside the repository, and every
functional run failed.

Such a failure used to end on the watchdog after about 240 us of simulated time. A wait for
coefficient writes now fails after 12,906 core cycles (three block intervals) without one, so
these runs fail after 20 to 45 us. The two control mutants that hung at 946fb20 (101 and 109) now
fail instead.

For mutant 92 every core reset now ends with a lane probe. Each lane sends start markers of three
of its subcarriers on the last two lane edges before ``core_rst_n`` rises and on the first edge
after it, with quiet edges around them so that the equalizer rules hold. The lane is in reset on
all three edges, so none may open a block, and ``DROP_COUNT`` must read 0 after the next replay
cuts any open block short. The probe failed as it should on a scratch RTL whose lane reset
synchronizer has one stage (``DROP_COUNT[0]`` read 1 in all ten runs). It does not catch mutant
92, and we found no input within the specification that does:

- ``write_ready`` only gates the read side's pop. It falls on the lane edge that resets the write
  pointer and rises no later than the pointer's first increment, and both cross on two-stage
  synchronizers, so while the synchronized flag is low the synchronized write pointer is 0.
- When ``core_rst_n`` falls, the core domain is in reset within 4 core edges. The write pointer's
  reset reaches the read side through its synchronizer no earlier than the fifth, so the read
  side never pops against a reset write side.
- The flag matters only for a lane clock that is stopped during a core reset, or for a reset pulse
  shorter than the minimum that one lane synchronizer sees and the core one misses. The SOPT
  tracker integration notes exclude both (sections Clocks and Resets).

Mutant 107 loads ``h1_term`` while the engine runs instead of while it is idle. The engine's
``h1`` input is the ``meas_accum`` register, which loads only in the accumulate step before
``upd_start``, and the next accumulate step comes after update 2 ends (the steps of the SOPT
tracker specification, section Per-subcarrier loop, do not overlap). A core reset clears the sequencer, the accumulator and the
engine in the same cycle. So ``h1`` never changes while the engine runs, and the mutant loads the
same value one cycle after ``upd_start``, before the first gather word arrives. No input at the
ports can show it.

Mutant 4 holds bit 25 of the core read mux at 0. No register read through ``cfg_core`` can set it
in a bench run. Config registers read back from the APB copy, STATE is 18 bits wide, and
``INNOV_ABS_SUM`` sums at most 32 innovations of at most 2^17 per pass, below 2^22. Only a
counter reaches bit 25, after 2^25 events. The fastest, ``OVERFLOW_COUNT``, counts at most one
symbol per lane cycle, which takes 32 ms of simulated time, about half an hour at the simulator's
speed on this design.

Each of the three was also run with the new bench on the sign-off's own mutated netlist
(``+signoff_mutant=N``), with the same outcome as in the table below.

The bench at 8a68a96 also reads every configuration register against its default after an APB
reset (see the review draw below). Its run (``function_h1``, same command):

.. list-table::
   :header-rows: 1

   * - Figure
     - 946fb20
     - 8a68a96
   * - mutants caught, all (at least 26 of 30)
     - 28
     - 29
   * - mutants caught, control (at least 14 of 20)
     - 18 (2 of them hung)
     - 18
   * - survivors
     - 4, 14, 92, 107
     - 4, 92, 107
   * - coverage, lines and branches
     - 97.4%, 95.3%
     - 96.9%, 94.5%
   * - bench runs, simulation time in all
     - 31.4 s
     - 37.8 s
   * - longest bench run (``reset_min``)
     - 9.2 s
     - 11.1 s

The times depend on the load of the machine, which was higher for the second run: at 0c35c76,
whose bench differs only by the default reads (2 us more in each reset run), the runs took 27.0 s
in all and ``reset_min`` 6.8 s. Counted in executed instructions, the lane window costs 6.7% on
``traffic`` with ``worst_pattern`` and 5.6% on ``resets`` with ``large_q_small_r``. The lane bits
and the probe draw more random numbers, so the random configurations of the reset tests changed,
and eight entries of the sine and seed tables that they reached before are no longer reached. In
the transfer loop of ``reset_min`` the probe of every reset but the last one is run and not
checked, to keep the run short.

Review draw
-----------

``--seed 2`` on the same command draws another 50 mutants. At 0c35c76 the draw failed, with 25 of
30 caught (26 needed) and 19 of 20 in control logic. One survivor had a plain test: the reset
value of ``Q[12]`` in the APB copy (bit 3 of the constant inverted), which the bench never read,
because its default check after an APB reset read only a sample of the registers. At 8a68a96 the
check reads all 62 configuration registers, the mutant fails both ``resets`` runs and
``reset_min`` (``register 070 reads 00000018, expected 00000010``), and the draw passes at its bar
(26 of 30, control 19 of 20, run ``function_h1_seed2``). Its survivors are:

- the ``cfg_core`` request capture gate held open (2). The request words are held from before
  ``req`` rises until ``ack`` returns, so loading them in every cycle gives the same words in
  every transfer.
- the writer of subcarrier 6 accepting a start marker into a locked half (7, ``~half_locked``
  stuck at 1 in ``accept_start``). No case offered a block start while the writer's other half
  was locked by a read, and traffic within the equalizer rules never does. The bench run
  ``locked_half`` now catches it (next section).
- lane 3's ``write_ready`` synchronizer stuck at 1 (8), the same flag as mutant 92.
- the engine's psi capture also on the write-pass reads of update 2 (31). The psi entries are last
  used in update 1 (steps 54 to 58) and are captured again by the next gather.
- bank A's chip enable also in cycles that write bank B (109), which adds a read of bank A. We did
  not trace whether its data can reach a result.

Locked-half case
----------------

The writer drops a block start that finds its other half locked by a read (SOPT tracker
interface, section Concurrent requests). A taken block locks its half until its last word has
been read, so a start meets the lock only when the subcarrier's next block completes during that
read. The model now keeps this drop. Its writers and sequencer run together until the reads no
longer change, and every case must give the same blocks and drops for every timing in the model's
range: subcarrier steps of 180 to 264 cycles, ready latencies of 4 to 40, up to 40 cycles for the
lanes' correction after a skip and up to 8 between passes. A read lasts 128 to 176 cycles from
its take in the model. A start is dropped only from 8 cycles after the take to 8 cycles before
the 128th, and a start within 8 cycles of either possible edge stops the generator. The six
existing cases come out byte for byte the same.

The case ``locked_half`` sends symbols of subcarriers 3, 6, 9 and 12 only, one subcarrier per
lane and one symbol every 2 lane cycles, so a block takes 1,022 cycles against a pass of about
4,220. This breaks the equalizer rules on purpose. With no other subcarrier ready, each pass skips
to each of them at the deadline of the subcarrier before it, so its read starts at a fixed cycle of
the pass. The block for the next pass completes about 60 cycles into that read, and the next
start marker follows at once. Subcarrier 3's first read comes too early for a block to end inside
it. The model drops 11 starts at a locked half (2, 3, 3 and 3 on lanes 0 to 3) and gives 4 passes,
16 coefficient writes and 48 skips.

The bench run ``locked_half`` checks every coefficient write and register against the model. It
also counts the drops that the pins do not show as blocks cut short. The case has no overflow, so
these can only be starts at a locked half, and the run finds 11. It fails on ``short_block``,
whose one drop is a cut. A probe of the writers' lock in a scratch copy of the bench, outside the
repository, counted the same 11 starts, each 60 to 63 core cycles after the take of the block
under read, and none in the other ten runs.

Mutant 7 writes the dropped block into the locked half, and the next pass takes it instead of the
block that the model keeps. The run fails at the write of subcarrier 6 in pass 1::

    BENCH FAIL coefficient write 5: got index 6 data 07c3f8002ff80030060373fe, expected index 6 data 07e3f8001ff70030080333fe

Review draw, ``signoff run signoff/sopt_tracker.toml --only lock,design,bench,mutants --seed 2 -j 4``:

.. list-table::
   :header-rows: 1

   * - Figure
     - 8c57ac2 (run ``mutants_seed2_before``)
     - 5faf2e4 (run ``mutants_seed2_after``)
   * - mutants caught, all (at least 26 of 30)
     - 26
     - 27
   * - mutants caught, control (at least 14 of 20)
     - 19
     - 19
   * - survivors
     - 2, 7, 8, 31, 109
     - 2, 8, 31, 109
   * - bench runs, CPU time in all
     - 44.1 s
     - 35.0 s (``locked_half`` 1.8 s)
   * - mutants group
     - 967 s
     - 828 s

The times follow the load of the machine. The bench group alone at 5faf2e4 (``signoff run
signoff/sopt_tracker.toml --only lock,design,bench -j 4``, run ``bench``) passed 19 of 19 items,
with 35.0 s for the runs in all and 1.2 s for ``locked_half``. An earlier run of the same files
on a busier machine took 41.6 s, over the 40 s above which sign-off notes that gatesim and
mutants slow down. The runs took 44.1 s before the case was added, so the bench stays near that
limit with or without it. Coverage was not run on this draw.

The interface gives no cycle for the start and end of a lock, so the case keeps its starts well
inside the reads. A start in the first or last cycles of a read, or in the cycle of a take, is
not tested.

Release 1.4 draw
----------------

The whole sign-off runs of release 1.4 (``rel7`` on 47a7d12, ``rel8`` on 732de16) drew with the same
seed, and each caught 29 of 30 and 16 of 20 in control logic. The survivors of ``rel8``::

    note: survivor 4 (all): rtl/cfg_core.sv:410: bit 25 of 'read_value | ({32{read_select[15 + i]}} & {14'd0, state_x[18*i +: 18]})' stuck at 0 [...]
    note: survivor 93 (control): rtl/lane_rx.sv:76: g_lane[1].u_rx.odd_cycle stuck at 1
    note: survivor 94 (control): rtl/lane_rx.sv:76: g_lane[0].u_rx.write_ready stuck at 1
    note: survivor 106 (control): rtl/block_sequencer.sv:193: u_sequencer.serve_kept stuck at 1
    note: survivor 109 (control): rtl/update_engine.sv:384: 'h1_term[j] <= h1[18 * j +: 18]' inverted, in the logic of u_engine.h1_term

``rel7`` listed the same five. Both set aside control mutant 96 by rule and drew another. Mutant 4
is the one above; 94 and 109 are mutants 92 and 107 of the earlier draws under new numbers.

Mutants 93 and 106 come from the RTL mends of release 1.4. Each was put by hand into a copy of
the RTL at 732de16 and run in the unit bench of its unit:

- 93 (both overflow toggles taken on odd cycles, so one toggle flips on consecutive lane
  cycles): the lane receiver bench fails, ``crossing overflow_toggle: 3498 bit changes, 197 on
  consecutive lane cycles``, ``BENCH FAIL: 197 errors``. In simulation the synchronizer samples
  a value held for one cycle, so no count at a port can show it; the bench's crossing assertion
  is the test.
- 106 (the served set kept through every set opening): the sequencer bench skips subcarrier 15
  in three of eight passes (``written 7fff, skipped 8000``) and fails with 32 errors, also with
  the sequencer's own assertion taken out; with it in, the assertion stops the run (``pass of
  the newest set ends 326 cycles after the set opened``). The top-level bench's runs do not
  place a completion within the few cycles before a take that the unit bench's cases use, so
  the sign-off bench does not catch it.
- 94 passes the lane receiver bench too, as mutant 92 did; the reasons for 92 and 107 are above.

The sign-off bench has no test for 93 and 106; their tests are in the unit benches, which CI runs.

Top-level tests for 93 and 106
------------------------------

The sign-off bench at 8429c11 catches both, in runs that it already had (it holds twelve, the
most that the sign-off takes), and only through the ports.

- ``stopped_lane`` goes on after its own checks with every lane on a clock whose rising edges
  fall 3 ps after and 3 ps before the core edges in turn (cycles of 946 and 958 ps, the mean
  the core's period). With ``CTRL.run`` at 0 each lane carries two blocks of its first
  subcarrier in bursts of 12 symbols that overfill its FIFO, outside the lane rules. A block
  holds the symbols sent less those that ``OVERFLOW_COUNT`` counts, so single symbols bring that
  to 511 in the first block and 512 in the second, and the next start marker must raise
  ``DROP_COUNT`` after the first and leave it after the second. The check rests on the block
  rules of the interface alone, not on the FIFO's latency, and judges each lane by itself; the
  four lanes, driven alike, must also lose the same count.
- ``run_phase`` checks at every raise of ``run`` that no coefficient write comes before the next
  block completes, since every raise in the test comes after the window of the last complete
  set. A fifth part raises ``run`` at a quarter of the third set after a reset, with the second
  set complete and out of its window.

The mutants group on main's build (the layout of 732de16; run ``fn28``, ``signoff run
signoff/sopt_tracker.toml --only lock,design,bench,coverage,mutants,gatesim -j 8``, the same
draw) then fails both::

    93:  BENCH FAIL lane 1: after a block of 512 symbols by OVERFLOW_COUNT (572 sent, 60 lost), the
         next start marker leaves DROP_COUNT at 2, expected 1 (test stopped_lane, at 45331.700 ns)
    106: MISS 12 coefficient writes after run rose and before the next block completed, with no
         complete set in its window (part 5, at 127250.858 ns)
         BENCH FAIL 2 misses of the pass start checks (test run_phase, at 128341.700 ns)

A copy of the RTL with 93's change in all four lanes fails on lane 0 in the same way, and a copy
with ``serve_kept`` tied to 1 fails as 106 does. With the block check taken out of a scratch copy
of the bench, the lane comparison alone gives ``lanes driven alike lost 141 57 141 141 symbols of
block 0`` on 93.

What these tests leave:

- 93's test rests on the simulator's zero-delay order with edges 3 ps from the core's; it models
  no metastable sample.
- 106 is caught through its effect while the engine is idle (the second set served after its
  window). Its own mechanism, a pass carried through the opening of the set two after its own,
  needs ``run`` to rise late in a window and skips to delay the take of subcarrier 15, and no run
  of the bench does that. A completion a few cycles before a take, as the sequencer bench places
  it, cannot come within the lane rules: the take of subcarrier 15 comes about 3,910 cycles after
  the next set opens, and that set's block of 15 completes no sooner than about 4,095.
- Of the new part's three guards, ``no symbol of block N was lost`` fails on a scratch copy of
  the bench whose bursts hold 3 symbols, which the FIFO takes (``BENCH FAIL bench: no symbol of
  block 0 on lane 0 was lost (test stopped_lane, at 45731.700 ns)``). ``OVERFLOW_COUNT still
  rises after single symbols`` and ``a start marker after a quiet spell was lost`` were not seen
  to fail; a lost start marker trips the ``DROP_COUNT`` check ahead of the second.
- ``run_phase`` simulates 128 us against 110 us before, and ``stopped_lane`` 46 against 40 us.
  The twelve runs took 26.1 to 28.0 s one after another on the sign-off's build, against 24.2 to
  34.4 s before on a machine under varying load.
