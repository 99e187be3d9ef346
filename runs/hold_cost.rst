Hold cost of release 1.2
========================

Release 1.2 (b7b7d20, layout ``rel4``) carries 14,878 HB delay cells, against 8,316 in release
1.1, because the core_clk tree was balanced for skew and the repairs then padded every hold path
that the tree left short. Before the scan reorder and the tree work of release 1.3 we counted where
these cells sit, which repair put them in, which mode and corner they serve, and what the delay
cells and the clock network cost in the sign-off workload's power.

The tables come from ``make hold-cost`` (``scripts/hold_cost.py``), run from the root of the
checkout of b7b7d20 that built ``rel4``::

    make hold-cost HOLD_COST_RESULTS=build/flow/orfs/results/asap7/sopt_tracker/base \
      HOLD_COST_SIGNOFF=build/signoff/sopt_tracker HOLD_COST_DIR=build/hold_cost/rel4

It took about 20 s. The tables below are its ``tables.rst`` as written, and the TSV files beside
it hold one row per delay cell (``delay_cells.tsv``) and the counts.

Files read
----------

- ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb`` and ``5_2_route.odb``: instance names and
  masters. ``6_final.odb``: instances, masters and every pin's net, which give the netlist that
  the classes are traced on. ``5_route.odb`` adds only fill to ``5_2_route.odb`` and was not read.
- ``4_1_cts.log`` and ``5_2_route.log``: the order and size of the hold repairs in the stage.
- Sign-off's timing dumps ``timing/<mode>/<corner>/sta.tsv`` for ``func`` and ``shift`` at SS, TT
  and FF. They hold the worst hold slack of every endpoint (44,671 in ``func``, 65,909 in
  ``shift``), with the startpoint of its worst path.
- Sign-off's ``power/instances.tsv`` (TT, the workload run) and its total, 89.41 mW.

Method
------

A delay cell is any instance of an HB1 to HB4 master in the final layout. Its stage is the first
database that holds an instance of that name. Its endpoint is found by following its output
forward through combinational cells to flop, latch, clock gate and SRAM pins and to output ports.
Of these, the endpoint with the least hold slack in any of the six views is the one it serves, and
that view is its binding mode and corner. Where ``func`` and ``shift`` lie within 1 ps of each
other at that corner, both are named.

The repair after the tree runs three hold passes and the routed repair two, in the order of their
log. The new ``hold<N>`` names of each stage form one run of numbers (30350 to 36444 after the
tree, 6,095 names) whose length equals the sum of the log's counts, so the names are split in
that order: 27, 3,873 and 2,195 after the tree (the hold pass inside the first setup repair, func
hold, shift hold) and 491 and 5,368 in the routed repair (func, shift).

Scan hops are found from every flop's SI pin (and every lockup latch's D pin) by tracing back
through buffers, inverters and delay cells to the flop, latch or port that launches it. The class
of a flop-to-flop hop is where the two clock paths part, traced up from each CLK pin through
leaves, level-1 cells (gate copies and stand-in buffers), taps and trunk nodes to ``core_clk``. At
a clock mux the trace takes the test clock feed, since a scan hop is a ``shift`` path. A delay
cell whose endpoint is not a scan input is classed by its endpoint: SRAM pins, output ports,
scan enable, a crossing whose hold is checked only in ``shift`` (shift-mode crossing), and
otherwise functional hold by the capture clock's domain.

Delay cells by repair
---------------------

