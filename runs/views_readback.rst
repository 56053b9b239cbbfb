Views read-back
===============

The hand-off views of the routed design of run signoff_pass were written by the stage script
``flow/views.tcl``, one session per mode and corner (func, capture and shift at SS and FF), and
then read back with ``make views-check THREADS=4``. The check opens every view in a fresh session
of the open tools, as the chip's owner would, and took about three minutes. Every read passed::

   views check: GDS caph_fxs is 165.942 x 126.048 um, the abstract 165.942 x 127.440 um
   views check: GDS: 214 cells below the top, 24 of them vias, 0 in no LEF, empty: fakeram7_64x28 fakeregfile_128x64
   views check: func ss: read_model: 1291 abstract pins, 1291 model pins, 0 unmatched
   views check: func: constraints read, 0 unmatched objects
   views check: capture: constraints read, 0 unmatched objects
   views check: shift: constraints read, 0 unmatched objects
   views check: scan DEF: 28 chains read, 28 in the chain description
   views check: PASS, every view read back

Each of the six models links in the small top ``tests/views/views_top.v`` with the abstract LEF,
with all 1291 signal pins matched. The GDS has the one top cell ``caph_fxs``, and every cell below
it is a kit cell, a macro or a routing via. Its drawn extent is 1.4 um lower than the abstract
because nothing is drawn in the top row gap of the die, which the GDS does not mark. The two SRAM
macros are empty cells, as the kit has no layout for them. The scan DEF adds 28 chains to the
routed DEF when it is read incrementally.

Model arcs against the block
----------------------------

The table compares the worst arc of each probe in the model, timed in the top with propagated
clocks, against the same path of the final netlist with its SPEF, propagated clocks and the
mode's constraints, without port delays and without clock uncertainty. Setup is the capture edge
minus the slack with no input delay, and clock to output is the arrival at the port.

=======  ======  ==========================  ========  ==========  ==========  ==========
Mode     Corner  Arc                         Clock     Model (ps)  Block (ps)  Difference
=======  ======  ==========================  ========  ==========  ==========  ==========
func     SS      setup phy_rx_data[198]      phy_clk   196.3       196.2       +0.1
func     SS      setup cli_ready             core_clk  98.8        98.8        +0.0
func     SS      setup ahb_addr[2]           hclk      993.3       993.3       +0.0
func     SS      clock to cli_data[46]       core_clk  415.1       436.1       -21.0
func     SS      clock to ahb_rdata[3]       hclk      321.6       338.5       -16.9
func     FF      setup phy_rx_data[198]      phy_clk   58.9        58.9        +0.0
func     FF      setup cli_ready             core_clk  54.7        54.7        +0.0
func     FF      setup ahb_addr[2]           hclk      463.2       463.2       +0.0
func     FF      clock to cli_data[46]       core_clk  237.4       249.3       -11.9
func     FF      clock to ahb_rdata[3]       hclk      168.9       177.6       -8.7
capture  SS      setup phy_rx_data[198]      phy_clk   169.2       169.1       +0.1
capture  SS      setup cli_ready             core_clk  71.9        71.8        +0.1
capture  SS      clock to cli_data[46]       core_clk  444.0       467.2       -23.2
capture  FF      setup phy_rx_data[198]      phy_clk   42.7        42.6        +0.1
capture  FF      setup cli_ready             core_clk  38.6        38.5        +0.1
capture  FF      clock to cli_data[46]       core_clk  254.5       267.3       -12.8
=======  ======  ==========================  ========  ==========  ==========  ==========

The setup arcs agree within 0.1 ps. The clock-to-output arcs of the model are short by exactly the
late derate: every block figure is 1.05 times the model's (436.1 / 1.05 = 415.3). The model
leaves the 5% OCV derate out of its output arcs but keeps it in its setup arcs, so the chip must
derate the block's output arcs itself, or add 5% of the arc to the output budget. The models
also leave out the block's clock uncertainty, which the chip adds with its own.

The first comparison, with ideal clocks in the top, gave output arcs 243 ps short at SS, which is
the clock insertion delay of core_clk. The model keeps the insertion in its clock tree arcs, which
count only when the clock is propagated, so the top must propagate the block's clocks.

Capture times phy_rx_data, cli_ready and cli_data only, because the AHB port is held by the fabric
in both test modes and is bounded by a maximum delay there, not timed against a clock. Shift has
no port probe, since only the scan ports are timed in that mode.

Constraint warnings
-------------------

No object of the written constraints is unmatched. The warnings that remain after the read are:

=======  ==========================================  ===========================================
Mode     Warning                                     Reason
=======  ==========================================  ===========================================
func     7 inputs without input delay                The resets and test_pulses_core and
                                                     test_pulses_phy are bounded by a maximum
                                                     delay, not timed against a clock.
func     28 outputs without output delay             The scan_out ports of the 28 chains, read
                                                     by the tester in shift only.
capture  63 inputs and 63 outputs without delay      The AHB port, held in test.
capture  10232 register pins with multiple clocks    The functional pulses and scan_clk both
                                                     reach the core and PHY registers through
                                                     the OCC test mux, whose select is not a
                                                     constant in capture. The written clock
                                                     groups keep the clocks apart.
capture  3 unconstrained endpoints                   The D pins of u_regs.write_map_index[2:0]
                                                     are reached only from hresetn and the held
                                                     AHB inputs, which carry a maximum delay of
                                                     4 ns and no clock.
shift    593 inputs and 628 outputs without delay    Every functional port, held in shift.
shift    18 unclocked register pins                  The OCC pulse counters and synchronizers,
                                                     whose functional clocks are stopped.
shift    8129 unconstrained endpoints                Not explained, see below.
=======  ==========================================  ===========================================

In shift the plain static timer (OpenSTA 3.1.0) reports no path from any scan_in port, and the SI
pins of chains 3 to 16 (5856 pins), their scan_out ports and 2257 D pins stay unconstrained. The
written shift constraints give every scan port its delay from the clock arrival at one core
register (u_compactor.u_acc.acc_entry[5][52]), and the timer reports no clocked path from that
register either. The layout tool, reading the source constraints in ``make check-clocks``, finds
scan_clk at all 10773 register pins in shift, so the written file and the timer disagree. The
cause was not found in this run, and the chip's owner must not rely on the written shift
constraints until it is.

Not checked
-----------

* The Liberty models against each other across modes, and hold arcs against the block.
* The shift model's arcs, and any arc of the scan ports.
* The GDS against the DEF shape by shape (the sign-off's LVS and DRC cover the layout).
* The 7_final_physical.v netlist, which was not in the copy of the routed design that was read.
* Whether a test tool other than OpenROAD reads the scan DEF.
