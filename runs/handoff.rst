Hand-off views and lane report
==============================

Layout of release 1.2 (b7b7d20)
-------------------------------

Runs: ``make handoff`` and ``make handoff-check`` inside the release run ``rel4`` (``make signoff``
from a clean checkout of b7b7d20), and ``make handoff-check-fault`` afterwards on the same build
folder from a checkout of bf07dfe, whose scripts are the same. All three passed: each view was read
back, and each planted fault failed its check with its message.

The lane data nets stay held, and the routed sizing touches only ``core_clk`` cells. Every lane
meets the 40 ps budget at both corners with at least 27.1 ps to spare, and the window has at least
297.8 ps of setup and 114.1 ps of hold slack. ``build/handoff/sopt_tracker_lanes.txt``::

    corner   lane  bits  flops  data min  data max   data  clock    sum  margin   setup    hold
    SS          0    36     36      16.9      23.4    4.1    3.9    7.9    32.1   334.5   155.5
    SS          1    36     36      16.9      24.6    5.2    2.9    8.1    31.9   372.2   114.1
    SS          2    36     36      19.8      23.7    0.7    2.9    3.6    36.4   367.3   122.6
    SS          3    36     36      19.6      30.4    8.3    4.6   12.9    27.1   305.7   174.5
    FF          0    36     36       9.8      11.6    1.3    1.9    3.3    36.7   311.5   209.9
    FF          1    36     36       9.8      12.2    2.0    3.0    5.0    35.0   340.4   178.0
    FF          2    36     36      10.7      11.8    0.3    2.7    3.0    37.0   337.2   182.2
    FF          3    36     36      10.7      15.4    4.2    2.4    6.6    33.4   297.8   221.5

Layout of release 1.1 (2972205)
-------------------------------

Runs: ``make handoff``, ``make handoff-check`` and ``make handoff-check-fault`` in the main build
folder, whose flow output is a copy of the release run ``rel3``'s (made from a clean checkout of
2972205; the trial of the reload fix, rel3 and this folder have one DEF checksum), at commit
2972205 (``make handoff``) and 409dfae (the checks), which has the same flow inputs. All three
passed: each view was read back, and each planted fault (a second top cell in the GDS,
``coef_valid`` out of the LEF, the SS model cut in half, an unknown cell in the netlist, the first
net out of the SPEF, an unknown port in the ``func`` constraints, an FF dump cut short under the
lane report) failed its check with its message.

The lane data nets are held against repair, and the routed repair, which now reads the real
functional slack, did not touch them: the lane report equals release 1.0's to within 0.4 ps. Every lane
meets the 40 ps budget at both corners with at least 27.1 ps to spare, and the window has at
least 298.0 ps of setup and 115.2 ps of hold slack. ``build/handoff/sopt_tracker_lanes.txt``::

    make handoff at commit 2972205 on the layout in build/flow/orfs/results/asap7/sopt_tracker/base
    corner   lane  bits  flops  data min  data max   data  clock    sum  margin   setup    hold
    SS          0    36     36      16.8      23.4    4.1    3.9    8.0    32.0   334.3   155.6
    SS          1    36     36      16.9      24.5    5.1    3.1    8.1    31.9   371.0   115.2
    SS          2    36     36      19.8      23.7    0.7    2.8    3.5    36.5   367.8   121.7
    SS          3    36     36      19.6      30.6    8.5    4.4   12.9    27.1   306.7   174.0
    FF          0    36     36       9.8      11.6    1.3    2.0    3.3    36.7   311.4   209.8
    FF          1    36     36       9.8      12.2    1.9    3.1    5.0    35.0   339.7   178.8
    FF          2    36     36      10.7      11.8    0.3    2.6    2.9    37.1   337.7   181.8
    FF          3    36     36      10.7      15.6    4.3    2.5    6.8    33.2   298.0   221.3
    PASS lane_spread

Release layout of a936d4a
-------------------------

Runs: ``make handoff`` and ``make handoff-check`` at a936d4a in the main build folder, whose
layout is byte-identical (same DEF) to the one that the release run ``rel2`` built from a clean
checkout. Both passed: the GDS, the LEF, the SS, TT and FF models (corners in order), the layout
netlist with the slow SPEF and the SDC of ``func`` and ``shift`` were each read back.

