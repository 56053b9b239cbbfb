Caph-FXS integration
====================

Caph-FXS is hardened as one flat block, ``caph_fxs``, and the chip places four of them, one per 400G
line port. This document lists what you must provide at the top level and what the block hands over.
The ports and their timing are given in the Caph-FXS interface, and the floorplan and clocking in the
Caph-FXS specification.

Clocks
------

Bring core_clk (1.0 GHz), phy_clk (781.25 MHz, from the PCS), hclk (250 MHz) and scan_clk (100 MHz)
to the south-west corner of the block, under the chip's clock spine. The OCCs and the hclk test mux
are inside the block, so you give each pin its plain source clock. The block's insertion delay, OCC
included, is at most 350 ps in func and capture, and its skew within a domain at most 80 ps. In shift
mode the three trees share scan_clk, so the top must balance scan_clk to the block within the hold
margin of the chip's other blocks.

Resets
------

The block has one active-low reset port per domain: core_rst_n, phy_rst_n and hresetn. Each is
asserted asynchronously and can be asserted alone, at any time. core_rst_n and phy_rst_n are also
released asynchronously, and the block synchronizes their release. hresetn is the AHB-Lite bus
reset: drive it from the fabric's reset, released just after an hclk edge, and time its release as
an AHB input (1.8 ns). The block then serves a transfer at the first hclk edge after hresetn rises.
hresetn resets the whole block, the core and PHY domains included, so at power-up you need only hold
hresetn low for eight hclk edges with every clock running. A reset of either fast domain, or
hresetn, empties the row buffer, and the blocks held in it are lost.

Write OH_PERIOD, GROUP_ID, INST_ID, PHY_MAP and CTRL's MEMBER_MODE only while phy_rst_n is low.
Outside that window the block refuses these writes with ERROR (MEMBER_MODE is left unchanged).
The Caph-FXS interface, section Resets, gives each reset's outcome at the ports.

Test
----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - What the tester must do
   * - test_mode
     - Hold low in functional operation. Hold static through a test. While it is high the reset
       ports drive the domain resets directly.
   * - scan_en
     - High to shift, low to capture. Hold scan_clk low around each capture window, from before
       scan_en falls until after it rises.
   * - test_pulses_core, test_pulses_phy
     - Static per pattern. Set the number of capture pulses (1 or 2) of the one domain under test and
       0 for the other.
   * - scan_in, scan_out
     - 32 chain ports, of which about 28 carry chains of at most 400 flops within one domain. The
       unused ports are tied.

Chains are stitched in layout, so the RTL reads no scan_in and drives scan_out low. The scan chain
description in the hand-off gives the chain order.

AHB fabric
----------

Connect the block as an AHB-Lite slave on a 64 KB window (ahb_addr[15:0]). It takes only aligned
32-bit transfers and gives the two-cycle ERROR response to any other. A mask word access can hold the
bus with wait states for up to 170 hclk cycles, so the fabric must not time it out sooner. ahb_irq is
a level from a register, active high, in the hclk domain.

Client demux
------------

The demux takes 528-bit rows with cli_valid and cli_ready. It must discard every lane whose tag is
127, which is filler from a flush, and use cli_cal to apply a calendar switch to the right lanes. A
kept block reaches the port at most 9 core cycles after its row is read, which the demux needs to
apply a switch a fixed time after its marker. cli_ready is registered in the block, so it can come
from a register in the demux with 450 ps of input delay.

PHY side
--------

The PCS delivers eight 66-bit blocks per phy_clk cycle with phy_rx_valid. In member mode the PCS
must remove the skew between the four 100GBASE-R members.

Floorplan and power
-------------------

The PHY pins are on the west edge, the client pins on the east, AHB on the south, and clocks, resets
and test pins at the west end of the south edge and in the south-west corner. The block routes
signals up to M7. M8 and M9 carry power, and the block expects the chip's bump array with each rail's
bumps 50 um apart and pads 16 um wide, feeding the M9 straps under each pad. The block uses its whole
3% static IR budget inside its own grid, so the drop above M9 must be budgeted by the chip.

Hand-off views
--------------

``make final`` writes the layout views and ``make views`` the abstract and timing models, all under
``build/pnr``. None of them is committed; each rebuilds from the repository.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - View
     - Content
     - File
   * - GDS
     - Layout with the standard cells' layouts merged. The SRAM macros stay empty cells of their own
       name, since the kit has no layout for them, and the chip merges their layouts.
     - ``7_final.gds``
   * - DEF
     - Placed and routed block with its power grid
     - ``7_final.def``
   * - LEF
     - Abstract with pins, the power straps on M8 and M9 and every used layer blocked over the block
     - ``views/caph_fxs.lef``
   * - Liberty
     - Timing models at SS and FF in func mode, each written in a session with only that corner's
       cells loaded. The ports carry no driving cell, so the chip's own drive adds to the arcs. Macro
       timing rests on a typical-only model, so paths through the macros are estimates. The models
       leave out the path exceptions that name -through or -to points, so they are tighter than the
       block on those paths.
     - ``views/caph_fxs_ss.lib``, ``views/caph_fxs_ff.lib``
   * - Netlist
     - Routed netlist with scan; a second one keeps taps, fill and supply pins for layout checks
     - ``7_final.v``, ``7_final_physical.v``
   * - SPEF
     - Extracted parasitics of the routed block. The kit has one set of extraction rules, so one file
       serves both corners.
     - ``7_final.spef``
   * - SDC
     - Constraints for func, shift and capture, as written in ``constraints/`` and resolved on the
       final netlist: each port budget counts from a register near the mean clock arrival of its
       domain
     - ``views/caph_fxs_func.sdc``, ``caph_fxs_shift.sdc``, ``caph_fxs_capture.sdc``
   * - Scan chain description
     - Chains, their domain, length and order
     - ``scan_chains.json``
