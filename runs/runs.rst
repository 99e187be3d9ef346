Runs
====

All runs at SS (0.63 V, 100 C) with 5% derates, 952 ps on ``core_clk``, 8 threads. Placement
figures use estimated wires; the first three come before ``repair_timing``, the later ones after
the placement repair. Routed figures come from the flow's extraction at both corners. Overflow is
the global router's count of gcell edges over capacity in its final congestion report.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - first placement, behavioural clock mux
     - before 0e43d42
     - placement
     - -474
     -
     -
     -
     -
     - 44,714
   * - first placement
     - 102587d
     - placement
     - -271
     - -114
     -
     -
     -
     - 44,714
   * - trial clock tree
     - 102587d
     - clock tree, no repair
     -
     -
     - -131
     -
     -
     -
   * - placement after the RTL path fixes
     - 46f3412
     - placement; the post-tree stage ran 15 minutes without finishing and was stopped
     - -189
     - -18.3
     -
     -
     -
     - 46,593
   * - first full pass (RTL freeze d6e30d7)
     - fb31408
     - GDS
     - +1.2 (placed +20.6)
     - 0
     - +4.5
     - 7
     - 0
     - 47,422
   * - port buffers held, local test enables, ECO after detailed routing
     - 28cb9fa
     - GDS; whole sign-off run ``full2``, stopped after 21 groups
     - +10.1 (placed +21.1, routed before the ECO -103.7)
     - 0
     - +11.5
     - 29
     - 0
     - 47,618
   * - the ECO also repairs the ``scan_en`` tree (final layout)
     - dea37c9
     - GDS; whole sign-off run ``full3``
     - +10.1 (placed +21.1, routed before the ECO -103.7)
     - 0
     - +11.5
     - 29
     - 0
     - 47,621
   * - chains by x slice, 4 threads (reference for the chain order)
     - 946fb20
     - placement
     - placed +21.05
     - 0
     -
     -
     -
     - 46,121
   * - chain ends at the scan ports, bands between, 4 threads
     - 11e60ac
     - placement
     - placed +21.39
     - 0
     -
     -
     -
     - 45,929
   * - power grid with M7 to M9 at twice the density and bumps of both rails at both ends (4 threads)
     - 51bb3a6
     - GDS; sign-off ``ir`` group ``ir_h2``
     - +8.6 (placed +16.6)
     - 0
     - +7.6
     - 33
     - 0
     - 47,878
   * - core_clk local tree, trunk 0.160 um wide, shift hold repair, chain ends at the ports (6 threads)
     - 700ff8b without its trunk rule
     - GDS
     - +10.8 (placed +16.2 after the tree)
     - 0
     - +13.1
     -
     - 0
     - 46,642
   * - local tree with sized taps, trunk at least width, power grid of ffd304b (6 threads)
     - ffd304b
     - GDS
     - +21.6 (+15.9 after the tree)
     - 0
     - +13.7
     - 43
     - 0
     - 47,013
   * - the same with the local nets renamed (8 threads), layout of the whole run ``full4``
     - 3315d25
     - GDS; whole sign-off run ``full4``
     - +21.6
     - 0
     - +13.7
     -
     - 0
     - 47,013
   * - taps on the trunk line, mended chain order (trial, 5 threads)
     - d18e92a with the taps moved
     - GDS; ``--only crossings,structure``
     - -45.7
     -
     - +13.5
     -
     - 0
     -
   * - mended chain order, layout of the partial run ``part12`` (8 threads)
     - db0eb7e
     - GDS; ``--only crossings,structure,slack,clocks,electrical``
     - +11.4
     - 0
     - +13.3
     -
     - 0
     - 47,022
   * - two buffer stages in front of each lane capture row (8 threads)
     - 0f2c004
     - GDS
     - +19.5
     - 0
     - +12.8
     -
     - 0
     - 47,033
   * - the same with the lane data nets held against repair (8 threads), release candidate
     - 38eeac2
     - GDS; whole sign-off run ``rel1`` from a clean checkout
     - +11.7
     - 0
     - +12.6
     - 31
     - 0
     - 47,024
   * - routed ECO stage, one delay cell at each of the 31 configuration capture registers (8 threads), release 1.0
     - a936d4a
     - GDS; whole sign-off run ``rel2`` from a clean checkout
     - +11.7
     - 0
     - +12.6
     - 31
     - 0
     - 47,026
   * - core_clk tree sized on the routed layout of 38eeac2, ``make clock-eco`` (trial, 6 threads)
     - 38eeac2 with the stage of the scripts in ``flow/clock_eco.tcl``
     - routed ECO database
     - +4.45
     - 0
     - +4.95
     -
     - 0
     -
   * - functional reload after the shift repair unsets the shift port delays by clock (trial from a copy of the main build, 8 threads)
     - 17f9a54
     - GDS; placement, tree and global route byte-identical to a936d4a's
     - +18.55
     - 0
     - +12.64
     - 31
     - 0
     - 47,025
   * - the same with the lane capture check and message numbers (8 threads, clean checkout), release 1.1
     - 2972205
     - GDS (same DEF as the trial); whole sign-off run ``rel3`` from a clean checkout
     - +18.55
     - 0
     - +12.64
     - 31
     - 0
     - 47,025

   * - core_clk tree trial tA: 0.160 um trunk, ladders in order of delay (3 threads, from the placement of 2972205)
     - e26ef71 with the trial's tree script
     - GDS
     - +10.38
     - 0
     - +12.77
     - 43
     - 3
     - 46,985
   * - trial tC: tA with 16 sinks a leaf, four leaves a gate copy
     - the same
     - GDS
     - +20.06
     - 0
     - +13.22
     - not kept
     - not kept
     - not kept
   * - trial tD: tA with 12 sinks a leaf, four leaves a gate copy
     - the same
     - GDS
     - +8.94
     - 0
     - +13.53
     - not kept
     - not kept
     - not kept
   * - trial tE: tA with the routed sizing of the tree and shift hold margin 18 ps, no point fix
     - the same
     - GDS
     - +6.52
     - 0
     - +19.03
     - 41
     - 1
     - 47,374
   * - trial tG: tE with BUFx24 trunk nodes
     - the same
     - GDS
     - +7.31
     - 0
     - +19.03
     - 33
     - 1
     - 47,389
   * - trial tH: tG with one tap for every 12 level-1 cells
     - the same
     - GDS
     - +6.33
     - 0
     - +18.38
     - 38
     - 2
     - 47,345
   * - trial c1: tH with BUFx16f trunk nodes (main build, 8 threads); partial sign-off run ``c1`` (slack failed, two hold items)
     - the same
     - GDS
     - +6.60
     - 0
     - +18.25
     - 38
     - 0
     - 47,376
   * - trial tI: c1 with the test clock feeds through buffers and shift last in the routed repair (6 threads)
     - e8eff69 and 410f718 (0.160 um trunk)
     - GDS
     - +6.49
     - 0
     - +18.43
     - 41
     - 0
     - 47,584
   * - release 1.2 candidate: tI with the least-width trunk (8 threads, clean checkout)
     - b7b7d20
     - GDS; whole sign-off run ``rel4`` from a clean checkout
     - +5.96
     - 0
     - +18.88
     - 39
     - 0
     - 47,426
   * - scan order by clock leaf on rel4's placement and tree, margins of release 1.2 (6 threads)
     - 3a1841d (scan reorder alone)
     - detailed route
     - +18.56
     - 0
     - +18.43
     - 38
     - 0
     - 46,992
   * - f1a: extraction fit and margins, without the scan reorder (8 threads)
     - bfc6dbb
     - stopped in the tree stage (lane2_sym[24] buffered twice, FLW-0936)
     - 
     - 
     - 
     - 
     - 
     - 
   * - f1b, first two tries: fit, margins and scan reorder (8 threads)
     - 934560a, then 6e8ebcf
     - stopped in the tree stage (lane0_sc[0] behind a delay cell, FLW-0936; then chain 7 headed by a synchronizer stage, FLW-0962)
     - 
     - 
     - 
     - 
     - 
     - 
   * - f1b: fit, margins and scan reorder (8 threads)
     - a15d73d
     - GDS; sign-off timing group ``signoff_f1b``
     - +24.65
     - 0
     - +9.08
     - 41
     - 0
     - 47,043
   * - first release 1.3 candidate: f1b with small gate copies joined to a neighbour and the routed slew limit (8 threads, clean checkout)
     - 87d35e9
     - GDS; whole sign-off run ``rel5``, stopped by the memory limit in its last groups; lane report failed (lane 2 at SS)
     - +24.72
     - 0
     - +9.02
     - 73
     - 0
     - 47,005
   * - release 1.3: rel5 with lane capture flops kept by their port buffers (8 threads, clean checkout)
     - 6755b3a
     - GDS; whole sign-off run ``rel6`` from a clean checkout
     - +26.78
     - 0
     - +8.76
     - 40
     - 0
     - 47,069
   * - w19a-0: release 1.3's inputs at 4 threads, on a copy of rel6's build
     - 9395378
     - placement, equal to rel6's byte for byte
     - +18.20
     - 0
     -
     -
     -
     - 46,446
   * - w19a-1 and w19a-2: one procedure for lane net loads, shift hold uncertainty from the shift constraints (4 threads)
     - 1ee2d6d, 0529c79
     - detailed route, every database equal to rel6's; sign-off timing group ``signoff_w19a_sdc`` on rel6's final layout
     - +26.78
     - 0
     - +8.76
     - 40
     - 0
     - 47,069
   * - w19a-3: w19a-2 without the routed slew limit (4 threads)
     - 0529c79, the limit's line left out of the routed repair
     - detailed route
     - +26.73
     - 0
     - +8.76
     - 40
     - 0
     - 47,068
   * - t19s: release 1.4 spine at the tree stage, on rel6's placement (6 threads)
     - 83f0a40 with CLOCK_TRUNK = spine
     - clock tree; latest sink 409.7 ps at SS on the estimate, not routed
     - +17.77
     -
     - +8.09
     -
     -
     -
   * - t19b2 to t19b7: release 1.4 binary trunk at the tree stage, on rel6's placement (5 or 6 threads)
     - 2400d8f to 27883ae
     - clock tree; latest sink 368.8 to 384.2 ps at SS on the estimate (runs/clock_tree.rst)
     - +12.60 to +19.39
     -
     - +4.58 to +8.66
     -
     -
     -
   * - t19s4: the binary trunk of t19b4 with 12 loads a tap, routed (tree at 6 threads, route at 8)
     - f9d8387
     - detailed route and GDS; sign-off timing group (setup, hold, electrical pass), skew 64.2 ps at FF on its parasitics
     - +24.43
     - 0
     - +8.18
     - 75
     - 0
     - 47,303
   * - t19b8: a quarter-point node for each eighth half, interleaved taps, nodes sized at placement (tree at 5 threads, route and GDS at 7)
     - 9f18994
     - detailed route and GDS; sign-off timing group (setup, hold, electrical pass), insertion 386.1 ps and skew 63.5 ps at FF on its parasitics
     - +25.48
     - 0
     - +8.22
     - 76
     - 0
     - 47,432
   * - t19c10: t19b8's tree with the routed sizing's taps and nodes down to BUFx2 (route and GDS at 8)
     - acff3ba
     - detailed route and GDS; skew 36.0, 43.8 and 51.6 ps at SS, TT and FF on the flow's parasitics
     - +25.78
     - 0
     - +8.22
     - 76
     - 0
     - 47,421
   * - ci19-alone: the CI run on a clean clone, machine otherwise idle (flow at 8 threads)
     - 23f0189 (the flow of t19c10)
     - detailed route, with every CI check (17 of 17 steps, 28 min 3 s)
     - +25.78
     - 0
     - +8.22
     - 76
     - 0
     - 47,421
   * - base19: main's flow again on a new machine, before the RTL mends (route at 8)
     - 76621e6
     - detailed route; the route check of both modes (shift setup +399.46 ps, hold +8.22 ps)
     - +25.78
     - 0
     - +8.22
     - 76
     - 0
     - 47,421
   * - trial25: the block set rule at a 2,048-cycle gap and the crossing mends (route at 8)
     - 7dc49d8
     - detailed route
     - +24.68
     - 0
     - +8.31
     - 66
     - 0
     - 47,642
   * - rel7a: the release candidate, set gap of 4,064 cycles (route and GDS at 8, clean build)
     - 3e25f5e
     - detailed route and GDS; func setup missed on three SRAM read paths of bank A
     - -5.22
     - -0.008
     - +5.73
     - 62
     - 0
     - 48,166
   * - rel7b: rel7a with up to three func rounds after the shift rounds; the second round
       changed nothing (route and GDS at 8)
     - 3155436
     - GDS; the whole sign-off run started on it was stopped after its first groups, once the
       tree's outlier was found (``rtl_mends_1_4.rst``)
     - -5.22
     - -0.008
     - +5.73
     - 62
     - 0
     - 48,166
   * - rel7: the release run, small groups of a gate bisected beyond twice the copy span (tree,
       route and GDS at 8 on rel7b's placement, whose inputs are unchanged); ``make signoff``
     - 47a7d12
     - GDS; whole sign-off run ``rel7`` (``signoff.rst``)
     - +24.59
     - 0
     - +8.15
     - 50
     - 0
     - 47,549
   * - ci25: the CI run on a clean clone, empty home folder, machine otherwise idle (flow at 8)
     - 639ca75 (the flow of 47a7d12 but for a comment)
     - detailed route, with every CI check (18 of 18 steps, 32 min 12 s)
     - +24.6
     - 0
     - +8.2
     - 50
     - 0
     - 47,549
   * - rel8: the release run, the die held at the outline fixed at RTL freeze (672.30 x 112.05
       um); ``make signoff`` on a clean clone (flow at 8); the same layout as the main build's
     - 732de16
     - GDS; whole sign-off run ``rel8`` (``signoff.rst``)
     - +24.92
     - 0
     - +7.70
     - 7
     - 0
     - 46,948
   * - ci26: the CI run on a clean clone, empty home folder, machine otherwise idle (flow at 8)
     - fffe420 (the flow of 732de16)
     - detailed route, with every CI check (18 of 18 steps, 23 min 59 s)
     - +24.9
     - 0
     - +7.7
     - 7
     - 0
     - 46,948
   * - ci28: the CI run on a clean clone, empty home folder, machine otherwise idle (flow at 8)
     - 01aff1b (the flow of 732de16, the bench of 8429c11)
     - detailed route, with every CI check (18 of 18 steps, 17 min 32 s)
     - +24.9
     - 0
     - +7.7
     - 7
     - 0
     - 46,948
   * - ci29: the CI run on a clean clone, empty home folder, machine otherwise idle (flow at 8)
     - 60571d8 (the flow of 732de16, the bench of 60571d8)
     - detailed route, with every CI check (18 of 18 steps, 16 min 13 s)
     - +24.9
     - 0
     - +7.7
     - 7
     - 0
     - 46,948
   * - sz1: rel8's tree stage with the early passes of the routed sizing held below the latest
       sink (route and GDS at 4 threads, not released)
     - 732de16 and the sizing change given in ``clock_tree.rst`` (Routed sizing below the latest sink)
     - GDS
     - +24.6
     - 0
     - +7.7
     - 7
     - 0
     - 46,945
   * - sz8: sz1 at 8 threads (not released; insertion 383.8 ps on sign-off's parasitics)
     - 90bcc43 and the sizing change of sz1
     - GDS
     - +24.6
     - 0
     - +7.7
     - 7
     - 0
     - 46,945
   * - sz9: sz8 with a second late pass of the routed sizing (not released; 383.7 ps)
     - 90bcc43 and the sizing changes in ``clock_tree.rst`` (Routed sizing trials at 8 threads)
     - GDS
     - +24.6
     - 0
     - +7.7
     - 7
     - 0
     - 46,941

Records: ``trial_synthesis.rst`` (size and the sizing decision), ``mutants.rst`` (first mutant
draw and the tests that followed), ``first_placement.rst`` (placed paths, the clock mux fault and
the trial tree), ``rtl_path_fixes.rst`` (the second placement), ``first_pass.rst`` (placement repair, clock tree
trials, port buffers, routing and the ECO, skew on the routed layout), ``signoff.rst`` (the whole
sign-off run and the project's own measurements on the final layout), ``handoff.rst`` (the
hand-off views, the lane report and the integration tables of the final layout), ``scan_order.rst``
(the chain order, the reach of the chain ends, and the order by clock leaf after the tree), ``correlation.rst`` (the flow's slack against
sign-off's on one layout, and what the difference follows), ``ir.rst`` (the static drop
and the power grid), ``release.rst`` (the release notes), ``hold_cost.rst`` (delay cells by repair, mode and path
class, and power by group, on release 1.2 and release 1.3), ``clock_tree.rst`` (the core_clk local tree, and a trial of its sizing on the
routed layout, and the trials of release 1.2 toward its budget), ``rtl_mends_1_4.rst`` (the RTL mends of release 1.4, their tests and the
layout runs that followed), ``release_1_4_flow.rst`` (the flow
changes after release 1.3: lane net loads, the shift hold uncertainty and the routed slew limit). The
release 1.4 tree trials are in ``clock_tree.rst`` (Release 1.4 trials).
