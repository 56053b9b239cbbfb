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

Hand-off views (draft)
----------------------

``make views`` writes every hand-off view of the routed block into ``build/pnr/views``, and
``make views-check`` reads each one back in a fresh session of the open tools. None of them is
committed, and each rebuilds from the repository. The figures below come from the routed design of
run signoff_pass.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - View
     - Content
     - File
   * - GDS
     - Layout with the standard cells' layouts merged. The SRAM macros are empty cells of their own
       name, since the kit has no layout for them, so you must merge their layouts at the top.
     - ``caph_fxs.gds``
   * - LEF
     - Abstract with 1291 signal pins, the power straps on M8 and M9, and every used layer blocked
       over the block (165.942 x 127.44 um)
     - ``caph_fxs.lef``
   * - Liberty
     - Timing models of func, capture and shift at SS and FF, each written in a session with only
       that corner's cells and that mode's constraints loaded
     - ``caph_fxs_func_ss.lib``, ``caph_fxs_func_ff.lib``, ``caph_fxs_capture_ss.lib``,
       ``caph_fxs_capture_ff.lib``, ``caph_fxs_shift_ss.lib``, ``caph_fxs_shift_ff.lib``
   * - Netlist
     - Routed netlist with scan
     - ``caph_fxs.v``
   * - DEF
     - Placed and routed block with its power grid
     - ``caph_fxs.def``
   * - SPEF
     - Extracted parasitics of the routed block. The kit has one set of extraction rules, so one
       file serves both corners.
     - ``caph_fxs.spef``
   * - SDC
     - Constraints of func, shift and capture, resolved on the final netlist. Each port budget
       counts from a register near the mean clock arrival of its domain.
     - ``caph_fxs_func.sdc``, ``caph_fxs_shift.sdc``, ``caph_fxs_capture.sdc``
   * - Scan chains
     - Chain table, and a DEF 5.8 file whose SCANCHAINS section gives the order of every chain
     - ``caph_fxs_scan_chains.csv``, ``caph_fxs_scan.def``

The make target ``final`` also writes ``7_final_physical.v`` in ``build/pnr``, a netlist that keeps
taps, fill and supply pins for layout checks.

Timing models
~~~~~~~~~~~~~

You must time the block with propagated clocks. The models keep the block's clock insertion delay
in their clock tree arcs, which count only when the clock is propagated, and with ideal clocks the
clock-to-output arcs are short by the insertion delay (243 ps on core_clk at SS). The models carry
no clock uncertainty and no driving cell, so you add your own.

The setup arcs include the 5% OCV derate of the block, but the clock-to-output arcs do not. Their
values are the block's own divided by 1.05, so you must derate the output arcs by 5% or leave that
much margin in the output budgets. Paths through the SRAM macros rest on a typical-only macro model
and are estimates. The models also leave out the path exceptions that name -through or -to
points, so they are tighter than the block on those paths.

In capture mode the AHB port is held by the fabric and has no clocked arc. The shift models time
the scan ports only, against scan_clk.

The written shift constraints are not yet usable in the open static timer. When they are read on
the final netlist, no path starts at a scan_in port and the SI pins of 14 core chains stay
unconstrained, although the layout tool finds scan_clk at every register in shift.

Clock trees
~~~~~~~~~~~

The table gives the earliest and latest clock arrival at the block's register and macro clock pins,
from the clock pin of the block, and the skew between them, with the extracted parasitics of the
final layout. Arrivals at the macro clock pins (eleven on core_clk and nine on phy_clk) rest on the
typical-only macro model, so they are estimates. Every clock meets the 350 ps insertion and 80 ps skew limits in func and capture.
In shift the three trees share scan_clk, so its figures cover every register of the block.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 22 22 22

   * - Mode
     - Clock
     - Clock pins
     - SS insertion, skew (ps)
     - TT insertion, skew (ps)
     - FF insertion, skew (ps)
   * - func
     - core_clk
     - 6656
     - 239.4 to 271.1, 31.8
     - 186.3 to 209.7, 23.4
     - 157.5 to 178.3, 20.8
   * - func
     - phy_clk
     - 3585
     - 181.3 to 207.8, 26.5
     - 140.8 to 160.9, 20.2
     - 120.1 to 137.7, 17.6
   * - func
     - hclk
     - 532
     - 123.6 to 128.2, 4.6
     - 93.9 to 97.9, 4.0
     - 78.1 to 81.8, 3.8
   * - capture
     - core_clk
     - 6656
     - 268.9 to 300.6, 31.8
     - 208.2 to 231.6, 23.4
     - 175.1 to 195.9, 20.8
   * - capture
     - phy_clk
     - 3585
     - 211.1 to 237.5, 26.5
     - 163.0 to 183.1, 20.2
     - 137.8 to 155.5, 17.6
   * - capture
     - scan_clk
     - 532
     - 257.2 to 261.8, 4.6
     - 193.1 to 197.1, 4.0
     - 158.1 to 161.9, 3.8
   * - shift
     - scan_clk
     - 10773
     - 241.3 to 281.2, 39.9
     - 186.2 to 218.1, 31.9
     - 156.9 to 185.4, 28.5

