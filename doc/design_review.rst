Concertina-CPE design review
============================

The plan was reviewed before design work by readers who had no part in it, working
concrete cases through it. A second reading of the plan raised six more cases (R-1 to
R-6). Writing the specification, the model and the own checks raised four of our own
(S-1 to S-4). The fixes of all these are in the specification. DR-13 to DR-20 were
raised after both levels had signed off, by flat timing of the top and by the sizes of
the layout against the plan, and C-1 to C-8 while closing them. DR-21 to DR-26 were raised
on the plan of the 1.2 GHz grade, and C-9 to C-16 while closing it. DR-27 to DR-31 were
raised on the plan of release 1.2, the base with spare cells, and C-17 to C-23 while
laying it out. C-24 to C-26 were found at the ports of release 1.2's RTL, C-27 and
C-28 while laying out their repair, and C-29 at the ports of release 1.2.1's RTL. The last column names the testbench run (Concertina-CPE
verification plan, section Runs) or the check that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - Averaging in one quarter cycle and updating in the next gives
       x(m+1) = x(m) + K(z(m) - x(m-1)), which never settles with K = 1. Averaging
       offset-corrected phases without the state breaks at the wrap (0x7F and 0x81
       average to 0, an error of pi).
     - high
     - Offset removal, innovation against the current state, wrap, group average and
       update all close in one quarter cycle.
     - ``tracker``; the tracker's one-cycle state update in the flat timing script
   * - DR-2
     - A quadrant slip in one lane's unwrap pulled its group, and the loop then
       counted the slip at every pilot.
     - high
     - Innovations are wrapped to +-pi/4, and the quadrant lives only in the lane's
       offset and slip tag.
     - ``slips``
   * - DR-3
     - A correction still in flight left words uncorrected and was counted twice.
     - high
     - Every derotated word carries its slip tag; the detector decides an absolute
       quadrant and the corrector rotates by the decision minus the word's tag.
     - ``slips``
   * - DR-4
     - ``est_phase`` carried one phase, so the tracker lost the first block of each
       pair, and a one-cycle pilot word could be missed.
     - medium
     - The lane sends both phases of a pair, held for a quarter period; the
       corrector captures and holds each pilot word.
     - ``pilots``
   * - DR-5
     - Gated lanes could not be reset or cleared; an unassigned lane froze its last
       word with its valid high.
     - high
     - Every functional clock gate is open during the root reset; a change of
       ``cfg_lane_enable`` runs a four-cycle clear with the gates open; a new lane
       keeps its valids low until its first seeded pair.
     - ``lane_change``, ``acquire``; the four-state reset simulation
   * - DR-6
     - A reset of one domain alone broke the commit and counter handshakes.
     - high
     - A request stays high through a reset of either side until its acknowledge is
       seen, and the root answers a request in reset without acting on it; a fabric
       reset never commits; the root side gets the committed copy again after its
       reset; a commit or counter read during a root reset gets ERROR (C-24 to C-26).
     - ``reset_root``, ``reset_fabric``
   * - DR-7
     - A write in the first cycle after ``rst_fabric_n`` completed OKAY and was lost.
     - high
     - ``rst_fabric_n`` is used directly as a synchronous reset; the first accepted
       cycle of each domain is specified.
     - ``reset_fabric``, ``reset_root``
   * - DR-8
     - Assigning or moving a lane in mid-traffic pulled its destination group.
     - medium
     - The lane is seeded from its own phase and kept out of the group average for
       ``SETTLE_UPDATES``; a gains-only commit changes no state.
     - ``lane_change``
   * - DR-9
     - The kit's SRAM model is not a 1R1W memory and ORs each write into the word.
     - medium
     - Our own model with the Liberty's pin names, a masked write and a stated result
       when a read meets a write.
     - every run longer than 64 cycles; gate-level simulation; the sign-off's macro
       check
   * - DR-10
     - The output budgets seemed to leave out insertion delay.
     - none
     - Port delays count from the mean clock arrival, as the sign-off times them.
     - the sign-off's port budget and port-skew checks at both levels
   * - DR-11
     - The clock insertion budget was too short for the floorplan with the default
       clock wire resistance.
     - medium
     - M7 trunks with BUFx12f-class repeaters, clock wires estimated with M7's RC.
     - the insertion and skew script at both corners
   * - DR-12
     - The AHB input count was 78, not 79.
     - low
     - Corrected.
     - the sign-off's design check of the ports
   * - R-1
     - A quadrant tag taken from the offset's top bits changes when slow learning
       moves the offset across a quadrant boundary, and the corrector then rotates
       good words by 90 degrees.
     - high
     - The slip tag is a separate 2-bit count of slip corrections; the offset wraps
       over 2 pi; learning and seeding leave the tag alone.
     - ``seeding``
   * - R-2
     - One noisy pilot word is taken as a slip (about 70,000 false slips a second at a
       bit error rate of 1e-2).
     - high
     - The decision changes only when two successive pilots agree, and each interval
       is corrected by the decision its successor confirmed.
     - ``noisy_pilot``
   * - R-3
     - A fabric reset cleared the configuration that a later root reset must
       restore, and a commit in flight could load cleared data.
     - high
     - The committed copy and the pending send are cleared only while both resets are
       asserted.
     - ``config_resets``
   * - R-4
     - A new lane was seeded before it had produced a phase, so its offset took a
       zero phase.
     - high
     - Seeding waits for the lane's first valid, tone-seeded pair, and its outputs
       stay invalid until that pair.
     - ``seeding``, ``acquire``
   * - R-5
     - Lanes starting a group together got inconsistent offsets, and nothing tracked
       the group while they settled.
     - medium
     - The lowest-numbered ready lane seeds an empty group and tracks at once; the
       others take offsets from the new state.
     - ``seeding``
   * - R-6
     - One slip was counted twice when a second pilot arrived while the correction
       was in flight.
     - medium
     - A slip is counted only when the decision changes.
     - ``noisy_pilot``, ``slips``
   * - S-1
     - A root counter that keeps counting through reset has no defined phase after
       power-on, so the alignment of blocks to ``sync_phase`` would differ from one
       start to the next.
     - medium
     - The counter is held at zero in reset and the clock gates are forced open
       instead, which DR-5 needs anyway.
     - ``reset_root``; gate-level runs from random starts
   * - S-2
     - A lane keeps its slip tag across a clear, but the corrector's held decision is
       cleared to zero, so a reassigned lane with a non-zero tag had its words before
       the first pilot rotated by minus the tag.
     - high
     - Words before the first valid pilot word after a reset or clear are not
       rotated.
     - ``acquire`` (reassigned lanes with non-zero tags)
   * - S-3
     - A one-cycle root reset gives the lanes' half-rate flops no edge in reset, so
       ``est_valid`` stays unknown.
     - medium
     - The specification requires at least four root cycles of reset.
     - the four-state reset check
   * - S-4
     - The slip count path (held pilot, decision, counter, snapshot) did not fit one
       root period at placement (``clk_quarter`` -37 to -48 ps).
     - medium
     - A slip is counted one quarter edge after its decision.
     - ``noisy_pilot``, ``ahb``; placement timing at the top
   * - DR-13
     - The lane's constraints defined ``clk_root`` and ``clk_half`` at its pins with no
       skew between them, and the views that time the lanes at the top hide every path
       inside a lane. The lane signed off, yet flat at FF a scan link from ``clk_half``
       to ``clk_root`` in lane 3 missed hold by 27.8 ps, and one at SS by 8.6 ps.
     - high
     - A pin-arrival budget X between the two clocks at the lane's pins. The lane's
       constraints carry it as inter-clock uncertainty, and the top checks its own
       arrivals against it.
     - the top's own clock check, pin-arrival part (``scripts/clock_figures.py``); flat
       timing of both modes at SS and FF (``make check-clocks-cpe_top-timing``)
   * - DR-14
     - Chains stitched by location alone changed clock about 84 times in each lane,
       with no lockup latch. Every change is a hold path across two trees that share
       nothing below the divider gates.
     - high
     - Chains are ordered by clock. A lockup latch clocked by the launching clock sits
       at each change that remains and at the end of each lane chain.
     - flat shift-mode hold (``make check-clocks-cpe_top-timing``); the scan shift
       simulation (``scripts/scan_shift.py``); the floorplan check's scan part,
       counting changes of clock against lockup latches (``scripts/check_floorplan.py``)
   * - DR-15
     - The west port budgets (65% at the top, 69% in the lane) left the top 34 ps, and
       the early derate on about 330 ps of spine takes about 16 ps of that. Flat at
       SS, an input into lane 7 missed setup by 4.4 ps where the sign-off with the
       lanes' views passed at +1.3 ps.
     - medium
     - The split between top and lane is derived from flat paths, counting both derates
       and the difference between the view's path and the flat one.
     - flat timing at SS and FF (``make check-clocks-cpe_top-timing``); a run record
       comparing the flat path with the view's
   * - DR-16
     - A pin-arrival budget near 25 ps is below what the derates alone give. About
       300 ps of spine below the divider gates is not common to the two clocks, and at
       SS late launch against early capture on it is about 30 ps before any real
       mismatch.
     - high
     - X is derived for each corner from derated arrivals, with the common path
       credited only down to the gates. Moving the gates out to the taps is the
       fallback.
     - the top's own clock check, pin-arrival part (``scripts/clock_figures.py``); flat
       timing at SS and FF (``make check-clocks-cpe_top-timing``)
   * - DR-17
     - An inter-clock uncertainty replaces the clocks' own values and is not added to
       them. A value of 25 ps from ``clk_root`` to ``clk_half`` would have had the
       timer use 25 ps where 53.3 ps applied, and in shift mode the setup uncertainty
       would have fallen from 150 ps to 25 ps.
     - high
     - Every inter-clock value is written as a sum: 53.3 + X and 26.7 + X for setup,
       8 + X for hold, 150 + X for setup in shift mode.
     - one reported path in each direction showing the uncertainty applied (run
       record cpe_lane-route-5)
   * - DR-18
     - The top's area cap did not follow from the plan's own floorplan. The plan gave
       about 200 by 600 um, well over 100,000 um2, against a cap of 85,000 um2, while
       the top as built is 143.4 by 579.1 um (83,053 um2).
     - high
     - The plan gives the outline as built and derives the cap from it with the lane
       channels at their 12 um limit.
     - the sign-off's goal on ``die_area_um2``; the floorplan check
   * - DR-19
     - The corrected size mixed synthesized and placed counts, and its total did not add
       up (8 x 17,400 + 29,800 is about 169,000, not 174,000), while the requirement
       counts placed cells (about 206,000 as placed).
     - low
     - Both counts are given at each level and labelled.
     - the run record "Cell counts and the angle width"
   * - DR-20
     - The lane outline at 54% left no room for what closure adds, such as lockup
       latches and the hold buffers that X calls for.
     - low
     - The lane's die-area goal spans 5,600 to 6,000 um2, and the lane's own
       utilization check stays at 54% of the placed area.
     - the sign-off's goal on ``die_area_um2``; the floorplan check
   * - C-1
     - Two copied clock gates of the correctors hung directly on lane 3's root tap and
       drove long wires, so lane 3's root pin came 17 ps after the others' at SS with
       a 49 ps edge, which cost the inputs into lane 3 their hold at FF.
     - medium
     - Every clock gate hangs on its tap behind a feed buffer of its own, so that each
       lane pin sees a light load.
     - the pin-arrival check; run record cpe_top-route-9
   * - C-2
     - Balanced on placement estimates with 23 ps delay buffers, the root trunk reached
       every lane about 15 ps after the half trunk once routed, which alone put the
       pin-arrival figure at 57.5 ps at SS.
     - medium
     - The root trunk's head delay uses the fastest delay cells (13 ps steps) and is
       judged at the lanes' pins.
     - the pin-arrival check; run record cpe_top-route-9
   * - C-3
     - Inside the lane the half tree reached its registers about 70 ps before the root
       tree, so with X in place the half clock gate's enable from ``cfg_lane_enable``
       missed setup by 32 ps on global routes.
     - medium
     - ``clk_half`` waits at its pin behind delay buffers until its registers' mean
       arrival matches ``clk_root``'s, and the lane uses no DC clock gate (50 ps of
       enable setup at SS against 31 ps).
     - the lane's sign-off; run record cpe_lane-route-5
   * - C-4
     - A lane chain's closing lockup latch opens on the falling edge, so the lane's
       ``scan_out`` ports missed their 40% functional output budget by up to 63 ps and
       the repair gave up on every other path.
     - low
     - The functional output budget of ``scan_out`` is 10% of the root period in the
       lane's constraints and sign-off configuration; at the top each lane chain feeds
       the next chain of the same lane.
     - the lane's sign-off; run record cpe_lane-route-5
   * - C-5
     - Flat timing takes the port delays' reference register from the lanes' registers
       too, while the views take it from the top's own. On the inputs into lanes 2 and
       3 this left flat hold at FF 9 ps below the views' figure.
     - medium
     - The top's hold repair keeps a guard band of 10 ps and its setup repair one of
       5 ps (design plan, Budgets).
     - flat timing at SS and FF; run record cpe_top-route-9
   * - C-6
     - Synthesis was not redone when the lane's pin-arrival budget changed, because the
       file that holds it was not among the inputs of its content stamp, so one lane
       build carried a netlist synthesized for an older budget.
     - low
     - The budget file is an input of the lane's synthesis and floorplan stamps.
     - the release run from an empty build folder
   * - C-7
     - The ``middle`` region, which holds the tracker and the slip detector, covered
       the spine column over lanes 3 and 4. Detailed placement keeps cells of no group
       out of a region, so it moved lane 3's ``clk_root`` tap 25 um south of the pin:
       the pin came 12 to 17 ps late, and flat hold at FF missed by 4.9 ps on the
       inputs into lane 3 in the first release run.
     - medium
     - The region starts east of the spine column.
     - flat timing at SS and FF and the pin-arrival check; run record cpe_top-route-12
   * - C-8
     - With the region off the spine, the routed ``clk_half`` branches reached lanes 4
       to 7 12 to 15 ps before ``clk_root`` at SS, where the placement estimate had put
       all eight lanes within a picosecond, and the pin-arrival figure read 56.5 ps
       against 55.
     - medium
     - The ECO stage measures both pins of every lane on the routed wires and puts a
       delay buffer ahead of the earlier pin where they differ by more than 5 ps
       (design plan, Pin-arrival budget).
     - the pin-arrival check; run record cpe_top-route-12
   * - DR-21
     - The west inputs have a window at two corners that placement and buffering cannot
       widen: 266.7 ps from the external arrival to a lane's input register at 1.2 GHz,
       17.8 ps less than at 1.125 GHz, where release 1.0 met them by about 5 ps of setup
       at SS and 2.3 ps of hold at FF.
     - high
     - The window of every west bit was measured on release 1.0's flat database first:
       at 833.333 ps the ``rx_`` bits had -13.2 ps of setup at SS at worst, +2.3 ps of
       hold at FF, and 36 of 1,200 a negative window. On the grade's layout the ECO
       stage's wider LVT swaps closed setup at SS flat by 0.1 ps, while hold at FF missed
       by 0.6 ps into lane 1 (C-13), until SLVT hold buffers and input flops in the lane
       widened the window (+2.9 ps setup, +4.4 ps hold flat). The lane's minimum
       ``rx_`` delay stays 0: derived from the flat path at FF it would be negative and
       add hold buffers that the setup side cannot pay for (design plan, Speed grades).
     - run records grade-1200-trial, grade-1200-closure, release-3 and release-4; flat
       timing at SS and FF
   * - DR-22
     - Cycle-identical behaviour cannot hold across the fabric crossing, so the locked
       vectors written at 4.5 root cycles to a fabric cycle would fail at 4.8.
     - high
     - The vector generator takes the two periods and writes the grade's vectors at
       4.8 to 1 into ``tests/cases-1200``, and the grade's configurations run the
       locked bench on them at 833.333 and 4,000 ps. Only ``acquire`` and ``tracker``
       differ in content. The premise did not hold for this bench: the old vectors
       also pass at 833.333 ps, because the bench selects the expected variant by the
       stamp of the commit, and eight variants cover the landing edge up to a ratio of
       about 5.7.
     - the bench of ``cpe_top-1200`` and ``cpe_lane-1200``; ``model/test_ratio.py``
   * - DR-23
     - The divided clocks lose 107.8 and 215.6 ps of period, and the ``fec_`` outputs
       31.7 ps.
     - medium
     - Ranked on release 1.0 at 833.333 ps: the quarter tracker's update missed by
       36.3 ps and the crossings into and out of the quarter clock by up to 39.7 ps;
       the half-rate phase extractor by 0.2 ps; no ``fec_`` output failed.
     - run record grade-1200-trial
   * - DR-24
     - Literals in the constraints would keep the old period, and a budget rounded to a
       whole percent takes ps from the lane.
     - medium
     - Every period comes from ``ROOT_PERIOD_PS`` through ``constraints/grade.tcl``,
       which stops without it, and the lane's west budgets are the top's 65% plus
       71.1 ps (``rx_``) and 35.6 ps (``dec_``). The shift mode's crossing bounds follow
       the root period too.
     - the sign-off's ``sdc`` check at both grades (``period_ns`` 0.83333 and 0.88889)
   * - DR-25
     - RTL changes would be checked only against themselves.
     - low
     - No RTL changed for the grade, so release 1.0's RTL is the grade's.
     - ``git diff`` of ``rtl/`` against commit 108e986 is empty
   * - DR-26
     - The lane may grow only to about 5,950 um2; ``scan_in`` paths lose 48 ps; the
       SRAM figures stay estimates.
     - low
     - The lane keeps its outline (C-9). No ``scan_in`` path failed at the grade. The
       SRAM paths and power are estimates on a typical view, as the integration notes
       say.
     - the sign-off's goals and flat timing
   * - C-9
     - Synthesis at 833.333 ps maps 6% more cell area, and the floorplan sized by
       utilization grew the lane to 100.2 x 60.5 um (6,061 um2), over its 6,000 um2
       goal.
     - medium
     - The lane's outline is fixed at 95.04 x 60.48 um; it places at 56.1%.
     - the sign-off's goals; run record cpe_lane-route-7
   * - C-10
     - With a minimum input delay of 0, the lane's repair could not hold the paths from
       ``cfg_lane_enable`` into the phase extractor's ``clk_half`` registers without
       breaking the setup of the same registers (sign-off hold -5.5 ps at FF, -10.2 ps
       at TT).
     - medium
     - ``rst_n`` and ``cfg_lane_enable`` take 30 ps of the top's clock-to-output and
       buffer as their minimum delay, where the top holds them with at least 95 ps to
       spare (design plan, Budgets).
     - the lane's sign-off and flat timing; run record cpe_lane-route-8
   * - C-11
     - The spine trim put a buffer ahead of lane 2's ``clk_root`` pin, where the routed
       root branch came 10.3 ps early, and the lane's ports paid for it (setup -4.1 ps
       on ``dec_bits``, hold -3.1 ps on its inputs by the router).
     - medium
     - Only ``clk_half`` waits in the trim; an early ``clk_root`` is reported and left.
     - the pin-arrival check; run records cpe_top-route-16 and cpe_top-route-17
   * - C-12
     - The sign-off read the inputs into lane 6 5.5 ps slower than the router, so the
       top's sign-off missed setup by 0.5 ps where the router had left +5.0 ps.
     - medium
     - The ECO stage's threshold-voltage swaps take every path within 10 ps at SS at
       the top (5 ps before), each kept only where hold at FF keeps its margin.
     - the top's sign-off at 1.2 GHz; run records cpe_top-route-17 and cpe_top-route-18
   * - C-13
     - Flat timing charges the derates on the spine shared with the port delays'
       reference register in full, and the lanes' input paths carry two hold buffers,
       so hold at FF into lane 1 misses by 0.6 ps on 11 inputs while the views pass.
     - medium
     - Early clocking of the lanes' input registers and a second routed hold repair
       after the ECO swaps did not close it (release run 3). The window was then
       widened in the lane: its hold repair uses SLVT buffers only, which cost about
       2.05 ps at SS for each ps of hold at FF against 2.45 for RVT ones, and the flops
       behind the ``rx_`` ports are SLVT scan flops (6.4 ps more setup, 0.4 ps more
       hold), kept by ``dont_touch``. Flat timing then passed with +2.9 ps of setup and
       +4.4 ps of hold (design plan, The west window).
     - flat timing at SS and FF; run records grade-1200-closure (cpe_top-route-21) and
       release-4
   * - C-14
     - A partition's timing views written with several corners loaded give the fast
       view the slow clock-to-output, which hides hold misses at the top.
     - medium
     - The lane's views are written one corner to a session (``make lane-views``), as
       they were for release 1.0.
     - the lane's view logs in ``build/cpe_lane/abstract``; the top's sign-off at FF
   * - C-15
     - The domain skew of ``clk_root`` is the top's latest register against the lanes'
       SRAM read clocks, which the lane's tree puts ahead of its registers. On
       cpe_lane-route-13 that lead came out 20 ps larger than on cpe_lane-route-14,
       with the same settings but for the input flops, and the skew read 107.7 ps.
     - medium
     - Not fixed: the layout kept (cpe_lane-route-14) reads 87.2 ps. The SRAM clock's
       lead inside the lane is set by its tree, not by a target, so a rebuilt lane can
       move it by tens of ps.
     - the domain skew check; run record grade-1200-closure
   * - C-16
     - The lane's functional constraints give ``cfg_lane_enable`` and ``rst_n`` a 30 ps
       minimum input delay (C-10), its shift-mode constraints 0, and its router repairs
       hold only through the functional ones. With SLVT flops and hold buffers the path
       from ``cfg_lane_enable`` to ``enable_seen`` kept 0.3 ps of hold at FF in shift
       mode (release run 3: 2.3 ps in shift mode at FF).
     - low
     - Not fixed: the lane's sign-off passes, and flat timing, which times the top's
       own driver of the input, keeps more (design plan, Margins). Giving shift mode the
       same 30 ps, or repairing hold in shift mode as well, was not tried.
     - the lane's sign-off in shift mode at FF; run record release-4
   * - DR-27
     - Repairing hold in shift mode at a 0 ps input delay on ``cfg_lane_enable`` and
       ``rst_n`` would ask 30 ps more hold of ``clk_half`` registers whose setup was
       within 1 ps, as in C-10.
     - high
     - The lane's shift-mode constraints give both inputs the functional 30 ps, since the
       same top registers drive them in both modes with at least 95 ps to spare. The
       lane's repair sees a shift mode of its own at SS and FF beside the functional
       scenes, so hold in shift mode is repaired to the same 10 ps band (design plan,
       Margins).
     - the lane's sign-off in shift mode at FF; flat timing of the top in shift mode;
       run record release-1.2-base
   * - DR-28
     - Matching the last spine branches cannot give the pin-arrival budget its margin,
       since the 5% derates on two separate trunks take about 42 ps of X at SS and
       30 ps at FF.
     - high
     - Each lane's ``clk_half`` comes from a copy of the divider gate beside the lane's
       ``clk_root`` tap, so both pins share the root trunk down to the tap and differ by
       one gate. The worst lane reads 22.5 ps at SS and 12.9 ps at FF against 55 and
       40 ps (design plan, Pin-arrival budget). The trim stays in the ECO stage and
       moves nothing, since ``clk_half`` now comes about 22 ps after ``clk_root`` at
       every lane.
     - the top's pin-arrival check at SS and FF; flat timing; run record
       release-1.2-base
   * - DR-29
     - The slip counters sit with the tracker in the top's middle region, where a grid
       of clusters spaced for every register would put only a few, and spares outside
       the region's group are pushed out of it.
     - high
     - The spare stage anchors two clusters at each lane's slip counter, in the middle
       region's group, before it spreads the rest. A trial of release 1.3's saturating
       counts on a copy of the routed top used 56 spare gates within 6.5 um of their
       counters and passed the sign-off's frozen check with the base kept.
     - the spare census (anchor groups); run record release-1.2-base, Trial
   * - DR-30
     - About 45 um2 of spares and the added hold buffers take the lane past 56% placed.
     - medium
     - The lane widens by one site step of 1.728 um to 96.768 by 60.48 um (5,852 um2)
       and places at 55.3%; the top widens by the same step.
     - the floorplan figures check; the sign-off's die-area goals
   * - DR-31
     - Spare flops have scan pins and would fail the own scan check, which requires every
       scan flop on a chain and on the ``scan_en`` tree.
     - medium
     - Every input of a spare flop is tied low by its cluster's tie cell, and the
       floorplan check, the scan shift check and the cell census count ``spare_*`` flops
       apart and say so.
     - the floorplan check on the placed layouts, the scan shift check on the final
       netlists and the spare census on the final layouts
   * - C-17
     - The SRAM lead that the tree gives moves from one lane build to the next (91.6 and
       92.6 ps at the tree on one, 64.2 and 70.4 ps with another placement seed), and
       routing takes 10 to 12 ps of the lead that the placement estimate shows.
     - medium
     - Fixed: delay cells and the SRAM buffer's size set the lead at the
       tree to 60 ps, which routes to 47.3 ps on cpe_lane-route-18 and 52.1 and 48.7 ps on
       the second build (design plan, SRAM clock lead).
     - the lane's lead check; run record release-1.2-base
   * - C-18
     - Right after the tree the tap gates' shared enable net spans the spine unbuffered
       and misses setup by 666 ps at SS, and the repair that follows rebuilds 11,258
       cells of the top's logic where release 1.1 rebuilt 2,106.
     - low
     - Not fixed in this layout. Buffering the enable net before the repair is the
       next change to try.
     - runs/size.rst, Release 1.2
   * - C-19
     - The sign-off's frozen check counts V1 vias with M1, and in this kit every cell pin
       is on M1, so any new connection to a spare changes "M1".
     - low
     - The trial holds the base as cells and fill in place with pins and outline, and
       not M1; held with M1 it failed on 196 V1 vias.
     - run record release-1.2-base, Trial
   * - C-20
     - The top's hold buffers rose from 5,606 to 6,092, most at the ``fec_`` outputs and
       at the correctors' ``in_symbols`` registers behind the lanes' ``soft_symbols``.
     - medium
     - Not fixed. The causes are named by group in runs/size.rst: the output reference's
       unshared clock path and the correctors' trees, later than the lanes' at FF by
       design.
     - ``scripts/hold_groups.py`` on the final layouts; runs/size.rst
   * - C-21
     - The lane's typical-corner view and sign-off take the slow corner's pin-arrival
       budget (55 ps), since no check measures the budget at TT.
     - low
     - Not changed. The effect is 55 ps of inter-clock uncertainty at TT where the top
       delivers less than at SS (22.5 ps at SS and 12.9 ps at FF on cpe_top-route-24), so
       the lane's root-to-half paths at TT are judged more strictly than the top needs.
     - the lane's sign-off at TT
   * - C-22
     - With ``test_mode`` at 1 three of the four surviving mutants change a port: top 10
       (lane 3's corrector passes words while the lane is unassigned), top 13 and lane 26.
     - low
     - The own mutant comparison runs every stimulus in test mode too and holds each
       mutant to its recorded result. No bench run holds ``test_mode`` high, since the
       model defines no test-mode output, so the sign-off's mutant check still counts
       them as survivors (verification plan, Mutants).
     - own check ``mutant_compare``
   * - C-23
     - The lane's setup at SS fell from +15.6 to +9.3 ps at 1.2 GHz: its worst path,
       ``cfg_lane_enable`` into ``pair_valid_wait``, crosses six SLVT hold buffers where
       release run 4 had five.
     - low
     - Not traced to the scene that asked for the sixth buffer; the lane's sign-off and
       flat timing pass.
     - the lane's sign-off at SS; run record release-1.2-base
   * - C-24
     - A slip-count read that a root reset met completed OKAY with 0: the root reset
       cleared the recorded count and the acknowledge after the fabric's synchronizer
       had taken the acknowledge. After a send that a root reset met, ``STAMP`` could
       read 0 with ``COMMIT_BUSY`` and ``ROOT_IN_RESET`` both 0.
     - high
     - The recorded count, the stamp and the flags returned with the acknowledge are
       loaded only as it rises and no reset clears them. The root answers a request in
       reset at once with a flag that it did nothing, which gives ERROR or a send again.
       A send ends only on a copy applied outside a root reset that the fabric did not
       see during the send.
     - own check ``crossings_test``, sweeps ``slip_root_reset`` and ``commit_root_reset``
       (the ``STAMP`` symptom was not seen on release 1.2's RTL)
   * - C-25
     - A fabric reset inside a slip-count read made the next reads return another
       lane's count, and a cut ``SLIP_COUNT_CLEAR`` could clear a lane nobody read: the
       reset cleared the request, lane and clear flag while the root still acted on
       them, and the root dropped and raised its acknowledge on the fabric's reset.
     - high
     - A fabric reset resets the bus side only. A request raised before it runs to its
       end with its own lane and flag, and the next read waits for it; a read cut at the
       first edge of its data phase has raised none and does nothing. The root no longer
       sees the fabric reset at all.
     - ``cut_read``; own check ``crossings_test``, sweep ``slip_fabric_cut``
   * - C-26
     - ``STATUS`` read 0x2 for one or two reads early in a root reset with a
       configuration committed, because ``COMMIT_BUSY`` waited for a second
       synchronizer.
     - medium
     - ``COMMIT_BUSY`` includes ``ROOT_IN_RESET`` with a configuration committed, and a
       root reset seen with one sets the send again.
     - own check ``crossings_test``, sweeps ``status_root_reset`` and ``commit_root_reset``
   * - C-27
     - With the repaired register file, the top's first global placement left a group
       of scan flops over lanes 3 and 4, and the chains and scan enable tree built from it
       held them there; the spare stage then added clusters without end for a register
       that no free point could reach.
     - medium
     - Cells left over a macro after either global placement are moved just outside the
       side that faces what they connect to, and only into free rows with a cluster's
       width of them beyond, so never into a blocked channel between lanes or the narrow
       port strip west of them. The spare stage stops with an error when a new cluster
       does not bring its farthest register closer.
     - the layout's place logs; own check ``spare_census`` once the layout is signed off
   * - C-28
     - With C-24's repair the root reset, a ``clk_root`` register, took part in the
       term that selects the tracker's next groups, and so reached the reference adders,
       which have one root cycle from ``clk_root`` to the quarter edge. The top missed
       setup at SS by 158.5 ps after placement, every failing path from the reset
       synchronizer into ``u_tracker.reference_q``.
     - high
     - The next groups are selected by the staged flag alone. The tracker loads them
       only while the root runs, so every register gets the same value.
     - the top's place report; the twelve locked cases at both grades
   * - C-29
     - A reset of both sides that met a commit's send ended the request on the fabric
       side, but a root leaving reset could still stage and apply the copy. The lanes
       then ran the new map while the fabric had cleared the copy and ``STAMP`` read 0,
       and a later root reset sent nothing. It needed the root reset to fall within
       about 1.9 ns after the commit's address phase and the fabric reset at the edge
       after its data phase.
     - high
     - The fabric side notes a request that such a reset ends. At the last of the eight
       quiet cycles, when any apply of it has been seen, it reads the synchronized
       configured flag, and if the root holds a configuration it keeps the copy and
       takes the landing's stamp, as after a fabric reset alone.
     - own check ``crossings_test``, sweep ``commit_both_reset``

