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

Release 1.3 fit
===============

On rel4 (the layout of release 1.2, b7b7d20) sign-off's extraction gives 0.925 of the flow's total
capacitance net by net, 0.847 on nets under 5 um, with resistance within 2%. Yet sign-off's
parasitics put the latest core_clk sink 18 ps later at SS than the flow's (419.8 against
401.6 ps, ``make measure-signoff-parasitics`` against ``make measure`` on rel4). We looked for the
cause, fitted the flow's wire values to sign-off's, and traced the 18 ps.

Cause
-----

The two SPEF files do not come from one extractor. The flow's ``6_final.spef`` and
``5_2_route.spef`` are written by the router's own extraction, and sign-off's by OpenROAD's
OpenRCX, both from the kit's rules file. What the database holds makes no difference. We
extracted rel4 again in stand-alone sessions (``define_process_corner -ext_model_index 0 X`` and
``extract_parasitics -ext_model_file`` with the kit's rules, as ``flow/route_report.tcl`` runs
them) and compared each result with sign-off's ``SS.spef``, the ratio being sign-off over the run::

    python3 scripts/correlation.py nets --flow-spef RUN.spef --signoff-spef SS.spef \
      --def 6_final.def --lef asap7_tech_1x_201209.lef


.. list-table::
   :header-rows: 1

   * - Extraction of rel4
     - Total C ratio
     - M2 (aF/um)
     - Under 5 um
     - R ratio
   * - flow, ``6_final.spef``
     - 0.925
     - 241.0
     - 0.847
     - 1.018
   * - router, ``6_final.odb`` read again
     - 0.925
     - 241.0
     - 0.847
     - 1.018
   * - router, LEFs and ``6_final.def``
     - 0.925
     - 241.0
     - 0.847
     - 0.778
   * - router, LEFs and ``6_final.def``, sign-off's cut resistances
     - 0.925
     - 241.0
     - 0.847
     - 1.018
   * - OpenRCX, LEFs and ``6_final.def``, sign-off's cut resistances
     - 1.000
     - 196.1
     - 1.000
     - 1.000
   * - router, its three older extraction versions
     - 0.933
     - 238.4
     - 0.885
     - 1.011
   * - router, context depth 1 (2, 3, 8)
     - 0.982 (0.936, 0.929, 0.925)
     - 195.1
     - 0.924
     - 1.018
   * - router, rules scaled by the fit below
     - 0.989
     - 199.2
     - 0.963
     - 1.018

- The capacitance is the same on the flow's database and on a fresh read of the LEFs and the DEF,
  net for net, so hierarchy, NDRs, special nets, obstructions and the tech values that the
  flow's database holds are not the cause.
- Cut resistances only move resistance. Without them the router guesses the cuts from their size
  (26.5 ohm a via in the fit). The flow's database already holds the platform's values, which are
  the ones that sign-off sets, so the flow is not short of them.
- OpenRCX on the fresh read with the cut resistances reproduces sign-off's ``SS.spef`` exactly
  (every line but the date).
- No setting of the router's extraction gives OpenRCX's figures on every layer. Context depth 1
  comes nearest on M2 but takes 3 to 5% off M6 and M7 and adds 4% on M3 and M5.

Fit
---

``scripts/extraction_fit.py fit`` fits each net's total resistance and capacitance in both files
to its routed length per layer, its vias and a constant, over the 169,258 nets at the default
width. It writes ``flow/extraction_fit.tcl``, with sign-off's values per layer, the platform's
cut resistances (which sign-off sets), a signal wire average over the routed length of each
layer, and the capacitance ratio per layer. It stops when a file lacks over 1% of the other's
nets, when the files share no net name, and on signal wires outside M2 to M7. It was seen to stop
on ``SS.spef`` cut after 119,999 nets (49,274 of 169,273 missing) and on the flow's file with every
name changed::

    python3 scripts/extraction_fit.py fit --flow-spef 6_final.spef --signoff-spef SS.spef \
      --def 6_final.def --lef asap7_tech_1x_201209.lef --platform-rc setRC.tcl \
      --layout "rel4 (b7b7d20)" --out flow/extraction_fit.tcl

