core_clk local tree
===================

The first full pass put the tree builder below each of the 16 trunk taps. A gated register then
sat three tree levels, its gate and two more levels below its tap, and an ungated register three
levels below it, so on the routed layout of dea37c9 (``make measure``, the flow's parasitics)
core_clk reached its sinks between 281.1 and 485.9 ps at SS, a skew of 204.9 ps, and the hold
repair added about 7,300 buffers.

Tap arrivals
------------

The routed arrival at every trunk node of that layout was read first, so that trunk and local tree
could be judged apart (``sta`` on the flow's SPEF at SS, nominal delays, rising edge)::

    clk_trunk_root    out  31.7      clk_trunk_1_*   out 186.1 - 191.7
    clk_trunk_feed    out  76.6      clk_trunk_2_*   out 222.0 - 231.5
    clk_trunk_0_0     out 133.5      clk_tap_*       out 245.3 - 258.1

The trunk took about 250 ps of the 380 ps budget with a tap spread of 13 ps, and the local tree
added 30 to 230 ps below the taps. The clock gates themselves switched at 300 to 356 ps.

Local tree
----------

The specification's clock tree section now builds every sink the same two stages below its tap:
a gate or a stand-in buffer on the tap, and a leaf buffer for at most 22 sinks, with the three
levels sized toward the median of their level (``flow/clock_trunk.tcl``). A review of that section
gave three rows of the design review. Its tap-load case is what the first build showed.

.. list-table::
   :header-rows: 1

   * - Layout
     - SS skew / insertion (ps)
     - TT skew (ps)
     - FF skew (ps)
     - Hold buffers
     - Routed setup / hold (ps)
   * - first full pass, tree builder below the taps (dea37c9)
     - 204.9 / 485.9
     - 155.0
     - 128.0
     - about 7,300
     - +10.1 / +11.5
   * - local tree, trunk 0.160 um wide (700ff8b without its trunk rule)
     - 84.8 / 393.6
     - 62.3
     - 50.6
     - not counted
     - +10.8 / +13.1
   * - local tree with sized taps, trunk at least width (700ff8b and ffd304b)
     - 76.5 / 412.8
     - 61.1
     - 53.7
     - 4,438 (4,246 in func, 192 in shift)
     - +21.6 / +13.7
   * - the same with the local nets renamed (3315d25), the layout of the whole run ``full4``
     - 86.2 / 425.8
     - 68.6
     - 59.1
     - as above
     - +21.6 / +13.7

Skew and insertion come from ``make measure`` on the flow's parasitics. The last two layouts
differ only in the names of the local tree's nets, which change the order in which the router
takes them, and their skew differs by 10 ps at SS, so a change of that size is within the noise
of routing. On the second layout the
tap outputs spread from 264 to 304 ps, because the taps drove one to 27 level-1 cells each, and
the taps were sized with the other levels from then on. On the third they spread from 286 to 318
ps: the sizing works on placement estimates, and the tap inputs themselves came 256 to 279 ps,
since the taps now stand at the mean height of their loads and the eighth nodes reach them over
least-width wires. Below the taps the level-1 inputs spread over 44 ps and the leaf outputs over
77 ps. The same layout timed on sign-off's parasitics gave 85.3 ps of skew and 439.3 ps of
insertion at SS, but 1,001 nets of the local tree carried no parasitics there (next section), so
that figure is not a measurement of the tree.

Taps on the trunk line
----------------------

A third build put the taps back on the trunk line, so that every eighth node reaches its four
taps over equal wire, with the chain order of f092cb8 and d18e92a (flow at 4 threads in a
separate build folder, ``make measure`` on its layout). It did worse, since each tap net then
runs the whole height of its slice at the least width, and it was not kept:

.. list-table::
   :header-rows: 1

   * - Taps
     - SS skew / insertion (ps)
     - TT skew (ps)
     - FF skew (ps)
     - Routed setup / hold (ps)
   * - at the mean height of their loads (3315d25)
     - 86.2 / 425.8
     - 68.6
     - 59.1
     - +21.6 / +13.7
   * - on the trunk line (trial)
     - 100.7 / 432.3
     - 85.9
     - 80.0
     - -45.7 / +13.5

The trial's setup miss is the ``config_reset`` fanout, a chain of about 30 repair buffers launched
100 ps late against a capture register, which the skew of that build made critical.

Why the trunk went to least width
---------------------------------

The correlation record found that sign-off's extraction gives the 0.160 um trunk about three times
the flow's resistance, so the flow saw core_clk 30 ps early at SS on every path that counts from
the trunk. At the least width with double spacing the flow's extraction and sign-off's agree on
the trunk; insertion in the flow rose by 19 ps.

Names of the local tree
-----------------------

The first sign-off run on the third layout stopped its netlist checks at once::

    ERROR rtl          0 of 1 items passed, 55 s
        error run: yosys exited with 1: .../layout/final.v:167565: ERROR: Cannot add cell
        `\clk_stand_in_0_0' because a signal with the same name was already created

Each leaf and stand-in net had the name of its buffer, which the layout netlist cannot hold, and
sign-off's extraction left those 1,001 nets without parasitics. The nets now end in ``_net``.

Sizing on the routed layout
---------------------------

The routed layout of 38eeac2 was read stage by stage first, on the flow's SPEF at nominal delays
(``make clock-levels``, which runs ``flow/clock_levels.tcl`` on the routed database one corner at
a time and sums up with ``scripts/clock_levels.py``). At SS::

    stage                            min  median     max  spread
    eighth node output             244.2   248.3   252.9     8.8
    tap net                         11.7    18.3    27.8    16.1
    tap input                      256.3   265.2   280.7    24.4
    tap output                     289.0   298.8   321.2    32.2
    level-1 delay from tap out      21.5    43.5    59.2    37.6
    leaf delay from level-1 out     18.5    35.5    54.8    36.3
    sink wire, latest per leaf       0.0     1.6    11.9    11.9
    sink                           337.7   387.2   428.8    91.1
    latest less earliest, by stage: tap output +32.2, level 1 +33.2, leaf +22.7, sink wire +2.9

The taps, level 1 and the leaves each take about a third of the skew. The tap inputs already
spread over 24 ps. The four taps below the engine (4 to 7) reach 276 to 281 ps: their eighth node
is fed 8 ps after the two east ones, and their nets are the longest of the trunk, since these taps
stand 35 to 61 um below the trunk line at the mean height of their loads, and take 24 to 28 ps
against 12 to 17 ps at the west and east ends. Six taps had been sized to BUFx24, the top of
their ladder, on placement estimates, and the earliest sinks (the packers of lane 3, below tap 14
at 289 ps) hang on one of them.

``make clock-eco`` runs ``flow/clock_eco.tcl`` on ``6_final.odb`` with its SPEF. It sizes the
eighth nodes, taps, level-1 cells and leaf buffers over the routed parasitics at SS, nominal, top
down in three passes: one pulls the latest sinks earlier, and two bring the early sinks into a band
of 50 ps below the latest without passing it. A cell is tried at every size of its ladder, and a
size counts by the time outside the band of all the leaves below its parent, so that a larger
cell pays for what its siblings lose. The stage then legalizes, routes the touched nets again
(incremental global route, then detailed route), fills, and extracts with the flow's rules.
It resized 47 cells (3 eighth nodes, 10 taps, 8 level-1 cells and 26 leaves), and legalization
moved 31 cells::

    early pass, eighth nodes: 4 resized, sinks at 350.3 to 422.1 ps (estimate)
    early pass, taps: 9 resized, sinks at 359.2 to 421.3 ps (estimate)
    early pass, leaves: 16 resized, sinks at 362.9 to 421.3 ps (estimate)
    routed slack after, func (ps): setup slow 4.45, hold slow 30.86, setup fast 297.96, hold fast 4.95
    routed slack after, shift (ps): setup slow 392.18, hold slow 25.55, setup fast 660.54, hold fast 0.92

.. list-table::
   :header-rows: 1

   * - Layout
     - SS skew / insertion (ps)
     - TT skew (ps)
     - FF skew (ps)
     - Routed setup SS / hold FF, func (ps)
     - Hold FF, shift (ps)
     - Router DRC
   * - 38eeac2 as routed
     - 91.1 / 428.7
     - 73.0
     - 64.2
     - +11.56 / +12.68
     - +10.08
     - 0
   * - the same after ``make clock-eco``
     - 58.7 / 421.4
     - 53.9
     - 52.4
     - +4.45 / +4.95
     - +0.92
     - 0

Skew and insertion come from ``make measure`` (38eeac2) and ``make clock-eco-measure``, which
runs ``make measure`` on the stage's netlist and SPEF. The slacks are those of the stage's own
session on the flow's extraction, before and after. The level split after the stage gives the same
skew to within 0.1 ps, with tap output +12.3, level 1 +31.9, leaf +11.2 and sink wire +3.3 ps.
The lane report and the SLVT share (13.3%) are unchanged.

Two earlier versions of the stage, on the same input, were not kept, and their scripts are not in
the repository, so these two figures cannot be rebuilt. Sizing each level toward the
median of its level, as at placement but on routed parasitics, gave 110.5 ps at SS: a tap sized up
to bring its slice later loaded its eighth node and moved its three siblings too. The band without
the eighth nodes gave 68.1 ps, since the taps and cells below the east eighth node, already early,
could not be slowed enough on their own.

What limits it:

- Insertion hardly moves (421.4 ps against 380). The trunk still takes 301 to 320 ps to the tap
  outputs, and the latest sinks came only 7 ps earlier::

      FAIL core_clk: SS insertion 421.4 ps over 380 at u_engine.u_value[3][6]$_DFFE_PP_/CLK

- Level 1 is now the largest part of the skew. A gate's delay depends on its leaves and their wire
  (23 to 60 ps at SS). The latest sinks now hang on ``u_engine.u_gate_vector.u_icg_copy21``
  (ICGx5) below tap 7, beside the gate that was latest before. A larger gate there did not bring
  the latest sink of tap 7 earlier once its load on the tap was counted, so the late side stops
  7 ps below where it was.
- The early side is slowed with oversized cells: six leaves with 2 to 18 sinks became BUFx24, whose
  input load and own delay bring their sinks later than BUFx5 did, and one gate became
  ICGx6p67DC, 2.6 um wide.
- The skew at SS is 1.3 ps under the limit, well inside the 10 ps by which routing order alone
  moved it between 700ff8b and 3315d25, so a new route of the layout can lose it. The stage has
  to run on every routed layout, since the flow's own sizing at placement does not know the
  routed delays.
- Slack shrinks: func setup at SS from +11.56 to +4.45 ps, func hold at FF from +12.68 to +4.95
  ps, and shift hold at FF from +10.08 to +0.92 ps, below the 5 ps margin that the routed repair
  keeps for sign-off's extraction. No repair was run after the stage.

The sizing at placement (``flow/clock_trunk.tcl``) steps through its ladder and stops at the
first size that gains nothing, but the ladder is not in order of delay: in the SS library at
20 ps input slew, BUFx4f is faster than BUFx5 (18.6 against 22.6 ps at 2.9 fF) and BUFx4 slower
than BUFx3. It can therefore stop short of its target. The routed stage tries every size. Its log
on 38eeac2 reports worst errors of 22 to 50 ps::

    taps at 360.9 ps, worst error 21.9 ps; level 1 at 398.9 ps, worst error 40.1 ps at gates and
    22.6 ps at stand-ins; leaves at 439.1 ps, worst error 50.3 ps

Unchecked: sign-off was not run on the result, nor its extraction, equivalence, LVS or the
antenna and IR checks. The slew and capacitance reports of the session list no violator before or
after, but were not seen to fail on a bad input. The stage does not land in the flow.

Trunk width against the drawn geometry
--------------------------------------

The trunk had gone to least width because sign-off's extraction gave the 0.160 um trunk about
three times the flow's resistance. We measured one trunk net against its drawn geometry to find
which extraction is right (``scripts/trunk_extraction.py``, which reads the drawn width and length
from the GDS and DEF and each SPEF's total R and C for the net). The 0.160 um layout was the flow
build of 8f3601f, whose parasitics sign-off extracted with ``signoff run --only parasitics`` on a
copy of the configuration pointed at that layout (not committed)::

    layer   length um       drawn um  rule um  ohm/sq   R drawn   R least
    M6        168.116          0.160    0.160  0.3801     399.4    1997.1
    M7          2.624          0.160    0.160  0.4003       6.6      32.8
    vias   V1 x3, V2 x3, V3 x3, V4 x3, V5 x3, V6 x10, 307.6 ohm
    geometric R: 717.6 ohm at the drawn width (410.0 wire + 307.6 via), 2341.6 ohm if every wire had its layer's least width
    flow      SPEF: R    717.0 ohm in 17 resistors (1.00 of geometric), C 41.02 fF (32.61 ground, 8.41 coupling)
    sign-off  SPEF: R   2370.4 ohm in 16 resistors (3.30 of geometric), C 24.98 fF (17.03 ground, 7.95 coupling)

The sheet resistance is the kit's resistance per um at the least width times that width (11.88
ohm/um x 0.032 um = 0.380 ohm per square on M6, 0.400 on M7), and the cuts are 11.8 ohm on V4 and
V5 and 8.2 ohm on V6 and V7; both extractions read the same cut values. On all eight nets of that
layout at 0.160 um (1,588 um) the flow's resistance is 0.998 to 1.001 of the geometric one and
sign-off's 2.49 to 3.90, which is 1.004 to 1.025 of the same nets at least width. Sign-off's
resistors on the long M6 segments are exactly 11.8795 ohm per um of drawn length (59.424 um gives
705.93 ohm), and its capacitance is that of a least-width wire (25.0 fF, against 24.5 to 25.6 fF
for a least-width net of the same length). Sign-off's own import of the layout still holds the
0.160 um width on every segment, so the width is lost in its extraction. On the least-width trunk
of release 1.1 both extractions match the geometry (``clk_trunk_1_024817``: 2,734.5 ohm drawn,
2,729.3 in the flow's SPEF and 2,752.2 in sign-off's).

The flow's extraction is the right one, and sign-off's reading of a wide wire is a fault of the
command.

We drew the trunk at 0.160 um again for the trials below and ran sign-off's ``slack`` group on
one of them (``c1``, partial run ``--only slack,clocks`` at 8 threads, stopped after ``slack``).
Two hold items failed::

    FAIL  slack        34 of 36 items passed, 1306 s
        fail hold/func/FF: -0.000432 ns (at least 0), g_lane[2].u_writer.wr_data[15]$_DFFE_PP_/QN to g_buffer[8].u_sram.u_macro/wd_in[15]; 2 of 44536 endpoints miss, by 0.000464 ns in all
        fail hold/shift/FF: -0.005736 ns (at least 0), u_apb.req_wdata[4]$_DFF_P_/QN to u_config.access_wdata[4]$_SDFF_PP0_/D; 3 of 65766 endpoints miss, by 0.0062 ns in all

The router's timer on the flow's SPEF read the same shift path at FF at +30.65 ps. The data
path is the same in both readings (101 and 100 ps); the clocks are not. Sign-off's launch clock
reaches ``u_apb.req_wdata[4]`` through the pin buffer and the feed repeater at 205.5 ps (flow
179.9 ps), and its capture clock reaches ``u_config.access_wdata[4]`` through the centre, quarter
and eighth nodes and tap 3 at 309.3 ps (flow 247.0 ps). Each wide segment reads 45 to 65 ps at FF
in sign-off, cell and wire together. A path whose launch and capture leave the trunk at different
nodes therefore moves by the difference, up to 36 ps here, and the flow's repair cannot see it.

The trunk keeps the least width. The 0.160 um trunk gained the budget only 2 to 10 ps at the
eighth nodes in the flow (next section), because its drivers slow by about as much as its wire
delay falls, and on it sign-off's misreading moves paths by up to 36 ps that the flow's repair
cannot see. At the least width both extractions agree with the drawn geometry. Sign-off's reading of
a wide wire stays a fault of the command, with this net and this path as its case.

The script was seen to fail on a net that the layout does not have
(``trunk_extraction: net clk_trunk_9_9 is not in .../6_final.def``, exit 1). Not checked: the
capacitance against the geometry (no field solver), sign-off's TT and FF parasitics (the kit has one
set of rules), and timing on either SPEF of that layout.

Trials toward the budget
------------------------

Each trial ran from the placement of 2972205 in a build folder of its own, at 3 threads unless
the table says otherwise, through the tree, routing and the routed repair. Trials tA to tD size
the tree at placement only; from tE on the flow sizes it again after detailed routing. The level split is ``make clock-levels`` at SS on the
routed database and the flow's SPEF, nominal delays; skew and insertion at the three corners come
from ``make measure``. Release 1.1 is the reference.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Eighth-node outputs (ps)
     - Tap outputs (ps)
     - Sinks at SS (ps)
     - Routed setup / hold, flow (ps)
   * - release 1.1 (2972205)
     - least-width trunk, one tap a slice, 22 sinks a leaf, eight leaves a gate copy
     - 244.2 to 252.9
     - 289.0 to 321.2
     - 337.7 to 428.8 (skew 91.1)
     - +18.55 / +12.64
   * - tA
     - 0.160 um trunk; ladders in order of delay
     - 242.3 to 253.5
     - 275.6 to 314.8
     - 332.4 to 417.7 (85.3)
     - +10.38 / +12.77
   * - tC
     - tA with 16 sinks a leaf and four leaves a gate copy
     - 243.2 to 252.5
     - 281.5 to 334.9
     - 339.4 to 430.1 (90.7)
     - +20.06 / +13.22
   * - tD
     - tA with 12 sinks a leaf and four leaves a gate copy
     - 244.4 to 254.9
     - 284.2 to 340.5
     - 346.2 to 438.0 (91.8)
     - +8.94 / +13.53
   * - tE
     - tA with the routed sizing in the flow, shift hold margin 18 ps, no point fix
     - 257.4 to 265.8
     - 300.2 to 334.1
     - 372.7 to 421.7 (48.9)
     - +6.52 / +19.03
   * - tG
     - tE with BUFx24 trunk nodes
     - 261.2 to 270.6
     - 307.7 to 337.4
     - 379.6 to 429.4 (49.8)
     - +7.31 / +19.03
   * - tH
     - tG with one tap for every 12 level-1 cells
     - 260.5 to 282.0
     - 303.1 to 336.6
     - 375.3 to 417.9 (42.6)
     - +6.33 / +18.38
   * - c1
     - tH with BUFx16f trunk nodes and lane 3 on its eighth node (main build, 8 threads)
     - 252.5 to 270.6
     - 297.7 to 325.4
     - 368.8 to 405.3 (36.5)
     - +6.60 / +18.25
   * - tI
     - c1 with each test clock feed through a BUFx4f at its trunk node, lanes 1 and 2 from the
       centre, and shift last in the routed repair (6 threads)
     - 238.9 to 260.0
     - 282.5 to 310.9
     - 354.2 to 390.6 (36.4)
     - +6.49 / +18.43
   * - rel4, release 1.2
     - tI with the least-width trunk (clean checkout of b7b7d20, 8 threads)
     - 242.1 to 254.1
     - 288.2 to 323.6
     - 353.0 to 401.5 (48.6)
     - +5.96 / +18.88

A trial that stopped early, tB (least-width trunk with 16 sinks a leaf and four leaves a gate
copy), is not in the table; its sizing at placement read the taps over 100 ps later than tA's,
because the placement estimate prices a least-width trunk far above its routed delay.

What the trials show:

- The 0.160 um trunk halves each trunk segment's wire delay (13 to 18 ps against 26 to 35 ps for
  170 to 190 um at SS), but the nodes that drive it take about 10 ps more each (feed 43, centre 45,
  quarter 39 ps, against 33, 35 and 33), because their loads and slews grow (node inputs at 54 to
  96 ps of slew). The eighth nodes switch 2 to 10 ps earlier than at least width.
- BUFx24 trunk nodes are no faster: the pin buffer took 28.7 ps against 25.9, the centre 46.8
  against 44.8 and the quarter nodes 41.7 against 38.9, since their larger input loads slow the
  wire ahead of them by as much as their drive gains.
- Lighter leaves are faster (leaf delay at its median 28.3 ps at 16 sinks and 24.6 at 12, against
  34.9 at 22), but twice the level-1 cells load each tap, and the taps then take 12 to 21 ps more,
  so every sink comes later.
- The taps of slices with 19 to 26 level-1 cells switched with 60 to 85 ps of slew and took up to
  46 ps, against 23 ps for a tap with one load. With one tap for every 12 loads (22 taps, tH) the tap outputs spread over 33.6 ps and the
  latest sink came 11.5 ps earlier than in tG, whose trunk was the same.
- The routed sizing brings skew from 85.3 to 48.9 ps at SS (43.0 at TT, 41.4 at FF), but its pass
  toward earlier sinks gains about 3 ps: the latest sinks hang on gates below taps 6 and 7 whose
  larger sizes load their tap as much as they gain.
- Hung directly on their trunk nodes, the lane and APB muxes loaded them with 84 to 180 um of
  trunk-rule wire each. Through a BUFx4f at the node (tI) every core sink came about 15 ps earlier:
  the feed repeater's output took 79.6 ps against 88.7 ps, and the latest sink 390.6 ps against
  405.3 ps.

Skew and insertion by ``make measure`` (flow's parasitics):

.. list-table::
   :header-rows: 1

   * - Trial
     - Skew SS / TT / FF (ps)
     - Insertion SS (ps)
   * - release 1.1
     - 91.1 / 73.0 / 64.2
     - 428.7
   * - tE
     - 48.9 / 43.0 / 41.4
     - 421.5
   * - tH
     - 42.8 / 36.2 / 34.8
     - 417.9
   * - c1
     - 36.4 / 29.6 / 27.9
     - 405.1
   * - tI
     - 36.4 / 31.2 / 29.4
     - 390.5
   * - rel4, release 1.2
     - 48.7 / 45.5 / 44.2
     - 401.6

Routed sizing in the flow
-------------------------

The sizing that ``make clock-eco`` tried on 38eeac2 is now a procedure (``flow/clock_sizing.tcl``)
that the route stage calls after detailed routing on the extracted wires, before the routed repair,
so that ``make finish``, CI, ``make signoff`` and the hand-off views all build it. ``make
clock-eco`` calls the same procedure on any routed database. The routed repair after it repairs
setup and hold in ``func``, then hold in ``shift`` with an 18 ps margin, then ``func`` again, and
``shift`` has the last round. The point fix of the 31 configuration capture registers is gone.
In tE the sizing resized 81 cells and legalization moved 77::

    sinks at 333.4 to 419.0 ps before sizing (estimate)
    late pass, leaves: 30 resized, sinks at 333.4 to 416.3 ps (estimate)
    early pass, leaves: 21 resized, sinks at 372.8 to 417.8 ps (estimate)
    slack after sizing, on the old parasitics (ps): setup slow 12.75, hold slow 32.76, setup fast 285.71, hold fast 3.23

The repair after it brought the routed hold back to +19.03 ps in ``func`` (FF) with setup at
+6.52 ps (SS).

Test clock feeds
----------------

The feeds were chosen again from the routed arrivals in ``shift`` at SS (``sta`` on the flow's
SPEF, nominal). Before the buffers (tE) the core registers below the taps had a mean of 402.0 ps,
the APB registers 360.8 ps and the lane registers 378.6, 430.3, 415.9 and 353.1 ps. With a BUFx4f
at the node and lanes 1 and 2 moved to the centre (tI)::

    mux u_apb_clock_mux.u_mux                    B1 141.6 from the feed repeater; sinks n=1150 mean=397.6
    mux g_lane[0].u_rx.u_lane_clock_mux.u_mux    B1 238.2 from quarter node 1_0;  sinks n=194 mean=398.9
    mux g_lane[1].u_rx.u_lane_clock_mux.u_mux    B1 182.3 from the centre;        sinks n=194 mean=392.2
    mux g_lane[2].u_rx.u_lane_clock_mux.u_mux    B1 181.6 from the centre;        sinks n=193 mean=385.8
    mux g_lane[3].u_rx.u_lane_clock_mux.u_mux    B1 225.5 from quarter node 1_1;  sinks n=194 mean=369.9
    core sinks below taps: n=19106 min=354.2 mean=375.7 max=390.6

Every tree's mean now lies within 23 ps of the core mean, against 50 ps before.

Skew on both extractions
------------------------

``make measure`` reads skew and insertion on the flow's parasitics. ``make
measure-signoff-parasitics``, which ``make signoff`` runs after the sign-off run, reads them again
with each corner on the parasitics that the whole run extracted for it. On release 1.1 (rel3's
layout and run) it gave::

    SS        19074     18    350.3    443.3    92.9    65.2     384.6     443.3
    TT        19074     18    290.0    364.7    74.7    53.5     314.0     359.4
    FF        19074     18    258.9    324.9    65.9    48.1     276.8     315.6

against 91.1, 73.0 and 64.2 ps of skew and 428.7 ps of insertion on the flow's parasitics. The
check was seen to fail when a corner's SPEF was named wrongly (SS given the TT file)::

    FAIL core_clk: .../signoff_parasitics/timing/SS.tsv was measured on .../parasitics/SS.spef, not on .../parasitics/TT.spef

Open
----

The release layout (``rel4``, least-width trunk) meets the skew target at every corner (48.7,
45.5 and 44.2 ps at SS, TT and FF) and misses insertion by 21.6 ps (401.6 ps at SS), on the flow's
extraction. On the parasitics of its whole sign-off run (``make
measure-signoff-parasitics`` in ``make signoff``) skew is 53.1, 50.3 and 49.3 ps and insertion
419.8 ps, against 92.9, 74.7, 65.9 and 443.3 ps on release 1.1.
Against tI, the same tree on the 0.160 um trunk, it lost 11 ps of insertion and 12 ps of skew at
SS: the eighth nodes switch at 242 to 254 ps, as there, but the second and third taps of a slice
stand below the first, and their least-width tap nets took up to 39 ps against 20.

The routed sizing cost hold cells. The release layout has 14,878 delay cells (HB1 to HB4) against
8,316 in release 1.1, since shift hold now takes an 18 ps margin after the tree and on the routed
layout in place of one delay cell on each of 31 named registers, and the cell area grew from
47,025 to 47,426 um2. Routed setup in the flow is +5.96 ps (release 1.1 +18.55 ps) and hold
+18.88 ps (+12.64 ps).

Four further changes, each from the level split, left insertion missed: lighter leaves (tC, tD),
BUFx24 trunk nodes (tG), a tap for every 12 level-1 cells (tH onward) and the 0.160 um trunk (tA
onward, not kept). What limits it is the trunk, whose nodes switch at input slews of 55 to 95 ps
and take 242 to 254 ps to the eighth-node outputs against a 225 ps line, and the tap stage, 46 to
75 ps with its net against 35. The bound in the specification's clock tree section (Lower bound)
shows that stronger drive is not what is missing: on the least-width wire BUFx12f repeats faster
than BUFx16f, BUFx24 or two buffers in parallel, because the wire's resistance dominates. The kit
allows about 296 ps at SS (a 209 ps straight trunk and an 87 ps tap and gate), so the miss comes
from the trunk's branches and length (about 40 ps more at the eighth nodes) and from the leaf
stage below the gates, none of which was changed.

Release 1.3
-----------

Three changes reached the tree in release 1.3, besides the fitted wire values that its placement
sizing now reads (specification, section Hold and clock cost).

- Ladders by load. Timed at the lightest, median and heaviest loads of each level, the orders of
  the sizes differed at every level (FLW-0980 on the first trial), so the median order of release
  1.2 was wrong for part of each level. Trying every size instead took the tree script from 319 s
  to 669 to 699 s. Each cell now climbs the ladder ordered at its own number of loads, timed once
  for each load: 16 to 19 loads and 7 to 10 orders among the 958 to 964 leaves, in 304 to 318 s.
- Small gate copies. On ``f1b`` one slice held a single register of the gate of
  ``g_lane[3].u_writer.g_packer[1]``, whose copy and BUFx24 leaf put it at 343.7 ps at SS, 60 ps
  ahead of the latest sink and out of the routed sizing's reach, so skew at SS was 60.5 ps on the
  flow's parasitics (insertion 404.2 ps). A slice with fewer than four of a gate's registers now
  hands them to the copy in the nearest slice with more (four slices on the release layout).
- The test feeds' comment no longer quotes the 0.160 um trial, and ``make clock-eco`` is gone: the
  route stage runs the routed sizing.

The first release candidate ``rel5`` (87d35e9) gave, by ``make measure`` on the flow's parasitics,
43.1, 38.8 and 38.8 ps of skew and 405.1 ps of insertion at SS; it was set aside for its lane
report (runs/signoff.rst). On the release layout ``rel6`` (6755b3a), which differs from it in the
placement of four lane capture flops::

    corner    flops  SRAMs      min      max    skew  p1-p99  SRAM min  SRAM max
    SS        19074     18    363.5    407.1    43.6    30.2     382.0     405.0
    TT        19074     18    294.2    334.6    40.4    29.0     307.1     327.0
    FF        19074     18    258.3    298.4    40.1    32.1     267.7     288.6

Skew fell from 48.7, 45.5 and 44.2 ps to 43.6, 40.4 and 40.1 ps, and is now within the 45 ps that
the tree is built for. Insertion rose from 401.6 to 407.1 ps at SS, 5.5 ps over release 1.2
against the target of no rise. The routed sizing found the latest sink at 415.3 ps before it and
brought it to 407.1 ps (release 1.2: 408.8 and 401.6 ps), so the difference comes from the tree
as placed, whose placement sizing now reads the fitted clock wire values (the taps at 331.6 ps and
the leaves at 406.0 ps on the estimate, against 348.7 and 423.9 ps with the platform's values).

Release 1.4 trials
------------------

Release 1.4 rebuilds the tree to the structure of the specification's clock tree section
(Structure of release 1.4): gate copies and stand-ins that drive their registers directly, taps for
every 12 level-1 cells, and a BUFx12f binary trunk with a node for each branch at every branch
point. A spine was built beside it. Every trial started from the placement of release 1.3 (rel6's
``3_place.odb``; from ``t19b8`` on, the placement of the same inputs with the flow changes of
``runs/release_1_4_flow.rst``, equal in content) and ran the tree stage at 5 to 8 threads.
Estimates are the level split of ``make clock-levels`` on the tree stage's database with the flow's
placement estimate (``CLOCK_LEVELS_SPEF=placement``), at SS and nominal. Release 1.3's tree read
348.5 to 409.0 ps on the same estimate (median 383.8, skew 60.5), and 363.5 to 407.1 ps once routed.

.. list-table:: Structures at the tree stage (SS, placement estimate)
   :header-rows: 1

   * - Trial
     - Structure
     - Nodes / taps / level 1
     - Sinks min / median / max (ps)
     - Skew (ps)
     - Setup / hold / shift hold after the repair (ps)
   * - t19s
     - spine, BUFx12f every 108 um, 110 delay buffers, 16 loads a tap
     - 16 / 69 / 941
     - 346.8 / 367.8 / 409.7
     - 63.0
     - +17.77 / +8.09 / +5.13
   * - t19b2
     - binary with branch pairs, an eighth half split per slice over 8 taps, 16 loads a tap
     - 12 / 68 / 941
     - 313.4 / 340.0 / 384.2
     - 70.8
     - +19.39 / +8.66 / +5.19
   * - t19b3
     - and nodes of at most 4 taps, registers of a copy within 40 um, feeds nearer their muxes
     - 21 / 69 / 1005
     - 314.6 / 337.1 / 376.3
     - 61.7
     - +17.90 / +8.13 / +5.19
   * - t19b4
     - and nodes above the mean x of their taps, taps sized without the slew floor
     - 21 / 69 / 1005
     - 298.3 / 334.7 / 372.9
     - 74.5
     - +16.20 / +8.07 / +5.03
   * - t19s4
     - as t19b4 with 12 loads a tap
     - 27 / 91 / 1005
     - 298.7 / 332.5 / 368.8
     - 70.0
     - +15.98 / +8.02 / +5.02
   * - t19b5
     - and a quarter-point node for each eighth half
     - 27 / 91 / 1005
     - 297.6 / 326.9 / 370.6
     - 72.9
     - +17.50 / +8.16 / +5.21
   * - t19b6
     - t19b5 with the eighth nodes at the mean place of their taps
     - 27 / 91 / 1005
     - level 1 at 356.1 at the median (sizing target), 14 ps after t19b5
     -
     -
   * - t19b7
     - t19b5 with at most 2 taps a node
     - 49 / 91 / 1005
     - 299.1 / 328.9 / 382.3
     - 83.2
     - +12.60 / +4.58 / +5.20
   * - t19b8
     - t19b5 with the taps of a node interleaved by height and the nodes sized at placement
     - 27 / 91 / 1005
     - level 1 at 345.7 at the median (sizing target)
     -
     - see the routed table

The spine came 39 ps later than the binary trunk at its latest sink and was not routed: its last
node reaches the east taps over a longer path than an eighth node (217 ps by the model against 202
ps at the quarter points), and its 110 delay buffers hold the west taps back with cells while the
spine's delay is partly wire. The first binary trial (``t19b2``) left the dense centre slices
late: one eighth half drove up to 13 taps over 35 ps of tap net, and its taps of 16 gate copies
took 50 ps. Splitting the nodes, bringing them over their taps and giving each eighth half its
own quarter-point node took the median from 340.0 to 326.9 ps, 57 ps below release 1.3's, but
the latest sink stayed between 369 and 376 ps.

.. list-table:: Routed trials (flow's extraction, nominal)
   :header-rows: 1

   * - Trial
     - Sinks before / after the routed sizing, SS (ps)
     - Skew SS / TT / FF (ps)
     - Insertion SS (ps)
     - Sign-off's parasitics: skew SS / TT / FF, insertion SS (ps)
   * - release 1.3 (rel6)
     - 415.3 / 407.1 latest
     - 43.6 / 40.4 / 40.1
     - 407.1
     - 46.1 / 40.0 / 40.1, 422.4
   * - t19s (t19s4 routed)
     - 295.5 to 373.2 / 316.7 to 364.8
     - 49.9 / 53.8 / 59.7
     - 366.4
     - 54.3 / 58.3 / 64.2, 378.2
   * - t19b5
     - 297.3 to 372.1 / 315.2 to 372.1
     - 55.0 at SS, 57.5 at FF (level split)
     - 370.4
     - not run
   * - t19b8
     - 307.5 to 378.3 / 310.4 to 370.8
     - 52.9 / 53.0 / 56.9
     - 371.0
     - 60.4 / 59.9 / 63.5, 386.1
   * - t19c9 (t19b8 with the nodes of a half at its taps' mean height)
     - 314.8 to 394.2 / 314.8 to 389.5
     - stopped after the routed sizing
     -
     -
   * - t19c10 (t19b8 with the routed sizing's taps and nodes down to BUFx2)
     - 307.5 to 378.3 / 335.7 to 370.8
     - 36.0 / 43.8 / 51.6
     - 371.0
     - not run
   * - t19c11 (t19c10 with default rules on the eighth nodes' and taps' nets)
     - 305.7 to 374.7 / 330.3 to 368.6
     - 38.3 at SS (the routed sizing's reading); not measured further
     - 368.6
     - not run: its setup failed (below), and its sign-off run was stopped for the CI run alone

The level split of the routed trials shows where the skew comes from (``t19s`` at SS and FF)::

    SS  node output   233.7  260.3  275.5  spread 41.8    sink 316.6 .. 366.6  skew 49.9
        latest less earliest, by stage: tap output +48.8, level 1 -1.0, sink wire +2.2
    FF  node output   170.7  198.1  213.4  spread 42.7    sink 220.4 .. 280.3  skew 59.9
        latest less earliest, by stage: tap output +51.5, level 1 +6.9, sink wire +1.4

The eighth nodes over the full-height centre slices drive taps up to 90 um below the trunk, and
switch up to 42 ps after the nodes over the north band, whose taps lie beside the trunk. That
spread is wire and does not shrink at FF. The sizing makes it up at SS with slower cells in the
north band, and cell delay shrinks at FF, so the north-band registers come early there. Release
1.3's eighth nodes each drove the taps of four slices, so they carried alike loads and switched
within 1.2 ps. Three changes aimed at the spread did not remove it: nodes at the mean place of
their taps (``t19b6``) or of their half's taps (``t19c9``) put the vertical wire on the quarter
nets and came later, and interleaved taps with nodes sized at placement (``t19b8``) left the node
outputs 40.8 ps apart after routing. A routed sizing that holds the band at SS and FF together
could not be built, since the flow's timer gives the paths of the slow corner only in a session
with both corners (``t19c``, FLW 955 at the first gate copy).

The timing group of sign-off (``signoff run signoff/sopt_tracker.toml --only timing``, its own
extraction) passed all eight checks on both routed trials that it was run on: worst setup
``func`` SS +21.9 ps (``t19s``) and +29.1 ps (``t19b8``), worst hold +8.0 and +7.9 ps (FF, a scan
hop, both modes), clock pin slew at most 48.0 and 47.8 ps at TT against 60 (release 1.3: 58.6),
and the ``core_clk`` port registers within 9.7 and 9.8 ps of their clock's mean at SS against
47.6. The gate copies' slew floor and the span of their registers keep the slew down, and the
copies' enable paths, one stage shorter below the gate, did not bind.

What helped was range: the gate copies below the north-band taps stop at the slew floor, so the
routed sizing's taps and nodes may now step down to BUFx2 (``t19c10``). Skew on the flow's
parasitics fell from 52.9, 53.0 and 56.9 ps to 36.0, 43.8 and 51.6 ps at SS, TT and FF, with the
latest sink unchanged at 371.0 ps. Sign-off's parasitics were not extracted for ``t19c10``. On
``t19b8`` they put insertion 15.1 ps and skew 7.5 ps at SS over the flow's, so ``t19c10`` would
read about 386 ps of insertion at SS, over the 380 ps cap, and about 58 ps of skew at FF.

Sign-off reads the double-spaced nets 7 to 10% heavier than the flow, and every net from the pin
to the taps carried the double-spacing rule. ``t19c11`` kept the rule on the trunk to the
quarter-point nodes only. Its sinks came 2.4 ps earlier on the flow's parasitics, but its routed
repair left ``func`` setup at -59.9 ps: the last ``shift`` hold round put delay cells on the D
pins of ``u_config.access_*``, which the ``config_reset`` path shares (the same paths as
``w19a-6``, runs/release_1_4_flow.rst), so the change was taken back.

``runs/clock_trunk.png`` shows the trunk of ``t19b8`` over the floorplan, drawn from its final
DEF by ``flow/tree_image.tcl`` (``make flow-tree-image``): the M6 trunk along the north band with
its M7 rise from the pin, and the vertical runs of the eighth nodes and taps into the centre
slices. The tree of ``t19c10`` differs from it only in the sizes of its taps and nodes.

.. image:: clock_trunk.png

The tree script's new guards were tried on bad settings on the placement of ``t19b8``: the tree
stage stopped with FLW 990 for ``CLOCK_TRUNK = ladder`` and with FLW 991 for a feed on a node that
does not exist (``repeater_9``). No setting of the tree leaves a ``core_clk`` flop below no tap, so
FLW 993 (such a flop, in the scan reorder) is planted on the tree stage's own layout instead:
``make cts-check-faults`` clocks one flop of chain 0 from the trunk root's output and runs the
reorder on it, which stops with ``FLW-0993 core_clk flop u_read_mux.g_group[1].stage_data[41]
is not below a tap`` on the layout of 732de16.

In ``shift`` the test clock feeds were chosen again for the shorter tree (``t19b3``, SS on the
estimate): the APB tree's mean lies 11.6 ps after the core registers' mean of 344.0 ps, lane 0
15.5 ps before and lane 1 0.2 ps before, while lanes 2 and 3 stay 79.4 and 43.8 ps late. Their
trees take 180 to 235 ps below the mux, and no trunk node lies early enough near their muxes; a
BUFx4f over 215 to 257 um of feed wire had made them 96 to 116 ps late (``t19b2``). Those
crossings take the shift crossing margin.

Routed sizing below the latest sink
-----------------------------------

On the release layout of 732de16 (``rel8``) the routed sizing's late pass brought the latest
sink of its estimate from 380.3 to 374.8 ps, and its two early passes then raised it again to
377.9 ps: a tap that brought many early sinks up into the band paid only a few ps on the latest
sink below its node, and the cost (the worst leaf outside the band and a tenth of the sum)
counted that as a gain. After the route the latest sink is 378.3 ps at SS on the flow's
parasitics (``make clock-levels`` at SS), below a BUFx2 tap of the early passes (tap 14_1, its
output at 329.9 ps, the level-1 cell at 375.7 ps), with skew 44.8 ps.

Trial ``sz1`` put one more test into ``fit_band`` of ``flow/clock_sizing.tcl``, ahead of the
cost, so that in the early passes a size is not taken while any sink below the cell's parent lies
after the pass's latest::

    if {$low > -1e8 && [::latest_sink [dict get $::leaves_below [dict get $::parent $inst]]] > $high} continue

It ran the route stage and the GDS again at 4 threads from ``rel8``'s tree stage; the route
before the sizing read the same sinks (296.2 to 380.3 ps). The early passes then left the latest
sink at 373.4 ps, and after the route the latest sink is 373.3 ps at SS on the flow's parasitics
(below ``u_engine.u_gate_gather``), skew 39.8 ps, ``func`` setup +24.6 ps and hold +7.7 ps,
``shift`` +349.2 and +7.7 ps, no router violation. On ``rel8`` sign-off's parasitics put the
latest sink 6.7 ps later than the flow's (384.9 against 378.2 ps, at the clock pin of covariance
bank A), so ``sz1`` would still read over 380 ps there. The change is not in the release layout;
it needs a layout of its own at 8 threads and a whole sign-off run.

Routed sizing trials at 8 threads
---------------------------------

Two trials ran the route stage and the GDS again at 8 threads from ``rel8``'s tree stage, each
in a build folder of its own, and each was extracted by sign-off's parasitics group alone
(``signoff run signoff/sopt_tracker.toml --only parasitics``) and measured with ``make
measure-signoff-parasitics`` on those files:

- ``sz8`` is ``sz1`` at 8 threads (the test above in ``fit_band``). Its sizing log and routed
  timing equal ``sz1``'s: latest sink 373.4 ps on the estimate, ``func`` setup +24.6 ps and hold
  +7.7 ps, ``shift`` +349.2 and +7.7 ps, no router violation, 46,945 um2.
- ``sz9`` adds a second late pass after the two early passes, since those unload the nodes above
  the latest sinks. The estimate fell to 370.3 ps (sinks 325.5 to 370.3 ps), and the route check
  read the same slack as ``sz8``.

.. list-table:: ``core_clk`` at SS, ps (skew at SS, TT and FF)
   :header-rows: 1

   * - Run
     - Flow's parasitics: insertion, skew
     - Sign-off's parasitics: insertion, skew
   * - ``rel8`` (release 1.4)
     - 378.2, 44.9 / 44.9 / 50.8
     - 384.9, 45.3 / 49.3 / 54.9
   * - ``sz8``
     - 373.3, 39.8 / 45.4 / 51.2
     - 383.8, 44.8 / 49.7 / 55.4
   * - ``sz9``
     - 373.5, 47.7 / 46.6 / 52.5
     - 383.7, 50.6 / 50.4 / 56.2

Neither trial meets the cap on sign-off's parasitics, so neither became a release. The second
late pass gained 3.1 ps on the estimate and nothing after legalization and the new route, and it
widened the skew. On ``sz8`` sign-off's parasitics put every sink 7.5 ps later than the flow's
on the mean (-0.4 to +11.2 ps), and 159 sinks lie over 380 ps (146 of them in ``u_accum`` and
``u_engine``). The latest sink moves from ``u_engine.common_sum[9][14]`` (373.3 ps) to
``u_config.staged_q[302]`` (373.0 ps on the flow's, 383.8 ps on sign-off's parasitics). Its
clock path shows where the 10.8 ps come from::

    stage (late arrival)          flow   sign-off   (delay in ps)
    clk_trunk_0_0_0                43.9     45.8
    clk_trunk_1_0_3                68.7     71.8
    clk_trunk_2_1_1_2              54.8     59.0
    clk_tap_7_3                    52.4     52.6
    u_config.u_q_gate copy 302     47.7     47.7

The trunk's level-1 and eighth-node nets carry most of it: on ``clk_trunk_2_1_1_2`` the load is
the same (23.8 fF) and the delay 4.2 ps longer, so sign-off reads the net's resistance higher.
The routed sizing stands at its limit there (the late pass holds the eighth nodes, taps and
gates of those sinks at their fastest size), so the cap needs a faster trunk from the tree stage
or a flow extraction that reads those nets as sign-off does.

The late arrivals at the sinks come 26 to 27 ps after the early ones on the same path (sign-off's
parasitics, ``u_config.staged_q[302]``: 383.8 against 357.1 ps). The late analysis loads the
taps more heavily (``clk_tap_7_3`` drives 70.9 fF late and 47.7 fF early). The library gives clock
pins a capacitance range (``ICGx5`` ``CLK`` 1.46 to 2.13 fF rising), whose upper end the late
analysis takes, which accounts for part of that; the rest was not traced. The cap is read on the
late arrival.
