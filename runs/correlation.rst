Flow against sign-off timing
============================

On the layout of dea37c9, the sign-off run ``full3`` misses setup in ``func`` at SS on one
endpoint, ``scan_in[7]`` to ``g_lane[2].u_rx.g_entry[2].entry_data[10]`` (SI pin), by -10.4 ps,
where the flow's final report gives +28.5 ps. We timed the same layout in the router's timer and
set every endpoint beside sign-off's slack, to find what the difference follows.

The runs are ``make correlation`` with ``CORRELATION_RESULTS`` set to the flow's results of
dea37c9 and ``CORRELATION_SIGNOFF`` to ``full3``, at 2 threads (about 8 minutes). For each mode and
corner they take the 300 worst setup and the 300 worst hold endpoints of sign-off and of the flow,
and time them four ways:

- flow: the flow's own extraction (``6_final.spef``) and, in ``func``, the constraints that the
  flow wrote after the clock tree, with their reference registers. The flow never times ``shift``,
  so there the committed constraints are used;
- swap: the same with sign-off's parasitics, which splits the gap into a parasitic part (flow less
  swap) and a timer part (swap less sign-off);
- estimate: the placement estimate of the same layout, which is what the repair after the tree
  works on;
- committed (``func`` only): sign-off's parasitics, the committed constraints measured afresh, and
  the inputs of a gate timed one by one as sign-off's timer does. It gives sign-off's slack within
  0.7 ps on every compared endpoint at all three corners, so the split below is sound.

Gap is flow slack less sign-off slack, so a positive gap means the flow is optimistic. The flow has
no TT corner, so TT uses the flow's extraction with the TT libraries.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Check
     - Endpoints
     - Sign-off worst (ps)
     - Gap mean (ps)
     - Gap least, most (ps)
     - Timer part (ps)
     - Estimate less sign-off (ps)
   * - func, SS
     - setup
     - 346
     - -10.4
     - -9.4
     - -24.9, +38.9
     - -11.8, +0.8
     - -103.7, +55.1
   * - func, SS
     - hold
     - 314
     - 33.6
     - +0.7
     - -1.2, +2.7
     - -0.1, +0.1
     - -3.9, +8.6
   * - func, TT
     - setup
     - 312
     - 140.4
     - -5.3
     - -17.1, +52.8
     - -8.7, +2.1
     - -92.6, -4.5
   * - func, TT
     - hold
     - 314
     - 19.5
     - +0.5
     - -1.2, +2.0
     - 0.0, +0.1
     - -2.7, +5.8
   * - func, FF
     - setup
     - 329
     - 218.7
     - -2.8
     - -14.0, +60.5
     - -7.0, +2.0
     - -87.3, +2.3
   * - func, FF
     - hold
     - 335
     - 11.3
     - +0.3
     - -1.0, +1.6
     - -0.1, +0.1
     - -0.8, +11.7
   * - shift, SS
     - setup
     - 302
     - 404.8
     - -36.0
     - -42.8, +0.1
     - -0.6, +0.5
     - -165.1, -1.0
   * - shift, SS
     - hold
     - 331
     - -88.0
     - +3.3
     - -1.0, +17.7
     - 0.0, +1.6
     - -12.5, +64.6
   * - shift, TT
     - setup
     - 309
     - 564.6
     - -17.4
     - -23.8, +22.2
     - -4.8, +0.9
     - -121.9, +3.2
   * - shift, TT
     - hold
     - 383
     - -78.5
     - +5.7
     - -1.2, +15.4
     - 0.0, +0.8
     - -11.2, +55.6
   * - shift, FF
     - setup
     - 306
     - 654.3
     - -7.6
     - -24.3, +24.1
     - -15.3, +0.9
     - -119.5, -0.4
   * - shift, FF
     - hold
     - 377
     - -78.1
     - +8.4
     - -18.4, +14.0
     - -21.9, +0.8
     - -10.1, +43.7

The failing endpoint, flow against sign-off:

.. list-table::
   :header-rows: 1

   * - Corner
     - Flow (ps)
     - Sign-off (ps)
     - Gap (ps)
     - Clock part
     - Data part
     - Timer part
   * - SS
     - +28.5
     - -10.4
     - 38.9
     - 30.2
     - 7.7
     - 0.8
   * - TT
     - +193.2
     - +140.4
     - 52.8
     - 43.1
     - 7.3
     - 2.1
   * - FF
     - +279.2
     - +218.7
     - 60.5
     - 50.7
     - 7.6
     - 2.0

Its input delay counts from the core tree's reference register. That register's clock arrives at
435.5 ps on the flow's extraction and at 465.7 ps on sign-off's (the flow's report, then
sign-off's)::

    200.00  635.50 ^ input external delay
    0.2000  0.6648 ^ input external delay

What the gap follows
--------------------

- **The clock trunk's extraction.** The nets of the ``clock_trunk`` rule (0.160 um on M6 and
  M7, 1,592 um in all) get 3.04 times the flow's resistance and 0.60 times its capacitance from
  sign-off: 12.8 to 16.5 ohm per um against 3.3 to 6.6, which is about what a wire of the default
  width has (10.6 ohm per um on M6 by the fit below, plus vias). Every net at the default width
  agrees in resistance within 2%. Sign-off's core_clk insertion is therefore 30 ps later at SS,
  43 ps at TT and 51 ps at FF. Register paths share the trunk and barely see it (clock part
  between -5.7 and +4.4 ps in ``func`` at every corner). Paths that count from the core tree and
  are captured without it see all of it: the ``scan_in`` inputs into the lane capture SI pins,
  whose capture falls under the core_clk to lane_clk bound that ignores clock latency (the only
  ``func`` setup gaps over +3 ps), and in ``shift`` the hold of the lane FIFO pointer
  synchronizers (clock part up to 15 ps) and of ``scan_en`` at the APB scan enables (gap up to
  17.7 ps, one at 5.2 ps of sign-off slack at FF). The clock part follows the resistance
  difference on the clock nets that launch and capture do not share (r = 0.98 at TT and 0.87 at
  FF in ``func``, 0.38 at SS, where one path alone has a trunk part).