.. list-table:: Wire values on rel4, ohm and aF per um
   :header-rows: 1

   * - Layer
     - Platform R, C
     - Flow's extraction R, C
     - Fitted (sign-off) R, C
   * - M2
     - 46.2, 184.5
     - 30.0, 241.0
     - 30.1, 196.1
   * - M3
     - 36.3, 154.0
     - 33.1, 120.0
     - 33.2, 111.9
   * - M4
     - 20.3, 189.4
     - 17.2, 207.4
     - 17.2, 196.9
   * - M5
     - 19.3, 171.6
     - 17.9, 166.0
     - 17.9, 153.5
   * - M6
     - 11.9, 176.1
     - 10.8, 188.4
     - 10.8, 189.8
   * - M7
     - 12.5, 147.0
     - 10.8, 120.0
     - 10.8, 120.0
   * - via
     - 17.2 to 6.3 ohm
     - 16.2 ohm, 21.0 aF
     - 16.8 ohm, 18.1 aF

The placement estimate, read back from the router after sourcing each file:

.. list-table::
   :header-rows: 1

   * - Wire
     - Before (ohm, aF per um)
     - After (ohm, aF per um)
   * - signal
     - 32.3, 173.3
     - 20.8, 166.7
   * - clock, from the tree on (M5)
     - 19.3, 171.6
     - 17.9, 153.5
   * - clock, before the tree
     - 51.4, 144.5
     - 17.9, 153.5

The flow sources the file in place of the platform's (``LAYER_PARASITICS_FILE``), and
``flow/place_report.tcl`` sources it again because the detailed placement step reads the
platform's values after loading. The tree's ``set_wire_rc -clock -layer M5`` then takes the fitted
M5. The routed stages extract with the kit's rules scaled per layer by the fitted ratio
(``extraction_fit.py rules``, into the build folder), which the route and finish stages and the
clock ECO read as ``RCX_RULES``. The placement, tree, route and finish stamps list the fitted file.

Agreement on rel4 with the scaled rules, sign-off over the router's extraction of ``6_final.odb``:

.. list-table::
   :header-rows: 1

   * - Class
     - Before
     - After
   * - all nets
     - 0.925
     - 0.989
   * - 0 to 5 um (127,542 nets)
     - 0.847
     - 0.963
   * - 5 to 20 um
     - 0.899
     - 0.987
   * - 20 to 50 um
     - 0.927
     - 0.993
   * - 50 to 150 um
     - 0.955
     - 0.993
   * - over 150 um
     - 0.986
     - 1.004

Per layer the fit after scaling is within 1.6% (M2 199.2 against 196.1 aF/um, M3 110.3 against
111.9, M4 to M7 within 0.3%). The per-via part stays 10% high (19.9 against 18.1 aF), which
keeps the nets under 5 um 3.7% above sign-off.

The 18 ps
---------

We timed the latest sink at SS, ``u_engine.psi_entry[12][7]``, with the SS libraries, the
functional constraints without derates and one SPEF at a time (``sta``, ``report_checks -from``
the sink ``-format full_clock_expanded``). Its clock arrives at 401.2 ps on the flow's file and
419.8 ps on sign-off's. The flow's own latest sink, ``u_config.active_p0[112]``, moves from 401.6
to 419.2 ps through the same trunk.

