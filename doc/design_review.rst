Caph-FXS design review
======================

The plan of Caph-FXS was reviewed against the requirements before design work, by working concrete
cases through it and recomputing its budgets. Rows 1 to 11 come from that review and rows 12 to 14
from a second review of the fixed plan. Rows 15 to 18 come from a reading of the signed-off design
after RTL freeze, and each RTL change after freeze names its row. Rows 19 to 30 come from a review
of the specification's Compact derivative section by a reviewer who had no part in it and was given
only the requirements, the specification and that section, written after the derivative's first
trial layout (run compact_a). Rows 31 to 35 come from a review of release 2.0's plan against its
budgets. Rows 36 to 43 come from a review of the specification's Revision 3 section, by a reviewer
who had no part in it and was given only the requirements, the specification and that section,
before release 2.1's ECO stage was written (a trial route of the change list, run metal1_trial, had
run). Rows 44 to 49 come from a review of release 2.1's plan against its budgets. Rows 50 to 61
come from a review of the specification's Speed grade section, by a reviewer who had no part in it
and was given only the requirements, the specification and that section, before any placement of
release 3.0 (a trial synthesis at 0.833 ns had run). Rows 62 to 66 come from a review of release
3.0's plan against its budgets. Rows 67 to 75 come from a review of the specification's 64-word
register files section, by a reviewer who had no part in it and was given only the requirements and
the specification with that section, before any placement of release 4.0 (a trial synthesis and the
floorplan had run). Rows 76 to 79 come from a review of release 4.0's plan against its budgets. Every fix is in the Caph-FXS specification. The last column names the testbench run
(test=NAME), the check or the flow run that shows the case is handled.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - No.
     - Case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A sparse calendar keeps one slot per row. The leftover block waits in the accumulator for
       eight more rows and reaches the port near cycle 16, against the bound of 9.
     - serious
     - Bounded flush. When the blocks in stages 3 and 4 cannot complete the partial row in time, it
       is sent with EC blocks under tag 127 in its empty lanes.
     - test=sparse, with one and three kept slots per row
   * - 2
     - A row has issued its mask read when the client stalls. A waiting AHB access uses the idle
       macro, the output changes, and the row is kept with another row's mask word.
     - serious
     - The word is held in a register from its read until stage 3 uses it, and the bridge may use
       stalled cycles.
     - test=masks, with client backpressure
   * - 3
     - A two-cycle core reset clears the read pointer and the core resumes before the PHY side has
       cleared its write pointer, so stale rows are read.
     - serious
     - One combined pointer reset, asserted by either reset port in both domains and released by
       each domain's own synchronizer.
     - test=core_reset, buffer nearly empty and nearly full
   * - 4
     - A glitch-free mux releases scan_clk only after its edges, so with scan_clk held low the
       capture pulses never arrive, and with it running extra slow pulses arrive.
     - serious
     - The glitch-free mux switches only on test_mode. A gate counted on the functional clock passes
       the pulses, and a plain mux joins it with scan_clk while both inputs are low.
     - OCC simulation, scan_clk held low and running, one and two pulses per domain
   * - 5
     - A PHY reset leaves three kept blocks in the accumulator, and they wait until traffic returns,
       perhaps under another calendar.
     - serious
     - The bounded flush of row 1 sends them within the bound. Rows read before the reset are
       delivered.
     - test=phy_reset, with a partial row in the accumulator
   * - 6
     - With a channel per macro the top macro row is 122 um wide and the compactor strip 36 um,
       which puts the compactor near 74% before the clock tree.
     - serious
     - Macros in mirrored facing pairs share one channel, so the band is about 90 um wide and the
       compactor strip about 60 um, starting near 45%.
     - Floorplan check script, and no overflow in the strip at global route
   * - 7
     - One source point per bump, with bumps 50 um apart, gives about 5% static drop at 3 W/mm2,
       against 3%.
     - serious
     - The sources are the M9 straps under each pad, M8 and M9 are widened over the band and the
       compactor, and the 3% is shared between the layers.
     - Floorplan drop analysis, sign-off ir check
   * - 8
     - With the emit and the append in the same cycle the fill never passes 15, so accumulator
       positions 16 to 24 can never fill.
     - minor
     - ACC_DEPTH is 15 with a same-cycle emit or 23 with the emit decided a cycle ahead.
     - Synthesis runs at both depths, recorded in runs/
   * - 9
     - Writes to the mask macro in use returned ERROR, so software could not fail a member on the
       active calendar.
     - minor
     - Software addresses both macros directly. An access waits for a cycle without a datapath read
       of that macro, and words are written whole.
     - test=masks, failing a member on the active calendar in mid-traffic
   * - 10
     - An in-service instance loses lock, and its missing vote holds the three healthy instances on
       the old calendar after the far end switches.
     - minor
     - Only instances that are in service, locked and carry a valid frame vote.
     - test=calswitch, one instance unlocked
   * - 11
     - The port buffer, the OCC's gate and its muxes cost about 84 ps in SLVT and 125 ps in RVT at
       SS, against 60 ps budgeted.
     - minor
     - The budget is 85 ps for the OCC path, 60 ps for the trunk and 185 ps for the trees, with SLVT
       clock cells counted against the SLVT limit.
     - Clock skew and insertion script, func and capture at every corner
   * - 12
     - An overhead group in which no instance votes switches the calendar, because "not voting or
       showing the new value" is true for every instance.
     - serious
     - A switch needs at least one voting instance and the agreement of every voting instance. With
       no voter the calendar stays.
     - test=calswitch
   * - 13
     - A PHY reset reaches the running core pointer logic unsynchronized, so pointer bits clear
       unevenly or go metastable. A core reset reaches the PHY writer the same way.
     - serious
     - Each domain passes the captured reset through two plain flops before use, and each side is
       released only after it has seen through a synchronizer that the other side's pointer reset
       was asserted.
     - test=phy_reset, test=core_reset, crossing check at sign-off
   * - 14
     - A short core reset that hclk never samples loses a pending mask request and hangs the bus.
       An hresetn alone lets the next access complete with the old reply.
     - serious
     - Both halves of the bridge see either reset. After a core reset the pending access ends with
       ERROR. After hresetn no new core access starts until the old request and reply have cleared.
     - test=core_reset, test=hreset
   * - 15
     - The fabric starts a NONSEQ write whose address phase is at the first hclk edge after hresetn
       rises. The register block is still held by the reset synchronizer, answers OKAY with no wait
       and drops the write, and a read returns no defined data.
     - serious
     - hresetn's release is synchronous to hclk by the AHB rule, so it is taken from the port and
       timed as an AHB input, and the hclk logic runs from the first edge after it. The assertion
       still goes through ``rst_sync``. Core and PHY resources answer ERROR until their logic runs.
     - test=hreset (first-edge reads of hclk, core and PHY registers), test=core_reset and
       test=phy_reset (first-edge and in-reset accesses)
   * - 16
     - Software writes OH_PERIOD while the PHY domain is aligned. The register reaches the PHY logic
       without a synchronizer, so some flops see the old value and some the new one in one cycle.
     - serious
     - Writes to OH_PERIOD, GROUP_ID, INST_ID and PHY_MAP return ERROR unless phy_rst_n is low, a
       CTRL write in traffic keeps MEMBER_MODE, the PHY domain leaves reset only when no such write
       is pending (phy_allow), and hresetn changes them only after the PHY logic is in reset.
     - test=registers (window edges), test=member and test=masks (refused writes in traffic),
       crossings at sign-off
   * - 17
     - hresetn is released at power-up while the PHY and core domains were never reset. Their
       unknown handshake levels set ALARM bits, and ahb_irq is unknown once an interrupt is enabled.
       In silicon the same path raises a false interrupt.
     - serious
     - hresetn resets the whole block through the hclk register h_run, which is ANDed into the core,
       PHY and row-buffer resets, so no domain runs behind a register block that was reset without
       it.
     - make xcheck (all four sequences, ahb_rdata included), test=hreset
   * - 18
     - The mutant that holds bit 27 of the FLUSHES counter at 0 survives every testbench run.
     - minor
     - None in the design. The bit first rises after 2^27 flushes, and no counter can be loaded
       through the ports, so no run within the testbench's time reaches it. It is listed in the
       sign-off's open items.
     - none (the mutant bars pass with this survivor)
   * - 19
     - The derivative starts at 57.4%, not the 48% that the outline of release 1.x was sized for; 48%
       would need a core of 20,101 um2, larger than release 1.0's.
     - serious
     - The derivative's outline is set by the chip's area (85% of release 1.0's die), and its
       starting utilization follows from it; 48% stays release 1.x's. The specification's Compact
       derivative section states the derivative's figure, and the die area is a goal of its
       sign-off. The placed limit stays release 1.x's 60%.
     - Floorplan check on the derivative (57.4% start, 59.2% placed, die 17,948.7 um2), die-area
       goal in its sign-off (run compact_c)
   * - 20
     - A density bound of 50% over the compactor strip spreads the strip to 36% and pushes its logic
       west, where the channels and the lower core reach 70% at placement.
     - serious
     - The bound is 70%, which leaves the strip at 45.3% and the regions west of it at 62%.
     - Runs compact_a and compact_b (region densities, global route with no overflow), floorplan
       check's strip figure
   * - 21
     - The drop figures at the floorplan look low against the early 2.4% estimate, and the feed
       points assume bumps centred on each instance's core; at another bump phase the drop changes.
     - serious
     - The figures are compared with release 1.0's measured floorplan drop, by layer group. The
       drop was measured at four other bump phases: 25 um east of centre VDD drops 2.59% at the
       floorplan (M8 and M9 1.70%, over their 1.5% share). The integration notes ask for the bumps
       centred on each instance's core or a new drop analysis at the chip's phase.
     - Run compact_bumps, ir check of the derivative's sign-off (run compact_c)
   * - 22
     - The M6 demand over the band is argued, not measured.
     - moderate
     - Measured on the global routes by layer over the band (scripts/band_demand.py): the peak is
       release 1.0's, the mean is 0.30 against 0.28 of the tracks. A stronger strip bound and an M6
       reserve of 20% did not lower the mean.
     - Runs compact_b, compact_d and compact_e; no overflow and no violation after routing
   * - 23
     - core_clk's sink span seems to leave out the row-buffer read side, and phy_clk's trunk got
       longer, not shorter.
     - moderate
     - The span is that of the registers as placed (the middle 98%); the macro clock pins join the
       trees afterwards as in release 1.x. The trunk figures are restated from the tree stage.
     - check-clocks on the derivative's final layout (insertion and skew by mode and corner)
   * - 24
     - The west column is halved, and about 320 PHY input nets must leave it southward.
     - moderate
     - The nets run on M3, M5 and M7 beside and over the macros; the global route decides.
     - No overflow at global route and no violation after detailed routing (runs compact_b and
       compact_c)
   * - 25
     - The spare-cell counts did not fit the grids as described, and their reach was overstated.
     - moderate
     - The coarse grid spans the whole core and takes the points that the finer grids left free;
       reach is stated by region. The spares serve later metal-only fixes, which is why they are in
       the design without serving its present function.
     - Floorplan check's spare-cell items (count, area share, spread)
   * - 26
     - The barred delay cells rest on one clean layout at lower density, and which repairs take
       them is not stated.
     - moderate
     - The plan frees them for every repair; hold repair takes them for delay and setup repair for
       a few side loads. DRC and LVS of the derivative's own layout decide.
     - drc and lvs checks of the derivative's sign-off (run compact_c)
   * - 27
     - Little room is left to 62% for clock, hold and repair cells, and the LVT gate fanout is not
       derived.
     - moderate
     - The placed design is held to release 1.x's 60% (59.2%), and the final layout is measured
       (61.7% at sign-off). Gate copies keep release 1.x's 20 registers, and the ECO stage gives
       the 38 LVT clock cells whose pins read over the slew limit their SLVT twin.
     - clocks and electrical checks of the derivative's sign-off (run compact_c)
   * - 28
     - LVT leaves under SLVT trunks may unbalance the three trees in shift mode across corners.
     - moderate
     - Shift-mode hold is checked at SS, TT and FF by the sign-off.
     - slack check, shift mode at every corner (run compact_c)
   * - 29
     - The derivative swaps 10,764 flops against the 10,751 of release 1.0's freeze figures,
       although revision 2 adds no flop.
     - minor
     - Release 1.0's present synthesis has 10,764 too; the freeze figures predate the RTL changes
       after freeze. The specification says so.
     - Floorplan reports of release 1.0 and the derivative
   * - 30
     - The flow's guards are left until the first routed layout.
     - minor
     - The flow starts from release 1.x's guards and sets its own from the first comparison with
       the sign-off, as the derivative's plan asks.
     - Run compact_b (comparison), run compact_c (sign-off with the guards)
   * - 31
     - A 17,976 um2 die at 1.3:1 gives a core of about 148.5 x 113.1 um and a starting
       utilization of about 57% with the spare cells; ACC_DEPTH 15 would only reach about 53% and
       changes the design.
     - serious
     - The derivative keeps ACC_DEPTH 23 and states its own starting utilization.
     - The derivative's floorplan check (starting utilization 57.4%)
   * - 32
     - The compactor strip would be at 61% with release 1.0's band, against 45% plus or minus 8%.
     - serious
     - The band is 9 um narrower and global placement holds the strip to a density bound.
     - The floorplan check's strip figure (45.3%) and the global route's congestion map (run
       compact_b)
   * - 33
     - The shared settings' power feed points lie partly outside the new die.
     - serious
     - Each release takes its own feed points; the derivative's are those that its floorplan
       writes, checked as a rebuilt view.
     - The derivative's drop at the floorplan and at sign-off (run compact_c), and the record
       checks of releases 1.0 to 1.2 (run release_2_0)
   * - 34
     - An outline miss listed as pending cannot pass the release bars.
     - moderate
     - The release bars run on the derivative only when nothing of it is pending.
     - Run release_2_0 (no outline miss, so the bars ran)
   * - 35
     - Shift hold at FF read +10.0 ps in the flow and +6.1 ps at sign-off on release 1.0's first
       fresh layout.
     - serious
     - The flow's hold guard comes from the comparison at the derivative's first routed layout.
     - Run compact_b (flow 0.3 ps above the sign-off), run compact_c (hold at sign-off)
   * - 36
     - A write that swaps one fail cause for another (FORCE_FAIL 1 to 0 with IN_SERVICE 1 to 0,
       IN_SERVICE 0 to 1 with FORCE_FAIL 0 to 1, or AUTO_FAIL changed with IN_SERVICE on an unlocked
       instance) can let the flag fall for one cycle, because the bits cross on separate synchronizers,
       so one row's kept slots reach the client as data.
     - minor
     - No change in metal. The specification and the interface state that rows in the synchronizers'
       window can carry either value and give the rule: set the new cause first, clear the old one in a
       later write.
     - test=out_of_service (the swap cases, window rows checked as either value, rows outside the
       window replaced)
   * - 37
     - The section said that shift mode times no new path and that the crossing into stage 0 stays
       untimed, but in shift every register runs on scan_clk, so every new path, the crossing into
       stage 0 with its hold chain included, is timed for hold at FF.
     - minor
     - The text is corrected; the ECO stage reports setup at SS and hold at FF in every mode at the D
       pins of the changed registers.
     - Run metal1 (hold by mode at the changed registers) and the sign-off's slack check
   * - 38
     - Keeping wiring of a net that only gains a load is an intent, not a router setting: a net with M5
       wiring that gains a pin could be routed anew and change M5 and V4 (seen in run metal1_trial's
       first attempt).
     - minor
     - Nets routed anew or created are held to M2 to M4, nets that keep M5 wiring may take nothing
       above M5, and the stage-1 outputs of instances 1 and 2 are taken by a spare beside the flop. The
       [frozen] table fails on any change of M5 to M9 and V4 to V8.
     - The sign-off's frozen check (layers) and make mask-list on release 2.1
   * - 39
     - The text called the synchronizer NAND's reset input NOT rst, which would hold every stage at 1
       in traffic, where the change list gives rst.
     - minor
     - Text corrected to rst; the change list was right.
     - The sign-off's equivalence check and test=out_of_service
   * - 40
     - The ID decode passes four gates, not three, and rev3_in_service1 runs about 36 um, not up to 20
       um.
     - note
     - Text corrected.
     - Run metal1 (paths through the spares)
   * - 41
     - Clusters 37, 38 and 41 stand on the register block's 12 um grid, not on the 20 x 16 um grid; the
       section named the reset copies' layers inconsistently.
     - note
     - Text corrected.
     - The change list and the floorplan check's spare items on release 2.1
   * - 42
     - The ID change is correct only if revision 2's ID has bit 0 low, which the section did not state.
     - note
     - The section states revision 2's value, 0x4658_5302.
     - test=registers and test=status_reset (ID reads 0x4658_5303)
   * - 43
     - The 4-cycle latency of an IN_SERVICE write rests on the crossing's delay, which now includes the
       moved NAND and its hold chain; the twelve old gates with open outputs are not named spare_*.
     - note
     - The crossing is bounded by the crossings' maximum delay of the shorter period; the old gates are
       named in the section.
     - The sign-off's slack and constrained checks; the floorplan check's spare items read only spare_*
       cells
   * - 44
     - Revision 3's patches would enter release 1.1's copy: the Makefile applied every eco/*.patch to
       build/eco1/src, so releases 1.1, 1.2 and 2.0 would be rebuilt as revision 3 and revision 3's RTL
       patch applied twice.
     - serious
     - Release 1.1's two patches are named in the Makefile and revision 3's stand in eco/rev3/.
     - The release run's SHA-256 of releases 1.1 to 2.0 and their record checks (run release_2_1)
   * - 45
     - Final files written after extraction lose the router's patches on every layer, which would fail
       the [frozen] layer comparison, the mask list and DRC.
     - serious
     - The ECO stage saves the database straight after the incremental route, and the finish stage
       writes the DEF, netlist and GDS before it extracts.
     - The frozen check (layers), make mask-list and the sign-off's DRC on release 2.1
   * - 46
     - The floorplan check's placed-utilization item cannot pass on a final layout at 61.7%.
     - moderate
     - The check runs in two parts: every item on release 2.0's placed design, and the spare-cell and
       scan items on release 2.1's final layout, read with the change list.
     - The check's two runs and their bad cases
   * - 47
     - With the IN_SERVICE synchronizers resetting to 0, the new term raises every fail flag for the
       first phy_clk cycles after a PHY reset, and STATUS.FAILED can read 0xF in the first served
       reads.
     - serious
     - The synchronizers reset to 1.
     - test=status_reset after phy_rst_n and hresetn, the fault that resets them to 0, and the patched
       bench in the sign-off
   * - 48
     - The fail flags' new term needs the PHY reset in it, or the equivalence fails on
       u_ovh.sts_failed, and the mapping takes more than one cluster.
     - serious
     - Each flag's gate keeps the reset term (AOI21 with B on the reset, or a NOR2 with the reset), and
       the flags and stages take five clusters by cell count.
     - The sign-off's equivalence check and the paths through the spares in run metal1
   * - 49
     - Reading release 2.0's routed database instead of its final one would miss its clock-cell swaps,
       hold repair and fill, and fail the clock_tree and base_layers items.
     - serious
     - The ECO stage reads release 2.0's final database, which make rebuilds bit for bit.
     - The frozen check (clock_tree, base_layers) on release 2.1
   * - 50
     - The grade's RTL changes and the period variable could reach releases 1.0 to 2.1. A change in the
       common RTL renumbers release 2.0's nets, so release 2.1's change list no longer applies, and an
       edit of the mode constraints could change what the frozen releases read.
     - serious
     - The grade's RTL changes are patches of their own in eco/fast/, applied by make to a copy in
       build/fast/src only. The constraints read core_clk's period from CORE_CLK_PERIOD_PS with 1,000
       ps as default, so releases 1.0 to 2.1 read the same values.
     - The release run's SHA-256 of the final DEF, netlist and SPEF of releases 1.0 to 2.1 and their
       record checks
   * - 51
     - Nothing kept the cycle counts when the RTL changes. Splitting stage 3 moves a completing block
       to edge 9 and a flushed one past the bound of 9, and a register on the stall enable puts a third
       row in flight beyond the two-row skid buffer.
     - moderate
     - The grade keeps the stage table of section Pipeline exactly. A change may only replicate or
       restructure logic within a stage. The one change made (two positions per copy of the append
       position) is a replication.
     - The testbench at 0.833 ns (test=sparse, test=backpressure, test=flush), the compactor's bound
       assertions and the equivalence of the grade's netlist with its RTL. The testbench is fixed for
       this grade, so no exact-latency test was added (listed as a weak point).
   * - 52
     - The Caph-FXS interface still gave core_clk at 1.0 GHz, 21.96 ns port to port and about 600 core
       cycles of drain, and listed revision 3 only as release 2.1.
     - moderate
     - The interface gives release 3.0's clock, 19.79 ns, about 373 core cycles and a Revisions row.
     - The Caph-FXS interface (Ports, Latency and throughput, Mask words, Revisions)
   * - 53
     - scan_en must reach the core domain's clock gates, scan enables and macro enables within the 2.5
       ns before the first capture pulse, and no mode times the net because it is a constant in each.
     - moderate
     - The scan-enable arrival at every load is reported on the final layout at SS against 2.5 ns less
       a margin of 0.5 ns (make check-scan-enable).
     - make check-scan-enable on release 3.0's final layout, with its bad case (a 10 ps limit)
   * - 54
     - The row-buffer and mask read paths lose 167 ps while the macros have a typical-only timing view.
     - moderate
     - The constraints derate the macros' cell delays by 10% late and early at every corner, as in
       releases 1.0 to 2.1. The macros' Liberty minimum period of 157 ps lies far below 833 ps. The
       figures on paths through the macros are marked as estimates.
     - The sign-off's setup at SS, and the worst paths of each clock in the run record of release 3.0
   * - 55
     - The outline method gave no outline for placements before freeze and no rule when the cell total
       passes the 10,532.7 um2 that the die limit allows at 48%.
     - moderate
     - The trial placements use release 1.0's outline. A freeze total above 10,532.7 um2 must be
       brought down in synthesis or RTL before layout. The freeze total is 9,761.1 um2.
     - The floorplan stage's report at every synthesis and the check's starting-utilization and die-
       area items
   * - 56
     - The budget scales all of core_clk's dynamic power by 1.2, although the input limits the
       workload, so the data part switches at the same rate at both clocks. The 95.86 mW also counts
       the macros twice.
     - moderate
     - Kept, because the method errs high: the data part of core_clk's 44.16 mW is counted at 1.2
       times. The sign-off's power counts the macros' Liberty power and the limits' 23.7 mW, so the
       budget counts them the same way. The repair's cost is taken from the trial placement against
       release 1.0's at the same stage, and the ceiling of 108 mW stands as the chip's allowance for
       the unit.
     - The sign-off's power on release 3.0 against the goal
   * - 57
     - The drop estimate was not calibrated, and only its total was compared with the trigger, while M5
       to M7 and the rails have shares of their own.
     - moderate
     - The domain-placed estimate was run on release 2.1's outline with its 95.86 mW and read 3.30%
       against the sign-off's 2.51%, so it errs high by about 31%. The grade's estimate is compared by
       layer group, and the grid is strengthened in the group that carries the drop.
     - The calibration run and the grade's floorplan estimate in the run record, the floorplan check's
       drop items, and the sign-off's ir check
   * - 58
     - The section listed the PHY and client ports among the ports held in capture mode, which would
       give them the 4,000 ps bound where their port delays apply.
     - minor
     - The PHY and client ports keep their port delays in func and capture and are held in shift only.
       The AHB ports and the resets are held in both test modes.
     - The sign-off's port-budget and exceptions checks in capture
   * - 59
     - The Gray pointer bound of 833 ps ignores clock latency and the skew between the launching flops,
       so a pointer's bits could arrive in a spread close to the launching period.
     - minor
     - Kept as the crossing bound of every release. The pointer paths are short against the bound, and
       the run record gives their worst delay on the final layout.
     - The sign-off's crossings check and the path delays in the run record
   * - 60
     - The goal of 10 ps slack was not derived and the ECO stage had no guards of its own. Release
       1.0's shift hold read 3.9 ps lower at sign-off than in the flow.
     - minor
     - The ECO stage works to 30 ps of setup and 14 ps of hold.
     - The sign-off's slack by mode and corner against the flow's in the run record
   * - 61
     - The insertion budget of 330 ps assumes SLVT clock cells, while the power base, release 2.1, has
       LVT gates and leaves.
     - minor
     - The grade uses release 2.0's LVT clock gates and leaves, with its budget of 335 ps, and the
       larger outline adds a few ps of trunk.
     - make check-clocks on release 3.0's final layout
   * - 62
     - Release 1.0's outline cannot hold 48% with spares and the faster synthesis: it starts at 47.98%,
       spares take it to 48.4% and a few percent more logic to about 49%.
     - moderate
     - The outline is derived from the grade's freeze synthesis with spares, at 48% and 1.3:1, within
       the locked ceiling of 23,260 um2. The strip takes no more than its share of the spares.
     - The floorplan check's starting-utilization and spare items on release 3.0, and the die goal
   * - 63
     - The power ceiling was not tied to the drop, so a layout inside the power goal could reach the
       drop limit with nothing failing before routing.
     - moderate
     - The floorplan's drop estimate runs with the grade's budget, placed by domain, before placement,
       and the grid is strengthened if it passes 2.7%. The goal is the budget plus 2 mW.
     - The floorplan estimate in the run record, the floorplan check's drop items and the sign-off's ir
       check
   * - 64
     - A hand-off SDC written from the default would define core_clk at 1,000 ps, so a path at -100 ps
       against 833 ps would read +67 ps at the top.
     - moderate
     - The grade's hand-off SDC of each mode is written with 833 ps in it, and the views read-back
       checks each create_clock's period.
     - make views-check on release 3.0's views
   * - 65
     - The reset's asynchronous bound kept 1,000 ps while its written reason is one core period.
     - minor
     - The bound follows the period variable.
     - The sign-off's exceptions and constrained checks on release 3.0
   * - 66
     - A period goal of at most 0.8334 ns would pass 1.1999 GHz and bind the first clock of a mode,
       which in shift is scan_clk.
     - minor
     - core_clk's period stands in the grade's limits as 0.8333 ns in func and capture, bound by name
       and mode.
     - The sign-off's sdc check on release 3.0
   * - 67
     - Hung on a leaf like a register, a bank gate puts its macro clock pin one gate delay behind the
       registers of that leaf, so the latest leaf at 345 ps would pass 350 ps at the macro, and the
       delay falls outside the 20 ps branch balance and adds hold repair on the macro inputs at FF.
     - serious
     - The tree stage feeds every gate that drives macro pins alone from the net above its leaf, so the
       gate stands at a leaf buffer's depth, and the balancing delays it where that makes it early.
       SLVT bank gates are the first fallback if the insertion passes 345 ps.
     - make check-clocks with the 36 macro pins on release 4.0's final layout, and the sign-off's hold
       at FF in every mode
   * - 68
     - The compactor strip of 9,226 um2 would start at about 36% with release 1.0's compactor area,
       under the floorplan check's floor of 45% minus 8%.
     - moderate
     - Kept, because the strip must hold at least release 1.0's area and the placer fills it with the
       compactor's neighbours as well. The floorplan check holds the placed strip to the window, and
       a miss is answered at placement.
     - The floorplan check on release 4.0's placed design
   * - 69
     - The budget's access rate of 0.555 rows per ns is below the sustained eight blocks per phy_clk
       cycle, at which the banks draw 37.8 mW and the budget would be 112.2 mW.
     - moderate
     - The rate is the average of the workload run, with its pauses and drains, from which the
       sign-off also takes its power, so the budget and the sign-off figure compare alike. At the
       sustained rate the unit's own power is 68.3 mW, within the allowance.
     - The sign-off's power goal on the workload, and make check-unit-power
   * - 70
     - At the read of row 64 after row 63 the bank bit changes at its clock-to-output while the capture
       registers take row 63 on the same edge, a hold path that one macro did not have.
     - minor
     - The section says so, and the path is timed at FF like every register path.
     - The sign-off's hold at FF in func and capture
   * - 71
     - The drop estimate placed no channel registers over the band.
     - minor
     - 1.25 mW of each fast clock's cell power is placed over the band with the bank logic. The
       estimate did not change (1.94% and 2.04%).
     - The floorplan's drop estimate by group (run banked_floorplan)
   * - 72
     - The spare clusters were counted as 830 cells, where 83 clusters of twelve cells are 996.
     - minor
     - Corrected.
     - The floorplan report
   * - 73
     - The band's east edge of 110.61 um did not follow from three pairs of 32.72 um from 12.15 um.
     - minor
     - The section says that the stage moves each pin edge off an M5 track, which adds 0.1 um.
     - The floorplan check's band items
   * - 74
     - Each channel holds eight clock gates after the tree, not five.
     - minor
     - The section gives both counts.
     - The tree stage's gate copies
   * - 75
     - The derivative departs from the requirements' nine 128x64 macros in two rows without saying so.
     - minor
     - The section states the departure and its reason.
     - The floorplan check with the derivative's own plan
   * - 76
     - Two rows of nine macros do not fit west of the strip. The core is 176.8 um wide, and with the
       16 um channels that pin access needs, two rows of nine take about 165 um, which leaves no
       strip; 8 um channels would face four banks each, about 840 pins.
     - serious
     - The row buffer stands in three rows of three lanes in the north-west, each lane's banks a
       facing pair around its own 16 um channel, and the strip takes the east over the full height at
       more than release 1.0's area. The outline is derived against the core width.
     - The floorplan check's band, channel and strip items on release 4.0, and the trial's global
       route over the channels (run banked_trial)
   * - 77
     - The stage scripts and own checks named the 128-word macro and its two-row band. The floorplan
       stage would stop with no macro found, the macro grid would leave the new macros' M4 supply pins
       without straps, and the clock check would drop the 36 new macro clock pins from skew and
       insertion without an error.
     - moderate
     - The row-buffer master, count, lane arrangement and channel width come from the plan file, with
       release 1.x's values as defaults, and the clock check counts the new master's pins, with a bad
       case in which one of them is late.
     - The bit-for-bit rebuild of releases 1.0 to 3.0, make check-clocks and its bad case on release
       4.0, and the sign-off's grid check
   * - 78
     - The power goal on the sign-off figure stood above the unit's allowance, because the sign-off
       figure counts the limits' 46.2 mW beside the macros' own power.
     - moderate
     - The goal stays on the sign-off figure as derived (105.6 mW), and the unit's own power, the
       figure less 46.2 mW, is held to release 2.1's 72.2 mW by a project check.
     - make check-unit-power on release 4.0's sign-off report, and the sign-off's power goal
   * - 79
     - The drop trigger looked at the total alone, while the macro grid and M5 to M7 can reach their
       share with the total under 2.7%.
     - minor
     - The estimate is judged per layer group against release 3.0's shares, and M7, then M5 and M6,
       are strengthened over the band when a group passes its share.
     - The floorplan's drop estimate by layer group (run banked_floorplan), the floorplan check's drop
       items and the sign-off's ir check
