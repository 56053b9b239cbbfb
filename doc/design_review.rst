Caph-FXS design review
======================

The plan of Caph-FXS was reviewed against the requirements before design work, by working concrete
cases through it and recomputing its budgets. Rows 1 to 11 come from that review and rows 12 to 14
from a second review of the fixed plan. Rows 15 to 18 come from a reading of the signed-off design
after RTL freeze, and each RTL change after freeze names its row. Every fix is in the Caph-FXS specification. The last column
names the testbench run (test=NAME) or the flow run that shows the case is handled.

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