.. list-table:: Stage delays (ps) and net capacitance (fF), flow against sign-off
   :header-rows: 1

   * - Stage
     - Routed
     - Flow
     - Sign-off
     - Change
   * - ``clk_trunk_root`` net
     - M6 141, M7 49 um
     - 28.2 (24.5 fF)
     - 29.0 (24.0 fF)
     - +0.8
   * - ``clk_trunk_feed`` net
     - M6 191 um
     - 29.2 (26.9 fF)
     - 35.4 (29.6 fF)
     - +6.3
   * - ``clk_trunk_0_0`` net
     - M6 336 um
     - 28.3 (42.2 fF)
     - 33.7 (46.6 fF)
     - +5.4
   * - ``clk_trunk_1_0`` net
     - M6 168 um
     - 9.3 (21.7 fF)
     - 11.5 (23.2 fF)
     - +2.2
   * - ``clk_trunk_2_1`` net
     - M6 124, M7 120 um
     - 33.8 (35.3 fF)
     - 34.4 (34.9 fF)
     - +0.6
   * - five trunk buffers
     -
     - 142.0
     - 146.5
     - +4.5
   * - port, tap, gate, leaf and their nets
     -
     - 130.6
     - 129.3
     - -1.2
   * - sink
     -
     - 401.2
     - 419.8
     - +18.6

The resistance of every trunk net agrees within 1.5%. The difference is capacitance on the three
trunk nets that run on M6 alone at the trunk rule's double spacing: sign-off reads 137 to 155 aF/um
there, 7 to 10% more than the flow (124 to 141 aF/um), while M6 nets at the default spacing agree
(189.8 against 188.4). Their wires are slower by 13.9 ps and the buffers that drive them by
3.4 ps. So the flow reads the double-spaced M6 trunk light, and the per-layer fit, at 1.008 on M6,
does not change it (27.1, 42.5 and 21.9 fF with the scaled rules).

Not checked
-----------

- The flow was not run with the fitted file and rules. Its timing, repair and insertion on the
  fitted values are unknown until the next build.
