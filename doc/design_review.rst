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
trials. The last eleven rows come from a review of the release 1.3 plan (the flow's extraction
fitted to sign-off's, and the scan chains ordered by clock leaf), given the requirements, the plan,
the layout of release 1.2 and its sign-off run, before any layout of the plan was built. The last
twelve rows come from a review of the release 1.4 clock tree plan (the specification's clock tree
section, Structure of release 1.4), given the requirements, the plan, the layout of release 1.3
and the tree script, before any layout of the plan was built. Their figures were worked from the
wire and cell model of the lower bound and release 1.3's layout. The trials named in the last
column are recorded in the run record of the core_clk tree. The last seven rows come from a
review of the block set rule (the specification's Block pass section), given the requirements,
the plan and the interface after the rule's RTL was written. It also worked run rising at every
phase of a round, run cleared and set again, both resets, a lane lagging by up to 200 ns, a lane
stopped mid-block, a start into a locked half and a block completing in its take cycle through
the rule, and found no fault there.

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
     - A pass starts on a ready block of any subcarrier of an eligible set, and deadlines of
       256 + 264 s cycles count from pass start.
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
   * - The hop order follows tree topology, but the delay cells on ``rel4`` follow clock arrival.
       Of 19,052 hops between ``core_clk`` flops, 9,674 stay on one leaf and carry 1,615 delay
       cells (0.17 a hop). 2,534 go to another leaf of the same level-1 cell and carry 835
       (0.33). 4,176 go to another level-1 cell on the same tap net and carry 3,940 (0.94), while
       2,668 go to another tap and carry 2,468 (0.92). A hop between gate copies of one tap
       therefore costs as much as a hop between taps, because the copies are matched at SS only
       and part at FF. Same-leaf hops are not free either. At FF the clock-to-QN of ``SDFHx1``
       (29 to 49 ps at light load) less the SI hold time comes close to the 10 ps uncertainty plus
       the hold margin. The plan states no expected figure.
     - medium
     - Leaves are grouped within the trunk tap above them, a leaf's flops follow one another, then
       the other leaves of the same level-1 cell; the expected count was read from the trial on
       rel4's tree (2,063 hold cells after the tree against 6,099).
     - delay cells by hop class on the release layout against rel4 (run record of the hold cost)
   * - Scan hops are hold-timed in ``func`` as well as in ``shift``. Besides the SE-conditioned
       arcs, the SI pin of the kit's scan flop has an unconditioned hold arc, so case analysis on
       ``scan_en`` leaves it timed. In ``rel4``'s sign-off the 300 worst hold endpoints at FF are
       295 SI pins in ``func`` and 294 in ``shift``, and the flow's own functional hold paths after
       the tree list SI pins. Most scan-hop cells therefore come from the functional round with
       its 15 ps margin, before the shift round adds 3 ps. The plan counts the gain as shift hold
       cells, and item 2 changes the functional margin on the same 9,352 SI endpoints that lie
       within 30 ps at FF.
     - medium
     - The gain is counted as delay cells on SI pins over every repair, and the reorder was first
       built alone on rel4's placement, with the old margins, before the fit and margins joined it.
     - hold cost tables of rel4 and of the release layout; the reorder-only trial in the run record
       of the scan order
   * - Grouping by leaf folds the chain's way out onto its way back. Every tail ends near the west
       edge (36.6 to 39.6 um from its port, run record of the scan order), and each band runs east
       along its south half and back west along its north half. On ``rel4``, 656 of the 1,581
       pairs of chain and leaf are met on both halves. If a leaf's flops in a chain are gathered
       into one group and the groups are taken in tree order, the last group lies at the east
       end, and the hop to the tail is about 600 um long. The reorder's own check (one path,
       lengths, ends, latches) does not see it.
     - medium
     - Tap groups are shared between the run east and the run back west by a bitonic path, and a
       stretch is turned round where that shortens the walk; the longest hop and the chain wire are
       reported.
     - scan_hops.txt of each tree stage (longest hop and chain wire), run record of the scan order
   * - Pieces of other trees and their latches are not tied to their new neighbours. The plan
       keeps one piece per tree with a latch at each change, but it does not keep every piece
       between two ``core_clk`` flops. A lane piece next to the APB piece makes a
       ``lane_clk``-to-``apb_clk`` hop that the functional constraints do not bound, since they
       bound lane and APB only against the core. It is timed as a synchronous path between
       periods of 952 and 10,000 ps, whose closest edges are 8 ps apart. A latch that is moved but
       keeps its old feeder's leaf closes on that leaf's edge. With 48.7 ps of skew at SS against
       29 to 49 ps of clock-to-QN at FF, the new feeder's data can pass it. A latch that is
       recreated under a new name is reported by the floorplan and scan check as a latch without
       scan.
     - high
     - Every piece stands between two core_clk flops of different leaves, every lockup latch is
       rebuilt with the scan_lockup prefix on its feeder's own clock net, and the chain check stops
       the stage on a latch clocked off its feeder's tree or a synchronizer stage before a latch.
     - chain check in the tree stage (FLW-0966, FLW-0967, FLW-0968), make cts-check-faults, sign-off
       crossings
   * - Nothing checks that each chain keeps its own flops. The plan overwrites the stitch's chain
       record, so the reference is lost. The scan shift simulation takes its chain lengths from
       the rewritten record. The floorplan and scan check allows chains to differ by 10% plus 20
       flops, which is about 280 flops at 2,623 a chain. A flop moved between chains, in both the
       netlist and the record, passes every check.
     - low
     - The placed chain record is kept under its own name, and the chain check compares each chain's
       flops, length and ends with it before and after the reorder.
     - chain check (FLW-0959, FLW-0960, FLW-0961, FLW-0964), scan shift simulation on the final
       netlist
   * - The reorder rewires SI pins on nets that placement repair has already buffered. ``rel4``'s
       placed DEF holds 1,631 HB cells before the tree (1,497 rebuffer, 59 output, 53 fanout, 18
       load_slew and 4 hold cells at covariance SRAM inputs). 660 SI pins sit behind a buffer or
       HB cell, and 629 of those cells also drive functional loads. A reorder that clears out the
       cells of the old hop cuts functional paths, and one that takes the nearest buffered branch
       puts scan loads on nets that setup repair had split.
     - medium
     - Only SI pins are disconnected and connected, always to the feeder's own output net; a cell or
       net left without a load is removed and counted in the stage log.
     - layout equivalence with scan_en at 0, scan shift simulation, FLW-0972 counts
   * - The fit does not reach the estimate that places the hold cells. ``set_layer_rc`` feeds
       the global-route estimate only. The placement estimate, which the placement repair and
       every repair after the tree read, uses ``set_wire_rc``. That is the platform's signal
       figure (32.3 ohm and 173.3 aF per um) for data. For clocks it is the M5 figure that the
       trunk script copies when it runs, so the fit applies there only if it is read first.
       ``make correlation`` takes its estimate column from the platform's RC file, so it would
       judge the old estimate, not the fitted one.
     - high
     - The generated file sets the signal and clock wire values as well as the layers, it replaces
       the platform's file for every stage, and the correlation's estimate column reads it too.
     - make correlation estimate column on the release layout
   * - The fitted values are extraction coefficients, not corrections to an estimate. Against the
       platform's estimate figures they lower R on every layer (M2 30.0 against 46.2 ohm per um,
       M4 17.2 against 20.3, M7 10.8 against 12.5) and RC per um by 2% (M6) to 34% (M3). The
       platform's figures come from a fit of estimates to routed designs, and they carry detours
       and vias. Setup repair at global route, with no setup margin, becomes more optimistic,
       though the estimate already read long ``u_engine`` paths 55 ps optimistic at SS. If no
       cause is found, the fallback corrects only the cut resistance (16.2 against 16.8 ohm). The
       capacitance gap (0.925 overall and 0.847 on short nets) stays in the routed extraction.
       If the cause lies in sign-off's reading, as the trunk width did, a fit toward it makes the
       repairs optimistic against the drawn layout.
     - high
     - The cause was found in the extractor (the router's own engine against OpenRCX on the same
       rules and geometry), not in either reading of the layout, so the flow is fitted to sign-off's
       figures, which the sign-off run judges. The setup side is held by the routed repair on the
       fitted extraction.
     - run record of the correlation, release 1.3 fit; sign-off setup at SS on the release layout
   * - Margins taken from the 300 worst endpoints miss whole families. At FF the 300 worst hold
       endpoints of ``rel4`` span 18.7 to 20.7 ps and are nearly all SI pins, while 10,233
       (``func``) and 10,241 (``shift``) endpoints lie within 30 ps. Within 60 ps in ``shift`` lie
       2,356 SRAM input pins (worst 21.0 ps), 27 lockup latch D pins (22.0 ps), 59 synchronizer
       first-stage pins and the enables, and none of them is sampled. Their gaps differ in kind:
       pointer synchronizers have a clock part up to 15 ps, ``scan_en`` at the APB scan enables
       17.7 ps, ``scan_out[0]`` a timer part of 21.9 ps at FF and the latches 15.3 ps. After the
       reorder the SI population near the margin shrinks, so the sample changes family. A margin
       set on one layout is then used on the next one, which is not measured.
     - high
     - make correlation also takes the 30 worst endpoints of each pin family, and each margin was
       set from the worst gap of its families over SS, TT and FF.
     - make correlation family lines on rel4 with the fitted extraction and on the release layout
   * - One hold margin serves several corners and parasitics. A repair applies its margin at the
       slow and fast corners together, so "the corner it repairs" is not one corner. The largest
       shift hold gaps on ``rel4`` were 17.7 ps at SS, 15.4 at TT and 14.0 at FF, so a margin read
       at FF falls about 4 ps short at SS. Sign-off also times TT, for which the flow has no
       corner. The margins after the tree and at global route act on estimates, whose gap was up to
       11.7 ps in ``func`` hold at FF and 64.6 ps in ``shift`` hold at SS. The correlation has no
       column for the global-route estimate.
     - medium
     - Each hold margin is the largest gap over SS, TT and FF of the parasitics that its own repair
       reads; the global-route repair shares the placement margin, which is not derived on its own
       (listed in the section Hold and clock cost).
     - make correlation at SS, TT and FF; sign-off hold at SS, TT and FF
   * - The 18 ps insertion gap runs against the fit, and the margins are set before it is traced.
       On ``rel4`` sign-off's capacitance is lower on M4 and M5 (196.9 against 207.4 and 153.5
       against 166.0 aF per um), the clock layers below the taps, and R agrees. A per-layer fit
       therefore speeds the flow's clock up, while sign-off reads ``core_clk`` insertion 18.2 ps
       later at SS. Register paths share the difference. Paths whose ends leave the trunk at
       different nodes take all of it, such as APB and lane captures in ``shift`` (the lane and APB
       trees hang at the repeater, centre and quarter nodes), pointer synchronizers and
       ``scan_en``. The worst ``shift`` hold in ``rel4``'s sign-off is such a path,
       ``u_apb.req_wdata[4]`` to ``u_config.access_wdata[4]`` at 16.9 ps (FF).
     - medium
     - Traced at SS to three double-spaced M6 trunk nets (7 to 10% more capacitance in sign-off).
       Paths between the core tree and a lane or APB tree in shift take their own margin
       (SHIFT_CROSSING_HOLD_MARGIN) as hold uncertainty on their capture pins.
     - run record of the correlation, release 1.3 fit; sign-off hold in shift at FF on the
       configuration captures
   * - In ``shift`` the new test clock feeds put three of the five mux trees later, not earlier.
       The wire from the node to the mux sets the arrival. Over 216 to 258 um a BUFx4f feed
       switches with 103 to 299 ps of slew at SS, and lanes 0, 2 and 3 would come up to 58 ps
       later than in release 1.3, while the core mean comes about 60 ps earlier.
     - high
     - Feeds go through a BUFx12f and each takes the node nearest its mux in arrival and place
       (lane 0 from the second repeater, lane 2 from the centre, lane 3 from the east quarter
       point). On the trial t19b3 the APB tree's mean came within 12 ps of the core mean in
       ``shift`` at SS and lanes 0 and 1 within 16 ps, but lanes 2 and 3 stayed 79 and 44 ps
       late, since their trees take 180 to 235 ps below the mux and no node lies early enough
       near them. Their crossings take the shift crossing margin.
     - shift arrivals of each mux tree on the trials (run record of the core_clk tree); sign-off
       hold in ``shift`` at FF and the hold cost tables of the release layout, to be run
   * - One eighth-pair half cannot drive 4 to 13 taps within its 10 ps line. At 16 level-1 cells
       a tap the halves of the dense centre carry up to 13 taps over 24 to 38 fF of wire, and by
       the model they reach the copies 29 ps after a light half.
     - high
     - A half with more than 4 taps gets a node for every 4 taps of each slice, standing above
       their mean x, and each quarter point holds a node for each eighth half. On the trials the
       tap nets fell from 38 to 14 ps at most on the estimate, but the eighth nodes of the dense
       slices still switch up to 42 ps after the light ones (routed trial t19s), from the
       vertical wire down a full-height slice.
     - level splits of the trials t19b2 to t19b7 and of the routed t19s; make measure
   * - A gate copy drives its registers with no leaf, and the sizing has no slew limit. rel6's
       leaf nets carry up to 21.6 fF of wire, on which an ICGx3 gives 84 ps of slew at TT and an
       ICGx5 at 30 registers 66 ps, against sign-off's 60 ps.
     - medium
     - Both sizings keep the slew at the registers within 68 ps at SS (CLOCK_SINK_SLEW, about
       57 ps at TT), and a copy's registers lie within 40 um of half perimeter
       (CLOCK_COPY_SPAN) and number at most 22.
     - sign-off clocks group on the routed trials t19s and t19b8: clock pin slew at most 48.0 and
       47.8 ps at TT
   * - A scan hop between two copies under one tap shares only the tap, and at FF it tolerates
       about 11 ps of late capture, against up to 21 ps of spread between copies.
     - medium
     - None in the order: the reorder keeps each copy's registers in one run, and the routed repair
       mends the hops between copies. The hold cost tables count them.
     - sign-off hold in both modes at FF on the routed trials t19s and t19b8 (+8.0 and +7.9 ps, on
       a scan hop); the hold cost tables of a layout of the new tree, to be run
   * - The spine's delay chains lose to derates and corners (about 28 ps of hold at FF), and its
       chains cost about 0.6 mW.
     - medium
     - The spine was built on the placement of release 1.3 (t19s, 110 delay buffers) and
       reached its sinks at 346.8 to 409.7 ps on the estimate, 39 ps later than the binary trunk
       at the latest, so it was not routed.
     - tree-stage level split of t19s (run record of the core_clk tree)
   * - The power of the new local tree is not estimated. About 1,000 copies and stand-ins switch
       their clock pins every cycle, at 2.2 fF an ICG clock pin against 1.0 fF for a leaf.
     - medium
     - On the placement estimate at TT with the default activity the clock network drew 16.4 mW
       on the trial t19s against 14.6 mW on release 1.3's tree. The power target is judged on
       the sign-off power group.
     - sign-off power group of the release layout, to be run
   * - Copying each gate per cluster multiplies its enable fanout (160 ENA pins to about 766).
     - medium
     - The repairs after the tree buffer the enable nets like any other.
     - sign-off electrical and slack groups on the routed trials t19s and t19b8 (setup in ``func``
       at SS +21.9 and +29.1 ps)
   * - A light slice gets a tap that comes early at any size (slice 15 had 3 leaves in release
       1.3).
     - medium
     - A slice with fewer than half a tap's loads joins its neighbour (one slice on every trial
       from t19b2 on).
     - level splits of the trials
   * - The core_clk port rule (47.6 ps from the mean) holds only while skew stays under about
       47.6 ps, and the ``coef_*`` registers sit in the dense centre.
     - low
     - None beyond the 45 ps build target.
     - sign-off clocks group on the routed trials t19s and t19b8: the ``coef_*`` registers within
       9.7 and 9.8 ps of the mean at SS
   * - The budget table cannot be reproduced from the script with its defaults.
     - low
     - The script's defaults are the table's figures.
     - ``scripts/tree_budget.py`` with no options
   * - Each SRAM clock pin on its own stand-in comes about 20 ps early unless the band step slows
       it, which moves the covariance read and write paths.
     - low
     - None: the SRAM stand-ins are sized like the others, and the routed repair takes the paths.
     - sign-off setup in ``func`` at SS on the routed trials t19s and t19b8 (+21.9 and +29.1 ps)
   * - Once a copy is the leaf, the scan hop classes change meaning.
     - low
     - A hop under one tap is now classed by the tap it shares (same_tap), and same_level1 is
       empty. The run record of the scan order says so.
     - the reorder's hop figures in the tree-stage log
   * - With the set gap at 4,096 cycles, a lane whose starts lead the others by up to 200 ns
       (209 cycles) and that misses one round of starts (a core reset released inside the start
       spread, or a stop and an in-step restart) came back 4,094 cycles after the set's opening
       start and joined the old set. Its subcarriers were then skipped in the next pass (two of
       them when its four starts reach the sequencer a cycle apart), or in every later pass when
       they reach it in one cycle.
     - high
     - Set gap of 4,064 cycles. The next round's first start comes at least 4,300 - 212 = 4,088
       cycles after the opening start, and 4,064 leaves 24 cycles.
     - sequencer unit bench and model test of the leading lane that misses a round, each failing
       at 4,096
   * - The traffic rules did not bound when the blocks of one round end relative to each other.
       One subcarrier at one symbol per 8 lane cycles ended 416 cycles before the others, so
       subcarrier 0 missed its 256-cycle deadline in every pass, and a slow subcarrier 15 broke
       the 264-cycle write spacing and the 4,250-cycle block time.
     - medium
     - Traffic rule: the 512th symbols of the sixteen blocks lie within 200 ns of each other.
     - the rule (the benches send every block at a steady rate)
   * - Nothing in the rules required 512 symbols between two starts of one subcarrier, so a block
       of 400 symbols followed by a start 4,302 cycles later raised ``DROP_COUNT`` against the
       promise that it stays at zero.
     - low
     - Traffic rule: each start is followed by the 511 further symbols of its block before the
       next start of its subcarrier.
     - ``short_block``, which breaks the rule and counts the drop
   * - The 264-cycle budget per subcarrier does not carry the block time or the half locks of a
       pass that starts late in its set's window when run rises then. At 264 cycles a subcarrier
       the write of subcarrier 15 came 4,448 cycles after subcarrier 0's last symbol, and its read
       overlapped its next start but one.
     - low
     - The specification states the limit of 250 cycles a subcarrier that these need, against
       about 244 measured.
     - ``bench_block_cycles`` in every bench run; the pass start test of the top-level bench sets
       run at four phases of a round, not at the window's last cycle
   * - A lane that starts 4,096 to 4,300 cycles into a set (out of the rules) opens the next set,
       and the others' subcarrier 0 can then end after its deadline. The specification claimed
       that an out-of-step lane costs only its own subcarriers.
     - low
     - The claim is limited to a lane that starts less than 4,064 cycles after a set opened.
     - sequencer unit bench, lane lagging by 2,150 cycles
   * - With ``MEAS_LANES`` = 1 and blocks 10,752 cycles apart, one lane starting 5,000 cycles out
       of step (out of the rules) opened a set of its own every round, each set left its window
       before its blocks ended, and no pass ran.
     - medium
     - None in the RTL. The gap and the window are set for four lanes, and the specification says
       so; below four lanes no claim is made for out-of-step lanes.
     - none (out of the rules)
   * - 4,096 ns is 4,300 cycles at 1.05 GHz, not 4,302.
     - low
     - The rules and the margins use 4,300.
     - none (text)