Every lane meets the 40 ps budget at both corners with at least 27.1 ps to spare, and the window
has at least 298.0 ps of setup and 115.2 ps of hold slack. Against the layout of dea37c9 below,
the capture clock now comes about 35 ps later at SS, through the two buffer stages of each
capture leaf, so hold has less slack and setup more; the clock spread over a row grew from about
1 ps to at most 4.4 ps. ``build/handoff/sopt_tracker_lanes.txt``::

    make handoff at commit a936d4a with changes on the layout in build/flow/orfs/results/asap7/sopt_tracker/base
    corner   lane  bits  flops  data min  data max   data  clock    sum  margin   setup    hold
    SS          0    36     36      16.8      23.4    4.1    3.9    8.0    32.0   334.3   155.6
    SS          1    36     36      16.9      24.5    5.1    3.0    8.1    31.9   371.1   115.2
    SS          2    36     36      19.8      23.7    0.6    2.8    3.5    36.5   367.6   122.0
    SS          3    36     36      19.6      30.6    8.5    4.4   12.9    27.1   306.7   174.0
    FF          0    36     36       9.8      11.6    1.3    2.0    3.3    36.7   311.4   209.8
    FF          1    36     36       9.8      12.2    1.9    3.1    5.0    35.0   339.7   178.8
    FF          2    36     36      10.7      11.8    0.3    2.6    2.9    37.1   337.6   182.0
    FF          3    36     36      10.7      15.6    4.3    2.5    6.8    33.2   298.0   221.3
    PASS lane_spread

The label says "with changes" because run records were being edited in the checkout; the flow
inputs were those of a936d4a. ``make handoff-check-fault`` was not run on this layout.

Layout of dea37c9
-----------------

Runs: ``make handoff``, ``make handoff-check`` and ``make handoff-check-fault`` at commit 94eea87,
and ``make integration-tables`` at 2ed86b0 (the same scripts), each with ``HANDOFF_RESULTS`` on
the routed layout of dea37c9, the layout of the sign-off run ``full3``, and one thread a session.
The power table takes the power group of ``full3``. The SS, FF and TT timing dumps were made by
the same rule of ``scripts/measure.mk`` just before, and the hand-off found them up to date. Each
dump took about 6 minutes, the views 5 minutes, the checks 3 and the faults 3.

::

    make handoff HANDOFF_RESULTS=.../co3build/flow/orfs/results/asap7/sopt_tracker/base HANDOFF_THREADS=1 \
      HANDOFF_LABEL='make handoff at commit 94eea87 on the layout of dea37c9 (co3build)'
    make handoff-check handoff-check-fault HANDOFF_RESULTS=... HANDOFF_THREADS=1
    make integration-tables HANDOFF_RESULTS=... INTEGRATION_POWER=.../co3build/signoff/full3/power/instances.tsv \
      INTEGRATION_SOURCE='layout of dea37c9, make integration-tables at commit 2ed86b0' \
      INTEGRATION_POWER_SOURCE='power group of sign-off run full3 on the layout of dea37c9'

Lane report
~~~~~~~~~~~

Every lane meets the 40 ps budget at both corners with at least 30.8 ps to spare, and the window
has at least 276.1 ps of setup and 145.4 ps of hold slack. The figures equal those of
``make measure`` on the same layout (``signoff.rst``), since both run the same measurement on the
same netlist and SPEF. ``build/handoff/sopt_tracker_lanes.txt``::

    make handoff at commit 94eea87 on the layout of dea37c9 (co3build)
    corner   lane  bits  flops  data min  data max   data  clock    sum  margin   setup    hold
    SS          0    36     36      16.9      23.6    4.3    1.0    5.3    34.7   304.4   193.5
    SS          1    36     36      17.1      25.5    5.9    1.1    7.0    33.0   343.1   145.4
    SS          2    36     36      19.6      23.8    0.9    1.5    2.4    37.6   339.1   153.1
    SS          3    36     36      19.6      30.4    8.4    0.8    9.2    30.8   276.1   214.5
    FF          0    36     36       9.8      11.7    1.5    1.0    2.5    37.5   293.6   234.2
    FF          1    36     36       9.9      12.7    2.3    0.8    3.1    36.9   324.6   198.1
    FF          2    36     36      10.7      11.8    0.4    1.2    1.6    38.4   318.9   205.4
    FF          3    36     36      10.7      15.6    4.3    1.0    5.3    34.7   278.9   245.8
    PASS lane_spread