- The 18 ps of insertion stay. The M6 trunk at double spacing needs a term of its own (per
  spacing, or for the rule's nets), which the fit does not have.
- Nets under 5 um remain 3.7% heavier in the flow, from the via part of the fit.
- The fit rests on one layout. The signal wire average is weighted by rel4's use of the layers.
- The hand-off timing models and the correlation sessions still read the platform's values.

Gap on rel4, before and with the fit
-----------------------------------

The same ``make correlation`` on rel4's layout and sign-off run, first with the flow's own
``6_final.spef`` and then with rel4 extracted again by the router with the fitted rules (the 300
worst endpoints of each mode and corner). The fit takes the ``shift`` setup gap from -38 to -3 ps
at SS, since the data paths no longer carry the router's extra capacitance. Hold agreed
within 4 ps on both but for one crossing in ``shift`` at FF (``u_config.access_wdata[4]``, 15.1 and
12.2 ps), the trunk's double-spaced nets. This is the fit's own layout; the section below measures
a layout built after it.

.. list-table:: Flow less sign-off on rel4, ps: mean (least, most)
   :header-rows: 1

   * - Mode, corner
     - Setup, flow's extraction
     - Setup, fitted
     - Hold, flow's extraction
     - Hold, fitted
   * - func, SS
     - -8.9 (-28.0, -1.8)
     - -2.5 (-14.1, +3.7)
     - +0.9 (-3.5, +3.7)
     - +0.3 (-3.0, +2.2)
   * - func, TT
     - -4.1 (-10.4, +0.4)
     - -0.3 (-6.5, +4.4)
     - +0.7 (-1.6, +2.7)
     - +0.3 (-1.8, +1.9)
   * - func, FF
     - -1.9 (-7.7, +2.2)
     - +0.2 (-5.6, +4.1)
     - +0.6 (-0.2, +2.2)
     - +0.3 (-0.3, +1.3)
   * - shift, SS
     - -37.8 (-51.8, +7.8)
     - -2.5 (-8.8, +13.5)
     - +0.9 (-3.5, +3.7)
     - +0.3 (-3.0, +2.2)
   * - shift, TT
     - -21.3 (-30.4, +6.2)
     - +3.2 (-1.4, +10.5)
     - +0.7 (-1.6, +2.7)
     - +0.3 (-1.8, +1.9)
   * - shift, FF
     - -13.9 (-21.4, +13.3)
     - +2.6 (-14.3, +12.6)
     - +0.7 (-0.2, +15.1)
     - +0.3 (-0.3, +12.2)

After the fit
-------------

We measured the gap again on ``f1b``, the first layout built with the fitted extraction, the new
repair margins and the scan order by clock leaf (a15d73d), against a sign-off run of its timing
group alone (``signoff run --only timing``). ``make correlation`` now also takes the 30 worst
endpoints of each pin family beside the 300 worst of each mode and corner::

    make correlation CORRELATION_SIGNOFF=build/signoff_f1b CORRELATION_DIR=build/correlation_f1b

.. list-table:: Flow less sign-off on f1b, ps (over 0: the flow is optimistic)
   :header-rows: 1

   * - Mode, corner
     - Check
     - Endpoints
     - Gap mean
     - Gap least, most
   * - func, SS
     - setup
     - 516
     - -4.9
     - -38.5, 19.9
   * - func, SS
     - hold
     - 450
     - -1.2
     - -23.0, 4.9
   * - func, TT
     - setup
     - 482
     - -2.1
     - -31.1, 16.1
   * - func, TT
     - hold
     - 446
     - -0.7
     - -14.0, 4.0
   * - func, FF
     - setup
     - 488
     - -1.4
     - -27.1, 15.2
   * - func, FF
     - hold
     - 437
     - -0.4
     - -9.9, 4.6
   * - shift, SS
     - setup
     - 472
     - -5.5
     - -44.0, 19.9
   * - shift, SS
     - hold
     - 480
     - -2.8
     - -47.2, 7.5
   * - shift, TT
     - setup
     - 473
     - -1.2
     - -46.3, 16.1
   * - shift, TT
     - hold
     - 476
     - -0.7
     - -25.7, 5.8
   * - shift, FF
     - setup
     - 432
     - 0.8
     - -38.5, 13.3
   * - shift, FF
     - hold
     - 467
     - -1.1
     - -22.7, 12.1

- Hold: registers and scan hops agree within 2.4 ps at every corner, SRAM inputs within 4.9 ps
  and scan enables within 4.7 ps. The crossings between the core tree and a lane or APB tree in
  ``shift`` still read up to 12.1 ps better in the flow (``u_config.u_req_sync.meta`` at FF), the
  double-spaced trunk; their capture pins take ``SHIFT_CROSSING_HOLD_MARGIN``.
- Setup: the means lie between -5.5 and +0.8 ps. The most optimistic endpoints are the lane 3
  reset synchronizer from its reset port (19.9 ps, 329 ps of slack) and scan inputs in ``shift``
  with about 4.6 ns of slack. On register and SRAM paths in ``func`` the flow is at most 7.2 ps
  optimistic; the ``shift`` register paths that read up to 13.4 ps better have about 4.7 ns of
  slack.
- The least values (the flow pessimistic by up to 47 ps) are output ports (``coef_data``,
  ``apb_prdata``), and lockup latches for setup (up to 25 ps). The output ports' gap lies in the
  timer part, and the flow's repair pads their hold for it.
- The placement estimate, now with the fitted wire values, still errs both ways by up to 104 ps
  on setup and 56 ps on hold on single endpoints, so the routed repair finishes both.

The aim of a mean within 3 ps is met for hold at every corner and for setup at every corner but
``func`` at SS (-4.9 ps) and ``shift`` at SS (-5.5 ps), where the flow is pessimistic. The aim of
10 ps at the worst endpoint is not met on the endpoints named above.

On the same layout sign-off's whole timing group passed every slack item (worst setup +25.3 ps in
``func`` at SS, worst hold +9.0 ps at FF, where the flow's routed report read +24.65 and
+9.08 ps), but failed the electrical group on one scan enable net (325 ps of slew at SS against
320 ps, 315 ps in the flow), which the routed repair's slew limit of 300 ps now covers.

