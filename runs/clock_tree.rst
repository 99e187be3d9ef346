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

Open
----

Skew at SS and TT and insertion at SS still miss the specification (signoff/pending), after three
builds of the local tree. The taps' spread is the largest part of the skew and the least-width
trunk the largest part of the insertion. Two changes follow from the data: size the taps and
level-1 cells on the routed layout as a scripted ECO, since the placement estimates of the tap
nets differ from their routed delays by up to 30 ps, and give each tap a short vertical spine to
the middle of its slice in place of one long net. The sizing is done at SS only, as the review
noted. The first was tried as a stage on the routed database (section above). On the layout of
38eeac2 it brings the skew under the limit at every corner with little to spare, leaves the
insertion, and costs most of the slack margin.