==================================================  ===========  ==========  ===========  =======  =====  =======  =========  ==========  ============  ============  =============  ================  =================
class                                               delay cells  named hold  other names  3_place  4_cts  5_1_grt  5_2_route  final only  4_cts func 1  4_cts func 2  4_cts shift 3  5_2_route func 1  5_2_route shift 2
==================================================  ===========  ==========  ===========  =======  =====  =======  =========  ==========  ============  ============  =============  ================  =================
scan hop: different level-1 cells under one tap     4508         4489        19           17       2527   34       1930       0           0             1429          1096           114               1816
SRAM pins                                           2074         2058        16           20       762    1024     268        0           27            565           170            191               77
scan hop: same leaf net                             1697         1612        85           60       437    4        1196       0           0             262           153            0                 1196
functional hold, core domain                        1595         605         990          792      181    268      354        0           0             25            57             39                315
scan hop: within one lane or APB tree               1581         1581        0            0        858    48       675        0           0             696           162            5                 670
scan hop: different slices, joined at centre node   1284         1274        10           6        615    97       566        0           0             470           142            109               457
scan hop: different leaves of one level-1 cell      824          795         29           26       445    2        351        0           0             194           249            0                 351
shift-mode crossing                                 347          339         8            8        64     1        274        0           0             0             64             0                 274
scan hop: different slices, joined at eighth node   224          224         0            0        114    101      9          0           0             98            16             9                 0
scan hop: copies of one gate under one tap          209          200         9            8        94     0        107        0           0             59            34             1                 106
output port                                         146          83          63           63       0      42       41         0           0             0             0              0                 41
scan enable                                         105          2           103          83       2      0        20         0           0             0             2              0                 0
scan hop: different slices, joined at quarter node  83           83          0            0        39     28       16         0           0             28            11             6                 10
lane clock domain                                   73           68          5            5        26     6        36         0           0             9             17             3                 33
scan hop: different taps of one slice               66           66          0            0        36     7        23         0           0             26            10             3                 20
functional hold, APB domain                         31           23          8            8        13     10       0          0           0             2             11             0                 0
from a scan input port                              24           24          0            0        8      6        10         0           0             8             0              10                0
flop to lockup latch                                5            5           0            0        2      0        3          0           0             2             0              1                 2
lockup latch to flop                                1            0           1            1        0      0        0          0           0             0             0              0                 0
no hold check at the endpoint                       1            0           1            0        1      0        0          0           0             0             0              0                 0
total                                               14878        13531       1347         1097     6224   1678     5879       0           27            3873          2194           491               5368
==================================================  ===========  ==========  ===========  =======  =====  =======  =========  ==========  ============  ============  =============  ================  =================

Delay cells by binding view, and scan hops
------------------------------------------

The scan hop columns count every hop of its class, with or without delay cells. Delay cells on
hops are counted back from the scan inputs, so they differ slightly from the forward count.

==================================================  ===========  ===============  =======  ========  ====  =========  =====================  ===================
class                                               delay cells  func = shift FF  func FF  shift FF  none  scan hops  hops with delay cells  delay cells on hops
==================================================  ===========  ===============  =======  ========  ====  =========  =====================  ===================
scan hop: different level-1 cells under one tap     4508         4508             0        0         0     5364       3722                   4523
SRAM pins                                           2074         2074             0        0         0
scan hop: same leaf net                             1697         1697             0        0         0     10305      1713                   1724
functional hold, core domain                        1595         1595             0        0         0
scan hop: within one lane or APB tree               1581         1581             0        0         0     1266       1052                   1583
scan hop: different slices, joined at centre node   1284         1284             0        0         0     972        820                    1291
scan hop: different leaves of one level-1 cell      824          824              0        0         0     2534       815                    835
shift-mode crossing                                 347          2                0        345       0
scan hop: different slices, joined at eighth node   224          224              0        0         0     104        102                    236
scan hop: copies of one gate under one tap          209          209              0        0         0     295        177                    209
output port                                         146          0                102      44        0
scan enable                                         105          0                0        105       0
scan hop: different slices, joined at quarter node  83           83               0        0         0     62         48                     83
lane clock domain                                   73           73               0        0         0
scan hop: different taps of one slice               66           66               0        0         0     47         37                     66
functional hold, APB domain                         31           27               4        0         0
from a scan input port                              24           0                0        24        0     8          8                      24
flop to lockup latch                                5            5                0        0         0     28         2                      5
lockup latch to flop                                1            0                0        1         0     28         1                      1
no hold check at the endpoint                       1            0                0        0         1
total                                               14878        14252            106      519       1     21013      8497                   10580
==================================================  ===========  ===============  =======  ========  ====  =========  =====================  ===================

