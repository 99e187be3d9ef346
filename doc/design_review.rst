==========================
SOPT tracker design review
==========================

The table holds every finding of the plan's design review, the findings of the project's own
reading of the plan, and the three cases of a second review of the plan, which name rows that were
already here. Each was fixed in the specification or kept for the reason given. Cases of the second
review were run on the design as it stands (at the commit that adds them to this table): all three
were already handled, and no RTL change came from them. The last rows come from a review of the
core_clk local tree (the specification's clock tree section), given the requirements and the plan
only; their figures were worked from the kit's Liberty and wire values. The last seven rows come
from a second review of that section, written while the trials drew the trunk at 0.160 um and the
tree gained its routed sizing, given the requirements, the plan and the routed level splits of the
trials.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - Update 2 used an innovation measured before update 1. With P = I, R = 1,
       h1 = e0 + e4, h2 = e1 + e4, y1 = 1 and y2 = 0 it gave (0.333, 0, 0.333) for x[0], x[1],
       x[4] against (0.375, -0.125, 0.25) from the joint update.
     - high
     - y2 is corrected by (h2^T k1) y1 before update 2.
     - model test of the stale-innovation case, ``workload`` against the model
   * - Every measurement saw the common phase plus its own offset, so their difference was never
       observed. Its variance saturated after about 35,000 blocks, and the gain then changed sign.
     - high
     - Subcarrier 0's offset is the phase reference, held at zero with its row of P and its Q.
       Entries saturate and s is floored.
     - model run of 100,000 blocks, ``large_q_small_r``
   * - Update 1 took about 58 cycles at one cycle per multiply and 66 at two, against 60, and
       its end was not defined.
     - high
     - s is gathered with u, one Newton step from a larger seed table, write-pass reads meet k1,
       and the specification has a stage table with start and end events.
     - ``update_engine`` unit bench and its 60-cycle assertion
   * - The centre did not fit. With groups under their lanes, 55.6 um were left between groups 1
       and 2 for 66.5 um of covariance SRAM and about 9,150 um2 of logic.
     - high
     - Groups 0 and 1 are packed west and 2 and 3 east, leaving a centre of about 220 um.
     - floorplan check in CI
   * - The core clock trunk of about 591 um gave 400 to 460 ps of insertion against 380, and was
       planned on M7, which is vertical.
     - high
     - Trunk on M6 at double width with SLVT buffers about every 150 um, local tree at most
       110 ps with one gate level.
     - skew and insertion script
   * - Gated flops missed reset (packer counts left X on ``coef_valid``), and the first update
       ran on whatever the covariance SRAM held at power-up.
     - high
     - Each domain's reset is ORed into every gate enable, and P0 is written into bank A at
       initialization.
     - ``resets``, ``reset_min`` from a random start, four-state reset simulation
   * - Toggle handshakes lost configuration across a reset of one side, a short core reset
       between two ``apb_clk`` edges raised no error, and a write between the two updates of a
       subcarrier could not be modelled.
     - high
     - Four-phase channel with agreeing reset values, ``core_ready`` in the APB domain for
       PSLVERR and the resend, staged copies applied at pass start or initialization, and a
       minimum core reset of 32 core and 3 ``apb_clk`` cycles.
     - ``resets``, ``reset_min``, the mid-block APB write run
   * - One subcarrier that never became ready (stopped lane clock, lost symbol, early start)
       stalled every later subcarrier.
     - medium
     - Deadline and skip per subcarrier, short blocks dropped, the latest complete block taken,
       and the FIFO read side waits for its write side reset.
     - ``stopped_lane``, the short-block and skewed-start runs
   * - In ``shift``, ``scan_en`` set by case analysis left the enable timed in no mode and hid
       shift hold behind the clock gates.
     - medium
     - ``shift`` holds only ``test_mode``, and ``scan_en`` is free with a 4 ns budget.
     - sign-off timing in ``shift``, scan shift simulation
   * - One symbol per subcarrier in eight cycles allowed a block every 4,096 cycles, faster than
       a 4,224-cycle pass, so subcarrier 15's half was overwritten before its read.
     - medium
     - At least 4,096 ns (4,302 core cycles) between two block starts of one subcarrier. Blocks
       that come faster are dropped at a locked half and counted.
     - ``workload``, ``worst_pattern``; ``locked_half`` (blocks four times as fast as passes, 11
       drops from the model)
   * - A 264-cycle check on every coefficient interval failed from subcarrier 15 of one pass to
       subcarrier 0 of the next (about 928 cycles).
     - medium
     - The check applies only within a pass.
     - ``workload``
   * - A 15 um channel less the 2 um row halo on each side left 11 um rows, which get no taps.
     - medium
     - Channels of at least 18 um.
     - early sign-off run's tap check
   * - A read from the centre to a far group lost its word when a local write won the port, so
       the lanes got 127 words.
     - medium
     - A read sequencer per group repeats the read, and each word is tagged valid.
     - ``workload``, with a collision on every streamed subcarrier, against the model
   * - The locked ceiling of 168,000 cells is twice the planned size and above the 110,000
       cells that the machine signs off.
     - low
     - Kept. The value only bounds the size check, and synthesis settings alone move the count
       by half.
     - cell count of the first synthesis in the runs table
   * - Two corrections per subcarrier were missing from the loop, and P += Q assumed an identity
       transition without saying so.
     - low
     - Both corrections are in the loop table, hidden behind update 2, and the specification
       states that every term is a random walk.
     - ``workload``, model floating-point comparison
   * - Programmed X0 and P0 could not reach the engine before it initialized after a core reset
       or at power-up (raised again by the second review, case 1).
     - high
     - The engine initializes only when ``run`` rises, after the resend of every register with
       ``CTRL`` last, so the programmed values are active.
     - ``resets`` on the workload (programmed P0) and on ``large_q_small_r`` (programmed X0 and
       P0), ``reset_min``; every run programs the registers after power-up
   * - The innovation variance left out R (raised again by the second review, case 2: P = 4,
       h = 1, R = 4 must give s = 8, k = 0.5, P' = 2).
     - high
     - s = max(h^T P h, 0) + R in both updates.
     - model tests of that case for update 1 and update 2, model floating-point comparison,
       ``large_q_small_r``
   * - A stopped lane 0 started no pass (raised again by the second review, case 3).
     - medium
     - A pass starts when any subcarrier has a ready block, and deadlines of 256 + 264 s cycles
       count from pass start.
     - ``stopped_lane`` with lane 0 stopped, model schedule test with each lane stopped in turn,
       the skewed-start run
   * - With phase-only measurements theta2 and theta3 were unobservable, and their variance grew
       to saturation.
     - high
     - Measurement 2 alternates by s mod 3 between differential phase and the two
       cross-polarization correlations.
     - model run of 100,000 blocks, model floating-point comparison
   * - Each tap drives every level-1 cell of its slice, up to 27 at the centre, so its delay grows
       with its load (a BUFx16f taking 50 to 66 ps at 84 to 141 fF against 35 ps at 25 fF), and the
       taps of light and heavy slices differ by 14 to 26 ps at SS. With the tap net's wire the far
       registers reach 378 to 415 ps at SS, over the 380 ps cap.
     - high
     - The taps are sized with the other levels, from BUFx6f to BUFx24, toward the median of their
       outputs, and the tap nets take the trunk's rule on M6 and M7. On the first routed layout
       with the local tree the taps switched at 264 to 304 ps at SS, which the sizing addresses;
       insertion and skew remain listed until a run meets them.
     - ``make measure`` (core_clk skew and insertion at SS, TT and FF), sign-off ``clocks``
   * - Copies of a gate that hold few registers are matched at SS only by the slowest cells, so at
       FF their branch runs about 15 ps early while the wire-dominated far branches do not speed
       up, which takes skew at FF past 60 ps in the worst case, and a scan hop across such
       branches fails hold at FF.
     - medium
     - Not changed: the sizing is done at SS only. Skew is measured at SS, TT and FF, and hold in
       both modes is repaired at both corners after the tree and on the routed layout.
     - ``make measure`` at FF, sign-off ``slack`` hold in ``shift`` at FF
   * - In test mode an APB register sits below the tap, the APB clock mux and the APB tree with
       its gates, one stage deeper than a core register, so every core-to-APB hop in shift
       misses hold by at least 32 ps at FF.
     - medium
     - The APB mux takes ``core_clk`` from the repeater halfway to the centre and the lane muxes
       from their quarter nodes, so their trees start ahead of the taps; hold in shift is repaired
       after the tree and on the routed layout; chains pass between trees through lockup latches.
     - sign-off ``slack`` hold in ``shift``, scan shift simulation
   * - In ``shift`` the APB request registers take ``core_clk`` from the feed repeater and the
       configuration capture registers from tap 2, 463 um of trunk later. If sign-off reads the
       0.160 um trunk 30 ps (SS) to 51 ps (FF) later than the flow, as on the layout of the
       correlation record, it sees these captures 20 to 25 ps later at FF than the flow does, and
       the 18 ps shift hold margin that replaces the delay cell on each of the 31 capture pins
       leaves them short.
     - high
     - Shown on a routed trial (partial sign-off run ``c1``): ``u_config.access_wdata[4]`` missed
       hold in ``shift`` at FF by 5.7 ps where the flow read +30.7 ps, sign-off's capture clock
       coming 62 ps later. The trunk keeps the least width, at which both extractions agree, since
       the wider trunk gained only 2 to 10 ps. Shift has the last round of the routed repair, with
       the 18 ps margin, so no functional round undoes it.
     - sign-off ``slack`` hold in ``shift`` at FF (release run ``rel4``)
   * - The stage loads do not give the stage budgets: a tap with 12 gates takes 37 to 54 ps at SS
       with its loads, level 1 reaches 60 ps with ICGx2, leaves 60 ps, and no stage keeps its 10
       ps of skew.
     - medium
     - The budget table gives each stage's measured figure beside its line, and the section says
       which stages miss. The routed sizing takes the total skew inside 45 ps; the insertion miss
       stays listed.
     - ``make clock-levels`` and ``make measure`` on the final layout
   * - The insertion miss was laid on the trunk alone, though the stages below the eighth nodes
       take 136 to 164 ps against their 135, so a trunk on its line would still give 389 ps.
     - medium
     - The section and the pending row name both parts.
     - ``make measure`` at SS, level split
   * - The routed sizing does not pull the latest sinks earlier: from the trial without it to the
       one with it the latest sink moved from 417.7 to 421.7 ps and the median from 378.7 to
       401.3 ps, and it moves the core sinks in ``shift`` against the lane and APB trees after the
       tree's hold repair.
     - medium
     - The section states it as a skew step that costs the median. The routed repair after it
       repairs hold in both modes, shift last.
     - ``make measure`` at SS, TT and FF; sign-off ``slack`` in both modes
   * - Skew and insertion are judged on the flow's extraction only, while sign-off reads the
       trunk-rule nets, the tap nets among them, at about three times the resistance.
     - medium
     - The trunk and tap nets keep the least width, at which both extractions agree. ``make
       signoff`` also reads skew and insertion on the whole run's parasitics (``make
       measure-signoff-parasitics``), and the README gives both.
     - ``make measure-signoff-parasitics`` beside ``make measure``
   * - The APB mux hung on the feed repeater's output, 128 to 180 um west of it, which put that
       much trunk-rule wire beside the 190 um to the centre and slowed every core sink in ``func``
       too, where the branch carries no clock.
     - medium
     - Every test clock feed now takes ``core_clk`` through a BUFx4f at its trunk node, on a
       wire of the default rule.
     - level split of the trunk nodes (run record of the core_clk tree)
   * - The section counted seven trunk stages where six are built, gave about 630 um from the pin
       to a tap where 654 to 696 um run before the tap's drop, and left the plan's split of the
       budget without saying so.
     - low
     - Corrected, with the reason for the new split.
     - this table
