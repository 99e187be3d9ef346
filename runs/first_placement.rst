First placement and trial clock tree
====================================

Runs: ``make place`` and ``make cts`` (tools/tools.mk) at commit 102587d with the clock mux as
kit cells, 8 threads, 2 min 39 s from an empty folder, 5.0 GB peak.

Before the clock mux fix the worst path was ``u_apb_reset_sync.meta`` at -474 ps in the
``apb_clk`` group: the behavioural clock mux had synthesized to an OA222 gate, through which the
timer passed ``core_clk`` into the APB and lane trees with ``test_mode`` at 0. The mux is now an
inverter and an AO22 from the kit.

Placed timing at SS (5% derates, estimated wires, before ``repair_timing``): WNS -271 ps, TNS
-114 ns, 2,102 failing endpoints, all in ``core_clk``. The lane capture rows have about +200 ps and
APB about +4 ns. Utilization 63% after placement.

.. list-table:: Worst placed paths by unit
   :header-rows: 1

   * - Unit and registers
     - Worst slack
     - Cause on the path
   * - update_engine ``u_value``
     - -271 ps
     - ``gather_product_word[1]`` fans out to 24 loads, then about 12 gates
   * - update_engine ``operand_a``
     - -181 ps
     - ``gain_shift[3]`` drives a wide shifter through about 100 loads
   * - meas_lane ``lane_sum``, ``product``
     - -182 / -160 ps
     - a symbol bit fans out into the 12 x 8 products in one cycle
   * - update_engine ``psi_entry``, ``operand_b``, ``s_value``
     - -107 to -80 ps
     -
   * - coef_writer, recip, meas_accum, buf_read_mux, buf_writer
     - -78 to -47 ps
     -

Trial ``core_clk`` tree at SS: insertion 256 to 492 ps (budget 380), skew about 220 ps (budget
60). The trunk takes 316 ps from the pin to a tap output (budget 230): each 155 to 165 um segment
costs 64 to 74 ps. Below the taps two or three buffer levels, the gate and three more levels take
about 210 ps (budget 110). Copying each clock gate into every slice that its registers span (96
copies) made the gated trees local, but moving the gates away from their enable logic left a
-855 ps gating check. Hold WNS was -131 ps with no hold repair.

Next: the long paths are mended in the RTL of the engine and the lanes (fanout registers, split
shifter), the reset gets a registered distribution, and the tree keeps each gate beside its enable
logic.
