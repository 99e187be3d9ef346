Sign-off report excerpts
========================

From the CI run of ``.ci/run`` on a fresh clone at commit 6778f81 (function groups, then
``signoff run --early`` on the placed DEF and the floorplan and scan check)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        17 of 17 items passed, 38 s
    PASS  coverage     3 of 3 items passed, 47 s
            note: 35 points in constant functions, or in code that constants switch off, are not counted
    PASS  mutants      2 of 2 items passed, 301 s
            note: survivor 4 (all): rtl/cfg_core.sv:406: bit 25 of 'read_value | ({32{read_select[15 + i]}} & {14'd0, state_x[18*i +: 18]})' stuck at 0 in 'read_value | ({32{read_select[15 + i]}} & {14'd0, state_x[18*i +: 18]})', in the logic of u_config.read_value (Yosys's $or, pin A, bit 25 of 32)
            note: survivor 14 (all): rtl/clock_mux.sv:16: g_lane[0].u_writer.g_packer[0].u_packer_gate.clk_in inverted at pin B1 of g_lane[3].u_rx.u_lane_clock_mux.u_mux
            note: control: set aside by rule, without proof, and redrawn: 94. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 92 (control): rtl/lane_rx.sv:70: g_lane[0].u_rx.write_ready stuck at 1
            note: survivor 107 (control): rtl/update_engine.sv:384: 'h1_term[j] <= h1[18 * j +: 18]' inverted, in the logic of u_engine.h1_term
    figures: bench_block_cycles=3897
    SIGNOFF PARTIAL sopt_tracker (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
    note: an early run on /tmp/cirun/main/build/flow/orfs/results/asap7/sopt_tracker/base/3_place.def, with ideal clocks and no parasitics; 'signoff help early' says what it leaves out
    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 17 s
            note: only taps were judged, by the rows and by the 143454 of 143454 cells that lie on one
    PASS  exceptions   3 of 3 items passed, 242 s
    PASS  constrained  19 of 19 items passed, 243 s
            note: timed by set_max_delay alone, with no port budget: apb_rst_n, core_rst_n
    PASS  sdc          27 of 27 items passed, 243 s
    figures: timed_endpoints=1.1031e+05 exceptions=15 excepted_endpoints=540 max_delays_ns=0.952
    SIGNOFF PARTIAL sopt_tracker (not signed off): 5 passed; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, rebuilt, levels, goals, faults, record
    utilization: start 0.619, placed 0.633; die 672.30 x 112.05 um (6.000:1)
    chains: [2623, 2623, 2623, 2623, 2623, 2623, 2623, 2624] flops, 15 lockup latches
    1 passed, 0 failed