Every delay cell binds at FF. At the scan inputs ``func`` and ``shift`` give the same slack within
1 ps, because both modes time the SI pins through the same clock paths. ``shift`` alone binds at
the shift-mode crossings, at scan enable and at the scan input ports.

- The largest class is the scan hop between different level-1 cells under one tap (4,508 cells on
  5,364 hops, 69% of these hops padded). Hops that part at the trunk's centre node come next
  among the scan classes (1,284 cells, 84% of 972 hops padded), then the lane and APB trees
  (1,581 cells, 83% of 1,266 hops).
- The same leaf net has the most hops (10,305) but only 17% of them carry a delay cell. The routed
  repair's shift pass put in 1,196 of its 1,697 cells.
- The SRAM inputs take 2,074 cells, most on ``wd_in`` (1,895), then ``addr_in`` (145). Half of
  them came at global route.
- The shift-mode crossings take 347 cells, 274 of them from the routed repair. Their endpoints
  are the lane FIFO read registers (``rx_sym``, 117), ``u_config.access_wdata`` (59) and
  ``access_addr`` (43) behind ``u_apb.req_wdata``, ``u_apb.prdata`` (45) and the first stages of
  the lane synchronizers (64).
- In all, the shift passes put in 7,562 of the 13,531 ``hold`` cells (2,194 after the tree and
  5,368 in the routed repair).

Power by group
--------------

==================================  =========  =========================  ============  ==========
group                               instances  internal + switching (mW)  leakage (mW)  total (mW)
==================================  =========  =========================  ============  ==========
clock: trunk and test feeds         14         0.322                      0.000         0.323
clock: taps                         22         0.731                      0.001         0.732
clock: level-1 gates                160        0.311                      0.008         0.318
clock: level-1 stand-ins            32         0.374                      0.001         0.374
clock: leaves                       966        3.600                      0.031         3.631
clock: lane and APB trees           263        0.731                      0.012         0.743
scan lockup latches                 28         0.013                      0.000         0.013
delay cells                         14878      0.244                      0.002         0.247
SRAMs                               18         50.920                     2.320         53.240
flops                               20985      9.723                      0.037         9.760
other logic                         119695     5.262                      0.164         5.426
taps and fill                       446380     0.000                      0.000         0.000
instances                           603441     72.232                     2.576         74.807
added per fakeram7_64x256 (2.5 mW)  2                                                   5.000
added per fakeram_256x128 (0.6 mW)  16                                                  9.600
total                                                                                   89.407
==================================  =========  =========================  ============  ==========

The instance rows sum to 74.807 mW. Sign-off's total of 89.41 mW is 14.600 mW more, which is
exactly 16 x 0.6 mW and 2 x 2.5 mW, the specification's IR figures for the buffer and covariance
SRAMs. The generator adds these and checks the sum against 89.41 mW within 0.01 mW. Sign-off's
report gives 67.840 mW for macros, which is the SRAM rows (53.240 mW) plus the same 14.600 mW, and
its clock power (6.121 mW) equals the six clock groups above.

- The clock network takes 6.12 mW, 8.2% of the instance power. The leaves are 3.63 mW of it.
- The 14,878 delay cells take 0.247 mW (0.3%), so their cost is area and placement room, not
  power.
- The flop rows hold the internal power of the flops' clock pins, since the kit's Liberty gives
  the SDFH clock pin its own internal power tables. The power of charging those pins is in the
  driving leaf buffer's switching power. Neither part can be split out of the per-instance rows.
- The SRAM rows are 71% of the instance power. Every SRAM row shows the same internal power
  (2.83 mW) whatever its activity, so the SRAM model seems to give a fixed figure. We did not
  look into it.

Checks
------

The generator exits 1 when a delay cell reaches no endpoint, when a clock path passes a cell
other than a buffer, inverter, clock gate or clock mux, when a timing view is missing, when an
instance of the layout has no power row or the reverse, or when the power does not sum to the
given total. ``make hold-cost-test`` (``tests/test_hold_cost.py``) shows each failing on a small
case. On ``rel4`` two cut inputs failed as they must:

- the power table less the row of ``g_buffer[3].u_sram.u_macro``::

    ERROR: power sums to 86.450 mW, sign-off gives 89.41 mW
    ERROR: 1 instances of the layout have no row in the power table

- the final layout list less the output pin of ``hold40000``::

    ERROR: hold40000 feeds no endpoint that could be judged (0 found, search complete)

Not judged
----------

- One delay cell (``rebuffer29673``, from the repair after the tree) feeds only the first stage
  of the lane 3 reset synchronizer, which has no hold check. It is listed as such.
- 1,347 delay cells are not named ``hold``. Most are buffers of the repairs for setup, slew and fanout sized to
  HB (990 of the functional core class, 792 of them from placement, and 103 of the scan enable
  class, whose median slack is 438 ps). They were not put in for hold and sit in logic cones, where one endpoint can collect
  up to 23 of them (``u_engine.operand_a[4][11]``).
- A delay cell with several endpoints is charged to the worst one only. The binding view is read
  from sign-off's worst slack per endpoint, not from the path through the cell.
- The split of the hold passes by name number assumes that the router's repair numbers its
  cells in the order of insertion. The counts agree, but no log states the order.
- A cell that a repair removed and another put back under a new name counts at the later
  stage. 141 delay cells had another master at their first stage and were resized to HB later.
- Power is the TT workload only. No other activity or corner was looked at.

Release 1.3
-----------

The same tables on the release layout ``rel6`` (6755b3a) and its whole sign-off run::

    make hold-cost HOLD_COST_RESULTS=REL6/build/flow/orfs/results/asap7/sopt_tracker/base \
      HOLD_COST_SIGNOFF=REL6/build/signoff/sopt_tracker HOLD_COST_DIR=build/hold_cost/rel6

run from main after the release records (the scripts as at 6755b3a), with ``REL6`` the checkout
that built ``rel6``. The total power is now read from the sign-off
report, and the instance rows with the SRAMs' added figures give it exactly (89.608 mW).

.. list-table:: Delay cells by class, release 1.2 (rel4) against release 1.3 (rel6)
   :header-rows: 1

   * - Class
     - rel4
     - rel6
   * - scan hops, all classes
     - 10,580
     - 458
   * - of which between level-1 cells under one tap
     - 4,508
     - 79
   * - of which within one leaf
     - 1,697
     - 244
   * - SRAM pins
     - 2,074
     - 1,959
   * - functional hold, core domain (990 and 919 of them buffers of other repairs at an HB size)
     - 1,595
     - 1,105
   * - shift-mode crossings
     - 347
     - 434
   * - scan enable
     - 105
     - 181
   * - output ports
     - 146
     - 116
   * - all others
     - 31
     - 107
   * - total
     - 14,878
     - 4,360

.. list-table:: Delay cells by the repair that put them in
   :header-rows: 1

   * - Repair
     - rel4
     - rel6
   * - placement repair
     - 1,097
     - 913
   * - after the tree, func hold / shift hold / other
     - 3,900 / 2,194 / 130
     - 745 / 253 / 398
   * - global-route repair
     - 1,678
     - 1,154
   * - routed repair, func / shift
     - 491 / 5,368
     - 330 / 517
   * - total
     - 14,878
     - 4,360

.. list-table:: Power of the sign-off workload at TT, mW
   :header-rows: 1

   * - Group
     - rel4
     - rel6
   * - clock network (trunk, taps, level-1 cells, leaves, lane and APB trees)
     - 6.121
     - 6.168
   * - delay cells
     - 0.247
     - 0.168
   * - SRAMs, with the specification's added figures
     - 67.840
     - 67.843
   * - flops
     - 9.760
     - 9.659
   * - other logic
     - 5.426
     - 5.761
   * - lockup latches
     - 0.013
     - 0.010
   * - total (leakage)
     - 89.407 (2.576)
     - 89.608 (2.589)