The capture clock reaches each row 88 to 152 ps after its pin at SS and the data 17 to 30 ps
after theirs, so hold has the smaller slack. Lane 3 has the widest data spread, with its latest
bit at 30.4 ps.

The same measurement on the parasitics that sign-off extracted in ``full3`` (its netlist and
SS SPEF, which equals its FF SPEF) moves no spread by more than 0.8 ps, and the worst window slack
from 145.4 to 136.4 ps (hold, SS, lane 1)::

    SS          1    36     36      17.0      24.9    5.4    0.9    6.3    33.7   352.1   136.4
    SS          3    36     36      19.6      29.9    7.8    0.6    8.4    31.6   276.9   214.9
    PASS lane_spread

What changed
~~~~~~~~~~~~

The views of the same layout before, as the hand-off at dea37c9 wrote them, and now:

.. list-table::
   :header-rows: 1

   * - View
     - At dea37c9
     - At 94eea87
   * - GDS
     - SRAM cells empty
     - outline, 792 pins, 1,129 pin shapes and their labels in the two SRAM cells
   * - SPEF
     - ``sopt_tracker.spef``
     - ``sopt_tracker_slow.spef`` and ``sopt_tracker_fast.spef``, one file
   * - Liberty
     - empty library comment
     - comment names the corner and marks the SRAM arcs as estimates
   * - lane report
     - only in ``build/measure``
     - beside the views, with its run, and ``make handoff`` fails unless it passes
   * - manifest
     - sources only
     - also the commit and the layout

The timing models were already written one session a corner from the functional constraints
without ``set_driving_cell``, as they should be. The new models differ from them only in the comment:
``core_clk`` minimum period 942.2, 758.6 and 662.5 ps, and ``coef_valid`` clock to output
(late, early) 689.2/640.2, 491.0/460.3 and 382.9/362.0 ps at SS, TT and FF. The LEF, the netlist
and both SDC files have the SHA-256 of the earlier hand-off.

Checks
~~~~~~

Every check passed, and every planted fault failed its check with the fault named::

    HANDOFF FIGURE top sopt_tracker cells 368 box (0,0;672.3,112.05) empty none pin labels fakeram7_64x256 523 fakeram_256x128 269
    HANDOFF FIGURE pins 354 size 672.3 x 112.05 um obstructions LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP SLVTN SLVTP
    HANDOFF CHECK PASS corners in order
    HANDOFF FIGURE unannotated drivers 394 without load 394 partly 0
    HANDOFF FIGURE clocks apb_clk core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3

    HANDOFF FIGURE top handoff_stray sopt_tracker cells 369 ... empty handoff_stray ...
    HANDOFF FAULT pin coef_valid missing
    Error: 1866 build/handoff/work/fault/sopt_tracker_ss.lib line 12243, unterminated string constant
    HANDOFF FAULT no parasitics on u_apb.prdata\[0\]$_DFF_P_/QN
    Warning 366: sopt_tracker_func.sdc line 1119, port 'coef_missing' not found.
    FAIL lane_spread: build/handoff/work/fault/measure/timing/FF.tsv is cut short (no end line)

Not checked
~~~~~~~~~~~

- No DRC read the hand-off GDS. The SRAM shapes lie on pin and label datatypes only, and the
  outline of each SRAM instance was compared with its place in the DEF for three of them.
- The views were not read at a top, so the clock tree paths of the models were not compared with
  flat timing there.
- The lane report and the SPEF rest on the flow's extraction. Only the cross-check above ran on
  sign-off's, by hand.
- The power table sorts cells by name and by the DEF's clock nets. The sign-off run gives the
  power of each cell, not the groups.
