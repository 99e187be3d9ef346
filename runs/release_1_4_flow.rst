Flow changes after release 1.3
==============================

Runs ``w19a-0`` to ``w19a-3``: ``make place``, ``make cts`` and ``make route`` with
``NUM_CORES=4``, in a build folder seeded with a copy of rel6's, so that a stage whose inputs did
not change was not run again. Placement of release 1.3's inputs at 4 threads (``w19a-0``) gave
rel6's ``3_place.odb`` byte for byte, so the figures below compare directly with rel6, which was
built at 8 threads.

Lane net loads and the shift hold uncertainty
---------------------------------------------

The input pins of a lane net are now listed by one procedure, and the flow takes the shift
constraints' hold uncertainty of ``core_clk`` from a variable that those constraints set, in place
of a regular expression on their text. Neither is meant to change the layout, and neither did:
``3_place.def``, ``3_place.odb`` (``w19a-1``), ``4_cts.odb`` (``w19a-1``) and ``5_route.odb``
(``w19a-2``) equal rel6's byte for byte. The tree stage's lane net checks passed as before::

    [INFO FLW-0935] 288 lane data nets held
    [INFO FLW-0985] shift hold uncertainty 25 ps on 260 capture clock pins across trees

``make route-check`` passed on ``w19a-2``. The timing group of sign-off, run on rel6's final
layout with the changed shift constraints (``signoff run signoff/sopt_tracker.toml --only timing
--out build/signoff_w19a_sdc``), passed all eight checks with rel6's figures (setup +22.34 ps,
hold +8.705 ps). FLW 983 stopped a session whose shift constraints had the value written in place
of the variable.

Routed slew limit
-----------------

The routed repair holds the design to 300 ps of slew (``ROUTED_MAX_TRANSITION``), because a
scan enable net of ``f1b`` read 315 ps in the flow and 325 ps at sign-off against the kit's 320 ps.
The flow's timer takes a slew limit only on the design, a port or a clock, and refuses a pin, a
net or an instance. ``w19a-3`` ran the route stage of ``w19a-2`` without the limit, on the same
tree and global route.

.. list-table:: Routed repair with and without the design slew limit
   :header-rows: 1

   * - Figure
     - 300 ps limit (``w19a-2``)
     - kit limits only (``w19a-3``)
   * - pins at or over a limit before the repair
     - 980
     - 799
   * - first design repair: nets, buffers inserted, cells resized
     - 73, 76, 2
     - 60, 65, 4
   * - routed area (um2)
     - 47,069
     - 47,068
   * - routed setup and hold WNS (ps)
     - +26.78, +8.76
     - +26.73, +8.76
   * - pins over 300 ps at SS after the repair (flow's routed parasitics)
     - 0
     - 104, at most 314.4 ps

In ``w19a-3`` all 104 pins lie on 11 nets of the ``scan_en`` and ``test_mode`` trees, at the SE
pins and at their buffers. The limit therefore changes only those nets, and costs 11 buffers
and 1 um2. It stays on the whole design.

Not run
-------

- No sign-off group ran on ``w19a-3``. The sign-off reading of the scan enable nets without the
  limit rests on ``f1b``.

Lane capture fences, not taken
------------------------------

Runs ``w19a-4`` to ``w19a-6`` put each lane's 36 capture flops in an exclusive fence of the top
eight rows under the lane's pins, with the capture move replaced by a check that a flop lies
within 20 um of its port buffer after global placement. Placement needed no move (the farthest
flop 16.2 um after global placement) and the lanes' data spread at SS fell from 4.5, 0.6, 13.2 and
9.5 ps to 0.4, 0.6, 0.4 and 7.9 ps on the placement estimate. Routed (``w19a-6``, on release 1.3's
tree), the lane report passed with at most 11.0 ps of data plus clock spread against rel6's 18.8 ps.
The route missed ``func`` setup by 26.4 ps (TNS -146.8 ps) on eight ``u_config.access_*`` flops:
the placement repair built ``config_reset`` into a tree of 657 ps through 30 cells against 341 ps
on rel6, and the last ``shift`` hold round put delay cells on D pins that this path shares.
``make route-check`` fails on that layout, so the fences are not in the flow, and the capture move
of release 1.3 stays. The fence scripts are kept on the branch of these runs.

The fence placement also stopped scan stitching once (FLW 915), where a band held only the first
stage of ``u_apb_reset_sync``. Such stages now pass to the next band (FLW 916, ``bbe0dee``), which
changes no placement that stitched before.
