Static drop on the final layout
===============================

The ``ir`` group failed on both rails in the whole sign-off run ``full3`` and in
``signoff run signoff/sopt_tracker.toml --only ir`` (``ir3``), both on the layout of dea37c9::

    fail drop/VDD: 2.0376 % (at most 2), 14.3 mV at g_buffer[15].u_sram.u_macro (662.84, 43.008)
    fail drop/VSS: 6.9016 % (at most 2), 48.3 mV at g_buffer[0].u_sram.u_macro (25.448, 43.008)

The new grid and bump map were built with ``make finish NUM_CORES=4`` at 51bb3a6 and judged with
``signoff run signoff/sopt_tracker.toml --only ir -j 2 --out build/signoff/ir_h2``.

Cause
-----

We compared the solver's inputs and outputs of the two rails in ``full3``. Both rails carry the
same load. The solver's scripts for VDD and VSS hold the same 158,808 instance powers (90.83 mW),
the two voltage files list the same 595,759 instance pins, and each buffer SRAM passes 5.08 mA
through its V4 cuts on either rail (7.81 mA for a covariance SRAM). So no instance is counted on
one rail only, the SRAMs' current is not split over their ground pins, and fillers, taps and tie
cells load both rails alike. Every via layer from V1 to V8 carries the same total on both rails,
about 0.13 A.

The difference is in the M9 segments, whose currents sum to 3.75 on VSS against 0.30 on VDD (8.20
and 3.77 over all segments). The supply feed points (y = 31 and 81) overlapped the M8 supply
straps (31.5 to 33.1 and 79.5 to 81.1 um), so the solver joined them straight to the V8 arrays
there. The ground feed points at the same
heights lay on M9 ground straps between two M8 ground straps (28.3 to 29.9 and 52.3 to 53.9 um,
76.3 to 77.9 and 100.3 to 101.9 um), 0.3 um clear of the lower one. In the solver's mesh the part
of an M9 strap between two via arrays is a chain of nodes 0.8 um apart that joins only the array
above it. Each ground bump's whole current therefore ran 21.3 um up a 1.6 um strap (about 5 ohm)
before it met a via, as at x = 55.08 in ``VSS.current.csv``::

    M9,55.0800,30.2710,M9,55.0800,31.0000,1.157e-17
    M9,55.0800,31.0000,M9,55.0800,31.8710,6.483e-03
    M9,55.0800,50.2710,M9,55.0800,51.0710,6.483e-03
    M9,55.0800,51.8710,M9,55.5930,52.3390,6.483e-03

That put 26 to 45 mV under every ground pin of the die. With the same layout and powers in
OpenROAD's drop analysis (the one that the flow's final report runs), the 26 ground points moved
onto the ground crossings at y = 29.08 and 77.08 gave 2.09% for VSS, against 2.04% for VDD.

The rest, on both rails, came from the die ends. The supply bumps ended at x = 633 and the ground
bumps began at x = 55, so each rail had an end with no bump within 30 um, and M7 to M9 stopped 12
to 20 um short of the east core edge, over ``g_buffer[15]``.

Fix
---

- Bumps: still 50 um apart for each rail in two rows at y = 31 and 81. The rails alternate every
  25 um along a row and swap between the rows, so both rails have a bump 11 um from each end (27
  per rail). Every feed point is the crossing of its own rail's M8 and M9 straps.
- M8 and M9: pairs of 1.6 um straps every 12.5 um (24 and 25 um before), placed so that the
  bump rows and columns fall on them, reaching to within 11 um of the east core edge.
- M7: 0.544 um straps every 10.8 um (21.6 um before).
- SRAMs: M5 straps every 2.7 um over each SRAM (5.4 um before), with via arrays onto its M4
  supply rows.

The grid was sized on the dea37c9 layout with its grid rebuilt, in the same drop analysis, with
one feed point a bump:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - as built, ground points moved onto crossings
     - 2.04%
     - 2.09%
   * - new bumps, M8 and M9 every 12.5 um
     - 1.51%
     -
   * - and M7 every 10.8 um
     - 1.21%
     - 1.39%
   * - and M5 every 2.7 um over the SRAMs
     - 1.18%
     - 1.38%

Feeding each bump over the 16 um of strap under its pad, in place of one point, took VDD from
1.21% to 1.13%. The sign-off configuration keeps one point a bump, which is the more pessimistic.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - VDD
     - VSS
   * - ``ir3`` (``--only ir``)
     - dea37c9
     - 2.04%, 14.3 mV at ``g_buffer[15]``
     - 6.90%, 48.3 mV at ``g_buffer[0]``
   * - ``ir_h2`` (``--only ir``)
     - 51bb3a6
     - 1.21%, 8.47 mV at ``clkbuf_leaf_9_clk_tap_1325186``
     - 1.37%, 9.61 mV at the same buffer

Both rails now pass with about 4.4 mV to spare. The worst points are leaf clock buffers in the
channel between ``g_buffer[12]`` and ``g_buffer[13]`` (x = 587 um, y = 86 um). The SRAMs drop at
most 6.7 mV (VDD) and 7.9 mV (VSS), at the covariance SRAMs, and the cells within 60 um of either
die end at most 7.8 mV. The two current files now sum to 3.78 (VDD) and 3.97 (VSS). The only
failing item of ``ir_h2`` was the pending row for the drop, under which nothing fails any more, so
the row is removed.

Routing
-------

The denser grid did not hurt routing. The figures below come from the flow's reports of the two
layouts. The dea37c9 layout was built at 8 threads and this one at 4, so placement differs too
and not every change is the grid's.

.. list-table::
   :header-rows: 1

   * - Figure
     - dea37c9
     - 51bb3a6
   * - global route, gcell edges over capacity
     - 29
     - 33
   * - M7 usage at global route
     - 13.75%
     - 13.70%
   * - M5 usage at global route
     - 13.27%
     - 14.14%
   * - router violations after iteration 5, at the end
     - 45, 0
     - 66, 0
   * - unrouted nets
     - 0
     - 0
   * - signal wire length (um)
     - 1,391,896
     - 1,388,011
   * - routed setup WNS, hold WNS (ps)
     - +9.85, +11.52
     - +8.61, +7.58
   * - cell area (um2)
     - 47,621
     - 47,878

Not checked: sign-off's ``drc`` group has not run on this grid, nor been judged on any layout. The
new straps use the same widths and via arrays as before (V6 at a 0.078 um cut pitch, V8 at 0.114
um), and the router reports no violation. The 28 of 164 windows that ``full3`` checked on the
dea37c9 layout before it was stopped already hold markers of the deck's via width rules (a cut
narrower than the wire that it lands on), among them 2,147 of V7.M8.AUX.2, which can only be the
grid's arrays since no signal uses M8, and 912 of V6.M7.AUX.2, besides V4.M5.AUX.2 and
V5.M6.AUX.2 at the stock layers. A grid with twice the M7 and M8 straps has more of them, and
whether sign-off counts these classes as a stock block's is open.