Release 1.4 layout
==================

``make correlation`` on the release layout of 732de16 (the main build folder, whose layout is
``rel8``'s) with ``CORRELATION_SIGNOFF`` set to the whole run ``rel8``, at 2 threads (about 9
minutes, beside the release bars' run). Gap is flow slack less sign-off slack, as above.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup: endpoints, gap mean, least, most (ps)
     - Hold: endpoints, gap mean, least, most (ps)
     - Port family, setup / hold gap mean (ps)
   * - ``func`` SS
     - 511, -3.8, -38.6, +18.0
     - 454, -3.1, -52.6, +6.5
     - -31.7 / -51.9
   * - ``func`` TT
     - 486, -1.1, -30.1, +14.5
     - 457, -2.2, -37.3, +3.9
     - -25.1 / -35.9
   * - ``func`` FF
     - 489, -0.5, -27.3, +12.7
     - 457, -1.8, -31.5, +5.7
     - -23.4 / -30.5
   * - ``shift`` SS
     - 473, -7.5, -59.9, +17.9
     - 484, -2.0, -41.3, +9.6
     - -54.2 / -40.5
   * - ``shift`` TT
     - 478, -2.7, -43.0, +16.1
     - 487, -1.7, -34.1, +7.7
     - -37.3 / -32.7
   * - ``shift`` FF
     - 417, -0.4, -38.2, +15.1
     - 487, -1.4, -33.3, +3.3
     - -25.7 / -26.3

The flow reads the ports 23 to 54 ps worse than sign-off, as on the earlier layouts, and the
register and scan-hop families within a few ps on the mean (register setup +2.4 ps at most,
scan-hop hold +0.2 ps). Single endpoints read up to 18.0 ps better in the flow for setup (``func``
at SS) and 9.6 ps for hold (``shift`` at SS). On the parasitics alone (flow less swap) the mean
lies between -3.5 and +3.7 ps in every mode and corner. The ``committed`` run, which gave
sign-off's slack within 0.7 ps on ``full3``, here reads up to 48.2 ps below sign-off on some
endpoints (``func`` SS setup: mean -3.0, least -48.2, most +0.3 ps). Those endpoints fall in two
families, and every other endpoint (registers, SRAMs, inputs and crossings, at all three
corners) lies within 0.7 ps of sign-off (the registers within 0.34 ps):

.. list-table:: ``committed`` less sign-off on ``rel8``, ``func`` (ps)
   :header-rows: 1

   * - Family
     - SS
     - TT
     - FF
   * - ``coef_*`` outputs, setup (30)
     - -48.2 to -31.2
     - -34.2 to -7.6
     - -30.6 to -25.4
   * - ``coef_*`` outputs, hold (30)
     - -31.2 to -31.1
     - -33.9
     - -30.4 to -30.3
   * - ``scan_lockup_*`` latch D, setup (28)
     - -31.5 to -8.1
     - -22.5 to -5.1
     - -17.3 to -3.6

The hold offset of the outputs is one number a corner, as a reference arrival that differs would
give. The port budgets' reference pin that the ``committed`` session picks is
``u_coef_writer.sine_early[15]/CLK``, and sign-off's effective constraints name
``u_engine.q_copy[2][2]/CLK``; on the flow's parasitics at SS the two arrive within 0.4 ps of
each other (355.9 and 355.5 ps late, 328.3 and 328.7 ps early), so the choice of pin alone does
not explain 31 ps, which is close to the 27.6 ps between the late and early arrival at either
pin. The latch family is the lockup latches' D pins, whose borrowing the two timers may count
differently. Neither cause was confirmed. The ``committed`` run is a correlation aid only, and
no flow step reads it.
