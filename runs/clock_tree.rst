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

Open
----

Skew at SS and TT and insertion at SS still miss the specification (signoff/pending), after three
builds of the local tree. The taps' spread is the largest part of the skew and the least-width
trunk the largest part of the insertion. Two changes follow from the data: size the taps and
level-1 cells on the routed layout as a scripted ECO, since the placement estimates of the tap
nets differ from their routed delays by up to 30 ps, and give each tap a short vertical spine to
the middle of its slice in place of one long net. The sizing is done at SS only, as the review
noted.
