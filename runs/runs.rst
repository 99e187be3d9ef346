Runs
====

All runs at SS (0.63 V, 100 C) with 5% derates, 952 ps on ``core_clk``, 8 threads. Placement
figures use estimated wires and come before ``repair_timing``. Nothing has been routed through the
committed flow yet, so the overflow and router DRC columns are empty.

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

Records: ``trial_synthesis.rst`` (size and the sizing decision), ``mutants.rst`` (first mutant
draw and the tests that followed), ``first_placement.rst`` (placed paths, the clock mux fault and
the trial tree), ``rtl_path_fixes.rst`` (the second placement).
