Sign-off report excerpts
========================

Function groups with the bench of 8429c11 (run fn28, main's build, the layout of 732de16)
------------------------------------------------------------------------------------------

``signoff run signoff/sopt_tracker.toml --only lock,design,bench,coverage,mutants,gatesim -j 8``
(long lines cut)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 47 s
    PASS  bench        20 of 20 items passed, 89 s
    PASS  coverage     3 of 3 items passed, 110 s
            note: 35 points in constant functions, or in code that constants switch off, are not counted
    PASS  mutants      2 of 2 items passed, 2387 s
            note: survivor 4 (all): rtl/cfg_core.sv:410: bit 25 of 'read_value | ({32{read_select[15 + i]}} & {14'd0, state_x[18*i +: 18]})' stuck at 0 in 'read_...
            note: control: set aside by rule, without proof, and redrawn: 96. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 94 (control): rtl/lane_rx.sv:76: g_lane[0].u_rx.write_ready stuck at 1
            note: survivor 109 (control): rtl/update_engine.sv:384: 'h1_term[j] <= h1[18 * j +: 18]' inverted, in the logic of u_engine.h1_term
    PASS  gatesim      24 of 24 items passed, 3650 s
    figures: bench_block_cycles=3898
    SIGNOFF PARTIAL sopt_tracker (not signed off): 6 passed; not run: size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, ...

From its ``report.json``: ``lines 97.796 %``, ``branches 95.967 %``, ``all 96.667 %, 29 of 30
caught``, ``control 90 %, 18 of 20 caught (0 others proved equivalent, 1 set aside)``.