Scan chains
~~~~~~~~~~~

The block has 28 chains, each within one domain and at most 393 flops long, on scan_in[27:0] and
scan_out[27:0]. The ports scan_in[31:28] are unused and scan_out[31:28] are tied low. Every chain
shifts on scan_clk. The hclk chains capture on scan_clk as well, because the hclk test mux passes
scan_clk in both test modes. The flops are SDFHx1 cells, whose QN output feeds the next SI, so every
chain inverts once per flop.

.. list-table::
   :header-rows: 1
   :widths: 6 10 10 10 10 7 24 23

   * - Chain
     - Domain
     - Capture clock
     - Scan in
     - Scan out
     - Length
     - First flop
     - Last flop
   * - 0
     - core_clk
     - core_clk
     - scan_in[0]
     - scan_out[0]
     - 389
     - ``u_resets.ptr_core_pipe[0]$_DFF_P_``
     - ``u_core_stat.snapshot[220]$_DFFE_PP_``
   * - 1
     - core_clk
     - core_clk
     - scan_in[1]
     - scan_out[1]
     - 389
     - ``u_core_stat.snapshot[223]$_DFFE_PP_``
     - ``u_core_stat.mask_rdata[7]$_DFFE_PP_``
   * - 2
     - core_clk
     - core_clk
     - scan_in[2]
     - scan_out[2]
     - 389
     - ``u_core_stat.snapshot[7]$_DFFE_PP_``
     - ``u_core_stat.snapshot[192]$_DFFE_PP_``
   * - 3
     - core_clk
     - core_clk
     - scan_in[3]
     - scan_out[3]
     - 390
     - ``u_core_stat.core_idle$_DFF_P_``
     - ``u_compactor.s3_keep[7]$_DFF_P_``
   * - 4
     - core_clk
     - core_clk
     - scan_in[4]
     - scan_out[4]
     - 389
     - ``u_core_stat.sw_wdata[25]$_DFFE_PP_``
     - ``u_client_port.cli_data[34]$_DFF_P_``
   * - 5
     - core_clk
     - core_clk
     - scan_in[5]
     - scan_out[5]
     - 389
     - ``u_row_buffer.g_macro[5].rd_word[8]$_DFF_P_``
     - ``u_client_port.cli_data[315]$_DFF_P_``
   * - 6
     - core_clk
     - core_clk
     - scan_in[6]
     - scan_out[6]
     - 390
     - ``u_row_buffer.g_macro[5].rd_word[54]$_DFF_P_``
     - ``u_client_port.cli_data[9]$_DFF_P_``
   * - 7
     - core_clk
     - core_clk
     - scan_in[7]
     - scan_out[7]
     - 389
     - ``u_row_buffer.g_macro[4].rd_word[51]$_DFF_P_``
     - ``u_client_port.cli_data[52]$_DFF_P_``
   * - 8
     - core_clk
     - core_clk
     - scan_in[8]
     - scan_out[8]
     - 389
     - ``u_row_buffer.g_macro[4].rd_word[38]$_DFF_P_``
     - ``u_client_port.cli_data[22]$_DFF_P_``
   * - 9
     - core_clk
     - core_clk
     - scan_in[9]
     - scan_out[9]
     - 389
     - ``u_row_buffer.g_macro[4].rd_word[33]$_DFF_P_``
     - ``u_client_port.cli_data[90]$_DFF_P_``
   * - 10
     - core_clk
     - core_clk
     - scan_in[10]
     - scan_out[10]
     - 390
     - ``u_compactor.s2_data[17]$_DFF_P_``
     - ``u_client_port.cli_data[387]$_DFF_P_``
   * - 11
     - core_clk
     - core_clk
     - scan_in[11]
     - scan_out[11]
     - 389
     - ``u_row_buffer.g_macro[0].rd_word[14]$_DFF_P_``
     - ``u_client_port.cli_data[375]$_DFF_P_``
   * - 12
     - core_clk
     - core_clk
     - scan_in[12]
     - scan_out[12]
     - 389
     - ``u_row_buffer.g_macro[0].rd_word[24]$_DFF_P_``
     - ``u_client_port.cli_data[16]$_DFF_P_``
   * - 13
     - core_clk
     - core_clk
     - scan_in[13]
     - scan_out[13]
     - 390
     - ``u_row_buffer.g_macro[0].rd_word[55]$_DFF_P_``
     - ``u_client_port.cli_data[46]$_DFF_P_``
   * - 14
     - core_clk
     - core_clk
     - scan_in[14]
     - scan_out[14]
     - 389
     - ``u_row_buffer.g_macro[0].rd_word[11]$_DFF_P_``
     - ``u_client_port.cli_data[192]$_DFF_P_``
   * - 15
     - core_clk
     - core_clk
     - scan_in[15]
     - scan_out[15]
     - 389
     - ``u_row_buffer.g_macro[1].rd_word[34]$_DFF_P_``
     - ``u_client_port.cli_data[185]$_DFF_P_``
   * - 16
     - core_clk
     - core_clk
     - scan_in[16]
     - scan_out[16]
     - 390
     - ``u_row_buffer.rd_gray[1]$_DFFE_PP_``
     - ``u_client_port.g_skid[1].row[378]$_DFF_P_``
   * - 17
     - hclk
     - scan_clk
     - scan_in[17]
     - scan_out[17]
     - 245
     - ``u_resets.phy_stat_pipe[0]$_DFF_P_``
     - ``u_regs.phy_map_q[105]$_DFF_P_``
   * - 18
     - hclk
     - scan_clk
     - scan_in[18]
     - scan_out[18]
     - 245
     - ``u_regs.group_id_q[3]$_DFFE_PP_``
     - ``u_regs.mask_wdata[5]$_DFFE_PP_``
   * - 19
     - phy_clk
     - phy_clk
     - scan_in[19]
     - scan_out[19]
     - 392
     - ``u_phy_port.in_data[354]$_DFF_P_``
     - ``u_phy_stat.snapshot[22]$_DFFE_PP_``
   * - 20
     - phy_clk
     - phy_clk
     - scan_in[20]
     - scan_out[20]
     - 393
     - ``u_phy_port.in_data[89]$_DFF_P_``
     - ``u_phy_stat.snapshot[17]$_DFFE_PP_``
   * - 21
     - phy_clk
     - phy_clk
     - scan_in[21]
     - scan_out[21]
     - 392
     - ``u_phy_port.in_data[416]$_DFF_P_``
     - ``u_phy_port.in_data[224]$_DFF_P_``
   * - 22
     - phy_clk
     - phy_clk
     - scan_in[22]
     - scan_out[22]
     - 393
     - ``u_phy_port.in_data[290]$_DFF_P_``
     - ``u_phy_port.in_data[425]$_DFF_P_``
   * - 23
     - phy_clk
     - phy_clk
     - scan_in[23]
     - scan_out[23]
     - 392
     - ``u_phy_port.in_data[338]$_DFF_P_``
     - ``u_row_buffer.wdata_q[493]$_DFF_P_``
   * - 24
     - phy_clk
     - phy_clk
     - scan_in[24]
     - scan_out[24]
     - 393
     - ``u_phy_port.in_data[384]$_DFF_P_``
     - ``u_row_buffer.wdata_q[507]$_DFF_P_``
   * - 25
     - phy_clk
     - phy_clk
     - scan_in[25]
     - scan_out[25]
     - 392
     - ``u_phy_port.in_data[360]$_DFF_P_``
     - ``u_phy_port.in_data[195]$_DFF_P_``
   * - 26
     - phy_clk
     - phy_clk
     - scan_in[26]
     - scan_out[26]
     - 393
     - ``u_phy_port.in_data[58]$_DFF_P_``
     - ``u_row_buffer.wdata_q[555]$_DFF_P_``
   * - 27
     - phy_clk
     - phy_clk
     - scan_in[27]
     - scan_out[27]
     - 393
     - ``u_phy_port.in_data[447]$_DFF_P_``
     - ``u_row_buffer.wr_gray[6]$_DFF_P_``