- **The capacitance on M2.** Sign-off's total capacitance is 7.6% lower. A fit per layer puts
  185 aF per um on M2 against the flow's 232, 5 to 9% less on M3 to M5 and the same on M6 and M7,
  so short nets carry 15% less and nets over 150 um 2.5% less. The flow's data delays are
  therefore longer: register setup is pessimistic in the flow by 1.3 to 24.9 ps at SS (mean 9.6),
  and hold is optimistic where data wire dominates (up to 10.4 ps in ``shift``). The data part
  follows sign-off's capacitance less the flow's on the path (r = 0.72 to 0.97 for setup). On the
  failing path, whose 1,192 um of wire lie 99% on M5 to M7, it goes the other way (+7.7 ps).
- **The timer.** With the same parasitics the router's timer is up to 11.8 ps more pessimistic on
  some arithmetic and SRAM read paths, all of it from its default of timing the gate inputs that
  carry one signal as switching together. The reference registers that the flow chose after the
  tree, against those that sign-off chooses at each corner, move no endpoint by more than 2.1 ps.
- **Not the cause.** SRAM endpoints have the gap of register endpoints (-9.3 against -9.6 ps
  mean at SS), so the SRAM derate is not a factor. Both tools read the same 5% derates, clock
  uncertainty and case analysis from the constraints, and the setup and hold times differ by
  over 1 ps on 22 of 3,719 endpoints only. Via resistance is the same (the flow's database holds
  the platform's cut resistances). Wire length, via count and upper-layer share correlate with
  the gap only through the two causes above.

The placement estimate on the final layout is 104 ps pessimistic on the failing path (the
platform's estimate gives clock wires 51 ohm per um) and up to 55 ps optimistic on long
``u_engine`` paths (``u_engine.psi_common[22]``), so it misjudges setup both ways. For hold it
is at most 11.7 ps optimistic in ``func`` (FF) and up to 64.6 ps in ``shift`` (SS).

The ``shift`` hold misses are not a matter of correlation. On its own extraction, the flow's timer
with the ``shift`` constraints shows the pointer synchronizers at -74.6 ps at SS and -66.5 ps at FF
(sign-off -88.0 and -78.1); the flow never times that mode.

Recommended settings
--------------------

- ``tools/route_eco.tcl``, ``-setup_margin 5`` and ``-hold_margin 5``: keep. The router's
  extraction reads every register and SRAM path at SS 1 to 25 ps slower than sign-off and ``func``
  hold at most 3 ps faster at any corner, so 5 ps covers both. A setup margin large enough for the
  trunk paths (40 ps at SS) would send more than 300 core_clk endpoints, which sign-off reads
  better than the flow, into repair.
- ``HOLD_SLACK_MARGIN = 15``: keep. The placement estimate reads ``func`` hold at most 12 ps faster
  than sign-off at FF on the final layout.
- ``SETUP_SLACK_MARGIN = 0``: keep. The placement estimate errs both ways on setup (55 ps
  optimistic to 104 ps pessimistic at SS), and the routed ECO repairs on extracted wires.
- The trunk, in place of a margin: sign-off gives the 0.160 um trunk about the resistance of a
  default-width wire, so the flow sees the core_clk insertion 30 to 51 ps early.
  Building the trunk at the default width with the rule's double spacing would let both
  extractions read it alike. We found no setting of the router's extraction that does it (the cut
  resistances, a widenings file and a cleared rule all left the trunk as it was). An extraction of
  an edited DEF with the rule at the default width came within 7 to 27% of sign-off's trunk
  resistance, but that extraction from DEF also moved other nets, so its timing was not compared.
- Until then, every path that counts from the core tree and is captured without it loses 30 ps
  (SS) to 51 ps (FF) at sign-off against the flow. This holds for ``scan_in`` in ``func``, whose
  200 ps budget carries the whole core insertion because its only captures are lane flops under
  the crossing bound.
- ``shift`` hold needs repair in the flow itself, with the ``shift`` constraints in the repairs
  after the tree and after routing; there a hold margin of 18 ps would cover the gap measured here.

Not checked
-----------

- Sign-off's own paths are known only by their slack and its five worst paths per check, so the
  parts come from the router's timer on sign-off's parasitics.
- In ``shift`` two timer differences remain unexplained: ``scan_out[0]`` hold, 21.9 ps lower in the
  router's timer at FF (sign-off +28.0 ps), and the lockup latches' setup, up to 15.3 ps lower, with
  about 4.9 ns of slack.
- The trunk at the default width was not built, routed or signed off.
- The timing script was seen to stop on a SPEF that holds only 1,000 of the nets (169,883 loaded
  drivers without parasitics), and the comparison on a sign-off dump without hold slack.