Release bars on the layout of release 1.4 (``--release``, 118104a on rel8's build folder)
------------------------------------------------------------------------------------------

The last groups and the verdict::

    PASS  routing      6 of 6 items passed, 5170 s
    PASS  mutants      2 of 2 items passed, 6107 s
    PASS  drc          3 of 3 items passed, 6173 s
    PASS  gatesim      24 of 24 items passed, 6578 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_block_cycles=3898 synth_cells=1.2891e+05 die_area_um2=75331 core_area_um2=73642 cell_area_um2=21087 wire_length_um=1.3657e+06 power_mw=93.259 period_ns=0.952 setup_slack_ns=0.021217 hold_slack_ns=0.007548 timed_endpoints=1.1342e+05 exceptions=15 excepted_endpoints=564 max_delays_ns=0.952 die_aspect_ratio=6
    SIGNOFF PASS sopt_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

From its ``report.json``: ``setup_slack_ns | 0.021217, recorded as 0.021217 (within 0.019)``,
``power_mw | 93.259, recorded as 93.259 (within 1.87)``.

Release run rel8 on the layout of 732de16 (``make signoff``, clean checkout, ``-j 8 --record``)
------------------------------------------------------------------------------------------------

The last groups and the verdict (long lines cut)::

    PASS  ir           2 of 2 items passed, 5398 s
            note: static, with ideal supplies: VDD at the 27 points of power.sources; VSS at the 27 points of power.sources
    PASS  drc          3 of 3 items passed, 6258 s
            note: the deck ran on 164 of the die's 816 windows; --seed draws others
            note: 114137 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 6349 s
    PASS  gatesim      24 of 24 items passed, 6451 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    FAIL  goals        5 of 6 items passed, 0 s
            fail pending/die_area_um2: nothing fails under the pending row sopt_tracker:goals:die_area_um2: remove the row
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_block_cycles=3898 synth_cells=1.2891e+05 die_area_um2=75331 core_area_um2=73642 cell_area_um2=21087 wire_length_um=1.3657e+06 power_mw=93.259 period_ns=0.952 setup_slack_ns=0.021217 hold_slack_ns=0.007548 timed_endpoints=1.1342e+05 exceptions=15 excepted_endpoints=564 max_delays_ns=0.952 die_aspect_ratio=6
    SIGNOFF FAIL sopt_tracker (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

From its ``report.json``: ``setup/func/SS 0.021217 ns (at least 0),
u_engine.u_bank_a.u_macro/rd_out[40] to u_engine.operand_a[3][7]$_DFFE_PP_/D``, ``hold/func/FF
0.007548 ns (at least 0), u_engine.product[11][22]$_DFF_P_/QN to
u_engine.product[11][20]$_DFF_P_/SI``, ``drop/VDD 1.6313 % (at most 2), 11.4 mV at
clk_tap_1423844``, ``drop/VSS 1.8477 % (at most 2), 12.9 mV at clk_tap_1423844``, ``die_area_um2
75331 (at most 75332)``, ``slew/func/TT 50.353 ps (at most 60)``. ``make
measure-signoff-parasitics`` on its parasitics: ``FAIL core_clk: SS insertion 384.9 ps over 380
at u_engine.u_bank_a.u_macro/clk``.

Release run rel7 on the layout of 47a7d12 (``make signoff``, clean checkout, ``-j 8 --record``)
------------------------------------------------------------------------------------------------

The last groups and the verdict::

    PASS  gatesim      24 of 24 items passed, 6792 s
    PASS  drc          3 of 3 items passed, 6818 s
    PASS  mutants      2 of 2 items passed, 6856 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    FAIL  goals        4 of 5 items passed, 0 s
            fail die_area_um2: 75695 (at most 75332)
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_block_cycles=3898 synth_cells=1.2891e+05 die_area_um2=75695 core_area_um2=74001 cell_area_um2=21687 wire_length_um=1.3799e+06 power_mw=93.958 period_ns=0.952 setup_slack_ns=0.025022 hold_slack_ns=0.007794 timed_endpoints=1.1343e+05 exceptions=15 excepted_endpoints=556 max_delays_ns=0.952 die_aspect_ratio=6
    SIGNOFF FAIL sopt_tracker (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make measure-signoff-parasitics`` on its parasitics: ``FAIL core_clk: SS insertion 381.5 ps
over 380 at u_config.active_p0[165]$_SDFF_PP0_/CLK``.

Sign-off timing group on the release 1.4 trial layout t19b8 (9f18994, ``--only timing -j 6``)
---------------------------------------------------------------------------------------------

::

    PASS  electrical   13 of 13 items passed, 1352 s
    PASS  parasitics   3 of 3 items passed, 1360 s
    PASS  slack        36 of 36 items passed, 1368 s
    PASS  corners      11 of 11 items passed, 1369 s
    PASS  constrained  19 of 19 items passed, 3236 s
    PASS  exceptions   3 of 3 items passed, 3236 s
    PASS  clocks       25 of 25 items passed, 3237 s
    PASS  sdc          27 of 27 items passed, 3237 s
    figures: period_ns=0.952 setup_slack_ns=0.029059 hold_slack_ns=0.007934 timed_endpoints=1.1252e+05 exceptions=15 excepted_endpoints=556 max_delays_ns=0.952
    SIGNOFF PARTIAL sopt_tracker (not signed off): 8 passed; not run: lock, design, bench, ...

From its ``report.json``: ``slew/func/TT 47.843 ps (at most 60)``, ``port_skew/func/SS/core_clk
0.0097625 ns (at most 0.0476)``. The same group on ``t19s`` (f9d8387) passed its eight checks with
setup +21.862 ps, hold +7.952 ps and a clock slew of 48.012 ps at TT. ``make
measure-signoff-parasitics`` on the parasitics of these runs gave the insertion and skew of the
clock tree record (386.1 ps and 63.5 ps at FF on ``t19b8``, 378.2 ps and 64.2 ps on ``t19s``).

Release run rel6 on the layout of 6755b3a (``make signoff``, clean checkout, ``-j 8 --record``)
------------------------------------------------------------------------------------------------

::

    PASS  electrical   13 of 13 items passed, 2438 s
    PASS  slack        36 of 36 items passed, 2469 s
            note: paths that touch fakeram7_64x256, fakeram_256x128 are estimates: the timing views are typical only
    PASS  power        8 of 8 items passed, 3119 s
    PASS  ir           2 of 2 items passed, 4625 s
    PASS  clocks       25 of 25 items passed, 5673 s
    PASS  drc          3 of 3 items passed, 5718 s
            note: the deck ran on 164 of the die's 816 windows; --seed draws others
            note: 112752 markers lie in 15 rules that stock blocks break too, and are not judged
    figures: bench_block_cycles=3897 synth_cells=1.2772e+05 die_area_um2=75331 core_area_um2=73642 cell_area_um2=21207 wire_length_um=1.3666e+06 power_mw=89.608 period_ns=0.952 setup_slack_ns=0.02234 hold_slack_ns=0.008705 timed_endpoints=1.1065e+05 exceptions=15 excepted_endpoints=556 max_delays_ns=0.952 die_aspect_ratio=6
    SIGNOFF PASS sopt_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off timing group on the trial layout f1b (a15d73d, ``--only timing``)
--------------------------------------------------------------------------

::

    FAIL  electrical   11 of 13 items passed, 1383 s
            fail slew/func/SS: 1 pins over; worst engine_reset$_DFF_P_/SE 0.3252 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst engine_reset$_DFF_P_/SE 0.3252 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 1394 s

Release bars on the layout of release 1.2 (``--release``, bf07dfe on rel4's build folder)
-----------------------------------------------------------------------------------------

::

    PASS  slack        36 of 36 items passed, 2701 s
    PASS  ir           2 of 2 items passed, 3106 s
    PASS  drc          3 of 3 items passed, 4250 s
    PASS  clocks       25 of 25 items passed, 4554 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_block_cycles=3897 synth_cells=1.2772e+05 die_area_um2=75331 core_area_um2=73642 cell_area_um2=21564 wire_length_um=1.3636e+06 power_mw=89.407 period_ns=0.952 setup_slack_ns=0.013216 hold_slack_ns=0.016864 timed_endpoints=1.1066e+05 exceptions=15 excepted_endpoints=556 max_delays_ns=0.952 die_aspect_ratio=6
    SIGNOFF PASS sopt_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release run rel4 on the layout of b7b7d20 (``make signoff``, clean checkout, ``-j 8 --record``)
-----------------------------------------------------------------------------------------------

::

    PASS  slack        36 of 36 items passed, 3132 s
            note: paths that touch fakeram7_64x256, fakeram_256x128 are estimates: the timing views are typical only
    PASS  ir           2 of 2 items passed, 3867 s
    PASS  clocks       25 of 25 items passed, 4914 s
    PASS  drc          3 of 3 items passed, 4949 s
            note: the deck ran on 164 of the die's 816 windows; --seed draws others
            note: 111167 markers lie in 15 rules that stock blocks break too, and are not judged
    figures: bench_block_cycles=3897 synth_cells=1.2772e+05 die_area_um2=75331 core_area_um2=73642 cell_area_um2=21564 wire_length_um=1.3636e+06 power_mw=89.407 period_ns=0.952 setup_slack_ns=0.013216 hold_slack_ns=0.016864 timed_endpoints=1.1066e+05 exceptions=15
    SIGNOFF PASS sopt_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``ir`` items: ``drop/VDD 1.5541 % (at most 2), 10.9 mV at clk_tap_1128333`` and ``drop/VSS
1.5201 % (at most 2), 10.6 mV at clk_tap_1128333``. The worst ``clocks`` port item at SS:
``port_skew/func/SS/lane_clk2 0.030442 ns (at most 0.0476), g_lane[2].u_rx.capture_sym[27]``.

Partial run c1 on a trial with the 0.160 um trunk (``--only slack,clocks``, stopped after slack)
------------------------------------------------------------------------------------------------

::

    FAIL  slack        34 of 36 items passed, 1306 s
        fail hold/func/FF: -0.000432 ns (at least 0), g_lane[2].u_writer.wr_data[15]$_DFFE_PP_/QN to g_buffer[8].u_sram.u_macro/wd_in[15]; 2 of 44536 endpoints miss, by 0.000464 ns in all
        fail hold/shift/FF: -0.005736 ns (at least 0), u_apb.req_wdata[4]$_DFF_P_/QN to u_config.access_wdata[4]$_SDFF_PP0_/D; 3 of 65766 endpoints miss, by 0.0062 ns in all

Release bars on the layout of release 1.1 (``--release``, 3e0fc38 on rel3's build folder)
-----------------------------------------------------------------------------------------

::

    PASS  slack        36 of 36 items passed, 3079 s
    PASS  ir           2 of 2 items passed, 4751 s
    PASS  clocks       25 of 25 items passed, 5376 s
    PASS  drc          3 of 3 items passed, 5535 s
            note: the deck ran on 164 of the die's 816 windows; --seed draws others
            note: 111717 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_block_cycles=3897 synth_cells=1.2772e+05 die_area_um2=75331 core_area_um2=73642 cell_area_um2=21163 wire_length_um=1.3642e+06 power_mw=88.787 period_ns=0.952 setup_slack_ns=0.023338 hold_slack_ns=0.004763 timed_endpoints=1.1066e+05 exceptions=15 excepted_endpoints=556 max_delays_ns=0.952 die_aspect_ratio=6
    SIGNOFF PASS sopt_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release run rel3 on the layout of 2972205 (``make signoff``, clean checkout, ``-j 8 --record``)
-----------------------------------------------------------------------------------------------

::

    PASS  slack        36 of 36 items passed, 2395 s
    PASS  ir           2 of 2 items passed, 3654 s
    PASS  clocks       25 of 25 items passed, 4652 s
    PASS  drc          3 of 3 items passed, 4938 s
            note: the deck ran on 164 of the die's 816 windows; --seed draws others
            note: 111717 markers lie in 15 rules that stock blocks break too, and are not judged
    figures: bench_block_cycles=3897 synth_cells=1.2772e+05 die_area_um2=75331 core_area_um2=73642 cell_area_um2=21163 wire_length_um=1.3642e+06 power_mw=88.787 period_ns=0.952 setup_slack_ns=0.023338 hold_slack_ns=0.004763 timed_endpoints=1.1066e+05 exceptions=15 excepted_endpoints=556 max_delays_ns=0.952 die_aspect_ratio=6
    SIGNOFF PASS sopt_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``ir`` items: ``drop/VDD 1.462 % (at most 2), 10.2 mV at clk_tap_1128327`` and ``drop/VSS
1.431 % (at most 2), 10 mV at clk_tap_1128327``.

Release bars on the layout of release 1.0 (``--release``, 53e1142 on rel2's build folder)
-----------------------------------------------------------------------------------------

::

    PASS  slack        36 of 36 items passed, 2278 s
    PASS  ir           2 of 2 items passed, 3591 s
    PASS  clocks       25 of 25 items passed, 5004 s
    PASS  drc          3 of 3 items passed, 5056 s
            note: the deck ran on 164 of the die's 816 windows; --seed draws others
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_block_cycles=3897 synth_cells=1.2772e+05 die_area_um2=75331 core_area_um2=73642 cell_area_um2=21164 wire_length_um=1.3641e+06 power_mw=88.785 period_ns=0.952 setup_slack_ns=0.023486 hold_slack_ns=0.004776 timed_endpoints=1.1066e+05 exceptions=15 excepted_endpoints=556 max_delays_ns=0.952 die_aspect_ratio=6
    SIGNOFF PASS sopt_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release run rel2 on the layout of a936d4a (``make signoff``, clean checkout, ``-j 8 --record``)
-----------------------------------------------------------------------------------------------

::

    PASS  slack        36 of 36 items passed, 3322 s
    PASS  ir           2 of 2 items passed, 4398 s
    PASS  drc          3 of 3 items passed, 5246 s
            note: the deck ran on 164 of the die's 816 windows; --seed draws others
            note: 111793 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  clocks       25 of 25 items passed, 5642 s
    figures: bench_block_cycles=3897 synth_cells=1.2772e+05 die_area_um2=75331 core_area_um2=73642 cell_area_um2=21164 wire_length_um=1.3641e+06 power_mw=88.785 period_ns=0.952 setup_slack_ns=0.023486 hold_slack_ns=0.004776 timed_endpoints=1.1066e+05 exceptions=15 excepted_endpoints=556 max_delays_ns=0.952 die_aspect_ratio=6
    SIGNOFF PASS sopt_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``ir`` items: ``drop/VDD 1.462 % (at most 2), 10.2 mV at clk_tap_1128327`` and ``drop/VSS
1.431 % (at most 2), 10 mV at clk_tap_1128327``.

Release candidate rel1 on the layout of 38eeac2 (``make signoff``, clean checkout, ``-j 8 --record``)
------------------------------------------------------------------------------------------------------

::

    FAIL  slack        35 of 36 items passed, 2952 s
            fail hold/shift/FF: -0.001185 ns (at least 0), u_apb.req_wdata[14]$_DFF_P_/QN to u_config.access_wdata[14]$_SDFF_PP0_/D; 8 of 65766 endpoints miss, by 0.006105 ns in all
    PASS  ir           2 of 2 items passed, 5047 s
    PASS  routing      6 of 6 items passed, 5489 s
    PASS  drc          3 of 3 items passed, 5556 s
            note: the deck ran on 164 of the die's 816 windows; --seed draws others
            note: 111793 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  clocks       25 of 25 items passed, 5847 s
    figures: bench_block_cycles=3897 synth_cells=1.2772e+05 die_area_um2=75331 core_area_um2=73642 cell_area_um2=21162 wire_length_um=1.3641e+06 power_mw=88.785 period_ns=0.952 setup_slack_ns=0.023486 hold_slack_ns=-0.001185 timed_endpoints=1.1066e+05 exceptions=15 excepted_endpoints=556 max_delays_ns=0.952 die_aspect_ratio=6
    SIGNOFF FAIL sopt_tracker (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``clocks`` items of the lane ports at SS (from ``report.json``): ``lane_clk0 0.018124 ns``,
``lane_clk1 0.02844 ns``, ``lane_clk2 0.030826 ns``, ``lane_clk3 0.018818 ns`` (at most 0.0476),
0 of 36 port registers over in each.

Whole run full4 on the layout of 3315d25 (``-j 8 --record``)
------------------------------------------------------------

::

    FAIL  crossings    9 of 11 items passed, 629 s
            fail synchroniser/g_lane[*].u_rx.read_gray: g_lane[1].u_rx.write_gray[0] to g_lane[1].u_rx.u_write_pointer_sync.meta[0]: stage 1 of 2 (g_lane[1].u_rx.u_write_pointer_sync.meta[0]) must feed one flip-flop of its own clock and nothing else, and feeds g_lane[1].u_rx.u_write_pointer_sync.stable[0], scan_lockup_7_393
            fail reset/apb_rst_n: apb_rst_n to u_apb_reset_sync.meta: stage 1 of 2 (u_apb_reset_sync.meta) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_2_258, u_apb_reset_sync.stable
    PASS  gatesim      20 of 20 items passed, 3101 s
    FAIL  slack        36 of 37 items passed, 3655 s
            fail pending/hold/shift/*: nothing fails under the pending row sopt_tracker:slack:hold/shift/*: remove the row
    PASS  ir           2 of 2 items passed, 4640 s
    PASS  drc          3 of 3 items passed, 4734 s
            note: the deck ran on 164 of the die's 816 windows; --seed draws others
            note: 112687 markers lie in 15 rules that stock blocks break too, and are not judged
    OPEN  clocks       23 of 25 items passed, 5553 s
            fail port_skew/func/SS/lane_clk1: 0.052452 ns (at most 0.0476), g_lane[1].u_rx.capture_sym[5]$_DFF_P_/CLK at 0.1497, mean 0.2022; 36 of 36 port registers over
            fail port_skew/func/SS/lane_clk2: 0.059909 ns (at most 0.0476), g_lane[2].u_rx.capture_sym[21]$_DFF_P_/CLK at 0.1375, mean 0.1974; 36 of 36 port registers over
    figures: bench_block_cycles=3897 synth_cells=1.2772e+05 die_area_um2=75331 core_area_um2=73642 cell_area_um2=21151 wire_length_um=1.3604e+06 power_mw=88.563 period_ns=0.952 setup_slack_ns=0.027171 hold_slack_ns=0.004105 timed_endpoints=1.1066e+05 exceptions=15 excepted_endpoints=556 max_delays_ns=0.952 die_aspect_ratio=6
    SIGNOFF FAIL sopt_tracker (not signed off): 25 passed; failed: crossings, slack; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``ir`` items: ``drop/VDD 1.472 % (at most 2), 10.3 mV at clk_tap_1129744`` and ``drop/VSS
1.4754 % (at most 2), 10.3 mV at clk_tap_1429747``.

Crossings on the trial layout with the mended chain order (d18e92a, ``--only crossings,structure``)
---------------------------------------------------------------------------------------------------

::

    PASS  structure    7 of 7 items passed, 116 s
    PASS  crossings    11 of 11 items passed, 274 s

CI run of ``.ci/run`` on a fresh clone at commit dea37c9 (33 min 17 s)
------------------------------------------------------------------------

The function groups with coverage and mutants, the early run on the placed DEF, the floorplan and
scan check with its planted fault, the route check with its planted fault; both equivalence steps
of the routed netlist (routed to synthesized, synthesized to RTL) ended equivalent::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        18 of 18 items passed, 59 s
    PASS  coverage     3 of 3 items passed, 73 s
    PASS  mutants      2 of 2 items passed, 398 s
            note: survivor 4 (all): rtl/cfg_core.sv:406: bit 25 of 'read_value | ({32{read_select[15 + i]}} & {14'd0, state_x[18*i +: 18]})' stuck at 0 in 'read_value | ({32{read_select[15 + i]}} & {14'd0
            note: survivor 14 (all): rtl/clock_mux.sv:16: g_lane[0].u_writer.g_packer[0].u_packer_gate.clk_in inverted at pin B1 of g_lane[3].u_rx.u_lane_clock_mux.u_mux
            note: survivor 92 (control): rtl/lane_rx.sv:70: g_lane[0].u_rx.write_ready stuck at 1
            note: survivor 107 (control): rtl/update_engine.sv:384: 'h1_term[j] <= h1[18 * j +: 18]' inverted, in the logic of u_engine.h1_term
    figures: bench_block_cycles=3897
    SIGNOFF PARTIAL sopt_tracker (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, para
    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 27 s
            note: only taps were judged, by the rows and by the 142233 of 142233 cells that lie on one
    PASS  exceptions   3 of 3 items passed, 510 s
    PASS  constrained  19 of 19 items passed, 511 s
            note: timed by set_max_delay alone, with no port budget: apb_rst_n, core_rst_n
    PASS  sdc          27 of 27 items passed, 512 s
    figures: timed_endpoints=1.103e+05 exceptions=15 excepted_endpoints=536 max_delays_ns=0.952
    SIGNOFF PARTIAL sopt_tracker (not signed off): 5 passed; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, grid, routing, antenna, power, ir, 
    utilization: start 0.619, placed 0.626; die 672.30 x 112.05 um (6.000:1)
    chains: [2623, 2623, 2623, 2623, 2623, 2623, 2623, 2624] flops, 13 lockup latches
    1 passed, 0 failed
    flow-check fails on a turned SRAM
    PASS check_route
    route-check fails on a router marker
    real 33m17.328s

Whole run full3
---------------

``signoff run signoff/sopt_tracker.toml -j 2 --record`` on the layout of dea37c9, every group
that it had judged when it was stopped at 23:50 so that the session could land (long lines cut at 240 characters)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 99 s
    PASS  design       14 of 14 items passed, 102 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 184 s
            note: latches that are listed: 13
            note: unread inputs that are listed: 15
    PASS  grid         7 of 7 items passed, 384 s
    PASS  placement    4 of 4 items passed, 882 s
    PASS  crossings    11 of 11 items passed, 2146 s
            note: scan_en is taken as 0, so paths along the scan chains are not searched
            note: scan_in[0] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[1] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[2] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[3] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[4] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[5] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[6] is taken as 0, so paths along the scan chains are not searched
            note: scan_in[7] is taken as 0, so paths along the scan chains are not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  lvs          7 of 7 items passed, 2253 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  power        8 of 8 items passed, 4329 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram_256x128, fakeram7_64x256 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  macros       11 of 11 items passed, 4671 s
    PASS  coverage     3 of 3 items passed, 4805 s
            note: 35 points in constant functions, or in code that constants switch off, are not counted
    PASS  rtl          7 of 7 items passed, 5017 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
            note: not a full proof: 1586 of 67645 compare points rest on 20000 random cycles (g_measure[0].u_lane.product[0][10], g_measure[0].u_lane.product[0][12], g_measure[0].u_lane.product[0][14] and 1583 more)
    FAIL  ir           0 of 2 items passed, 5331 s
            note: static, with ideal supplies: VDD at the 26 points of power.sources; VSS at the 26 points of power.sources
    PASS  bench        18 of 18 items passed, 5410 s
    PASS  equiv        6 of 6 items passed, 6017 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  electrical   13 of 13 items passed, 6251 s
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 6261 s
    OPEN  slack        32 of 36 items passed, 6268 s
            note: paths that touch fakeram7_64x256, fakeram_256x128 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 6272 s
            note: one set of RC rules serves the slow and the fast corner


``signoff run signoff/sopt_tracker.toml --only ir`` on the same layout, with the ``ir`` row of the
pending list::

    OPEN  ir           0 of 2 items passed, 2262 s
            fail drop/VDD: 2.0376 % (at most 2), 14.3 mV at g_buffer[15].u_sram.u_macro (662.84, 43.008) [open]
            fail drop/VSS: 6.9016 % (at most 2), 48.3 mV at g_buffer[0].u_sram.u_macro (25.448, 43.008) [open]
    SIGNOFF PARTIAL sopt_tracker (not signed off): 0 passed; open: ir