The reorder by clock leaf took the scan hops from 10,580 delay cells to 458, and the shift
margin of 5 ps in place of 18 took the routed repair's shift rounds from 5,368 to 517. The delay
cells now sit mostly on SRAM inputs (1,959), which need about 50 ps of hold at every corner, and
in the core domain, where 919 of the 1,105 are buffers that other repairs sized to HB. The
shift-mode crossings grew from 347 to 434 cells, from the 15 ps crossing margin.

Power rose by 0.20 mW: the delay cells gave back 0.08 mW and the flops 0.10 mW, while the other
logic drew 0.34 mW more, from the routed repair's setup margin of 24 ps (sign-off's worst setup
went from +13.2 to +22.3 ps) and the global-route repair's sizing. The target of release 1.3, power
below release 1.2's, is missed; one layout was built toward it.


Release 1.4
-----------

The same tables on the release layout ``rel8`` (732de16) and its whole sign-off run, made in the
main build folder, whose layout is byte for byte the one of ``rel8`` (the same final netlist and
reports), with ``REL8`` the checkout that ran the sign-off command::

    make hold-cost HOLD_COST_SIGNOFF=REL8/build/signoff/sopt_tracker

The instance rows and the SRAMs' added figures give the report's total exactly (93.259 mW). The
tree stage's log names 1,411 inserted hold cells where the layout has 1,303 new ``hold`` names,
so its cells are not split by pass; the routed repair's are (four rounds: ``func``, ``func``,
``shift``, ``func``).

.. list-table:: Delay cells by class, release 1.3 (rel6) against release 1.4 (rel8)
   :header-rows: 1

   * - Class
     - rel6
     - rel8
   * - scan hops, all classes
     - 458
     - 570
   * - of which between level-1 cells under one tap
     - 79
     - 76
   * - of which within one leaf
     - 244
     - 140
   * - SRAM pins
     - 1,959
     - 2,502
   * - functional hold, core domain (919 and 783 of them buffers of other repairs at an HB size)
     - 1,105
     - 1,330
   * - shift-mode crossings
     - 434
     - 467
   * - scan enable
     - 181
     - 139
   * - output ports
     - 116
     - 155
   * - all others
     - 107
     - 56
   * - total
     - 4,360
     - 5,219

.. list-table:: Delay cells by the repair that put them in
   :header-rows: 1

   * - Repair
     - rel6
     - rel8
   * - placement repair
     - 913
     - 735
   * - after the tree
     - 1,396
     - 1,538 (not split by pass)
   * - global-route repair
     - 1,154
     - 1,248
   * - routed repair, func / shift
     - 330 / 517
     - 971 / 695
   * - total
     - 4,360
     - 5,219

.. list-table:: Power of the sign-off workload at TT, mW
   :header-rows: 1

   * - Group
     - rel6
     - rel8
   * - clock network (trunk and test feeds, taps, level-1 gates and stand-ins, lane and APB trees)
     - 6.168
     - 9.964 (0.814, 2.997, 2.274, 3.130, 0.749)
   * - delay cells
     - 0.168
     - 0.171
   * - SRAMs, with the specification's added figures
     - 67.843
     - 67.843
   * - flops
     - 9.659
     - 10.149
   * - other logic
     - 5.761
     - 5.122
   * - lockup latches
     - 0.010
     - 0.011
   * - total (leakage)
     - 89.608 (2.589)
     - 93.259 (2.619)

Power rose by 3.65 mW, and the clock network takes 3.80 mW of it: the tree of release 1.4 has
93 taps, 799 gate copies and 245 stand-in buffers at level 1 and no leaf buffers (release 1.2's,
the last whose groups are listed by count above, had 22 taps, 160 gates, 32 stand-ins and 966
leaves), and its taps and stand-ins draw 6.13 mW of the 9.96. The flops drew
0.49 mW more and the other logic 0.64 mW less. The release 1.4 target, power below 89.41 mW with
the clock network's and the delay cells' shares, is missed by 3.85 mW; the shares are above.
The delay cells grew from 4,360 to 5,219, over the target of at most 4,360: the SRAM pins took
543 more, the routed repair's ``func`` rounds 641 more.
