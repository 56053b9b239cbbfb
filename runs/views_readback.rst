Views read-back
===============

The hand-off views of the routed design of run signoff_reset were written by the stage script
``flow/views.tcl``, one session per mode and corner (func, capture and shift at SS and FF), with
``make views THREADS=8``, and then read back with ``make views-check THREADS=8``. The check opens
every view in a fresh session of the open tools, as the chip's owner would, and took about two
minutes. Every read passed::

   views check: GDS caph_fxs is 165.942 x 126.048 um, the abstract 165.942 x 127.440 um
   views check: GDS: 196 cells below the top, 24 of them vias, 0 in no LEF, empty: fakeram7_64x28 fakeregfile_128x64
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
func     SS      setup phy_rx_data[135]      phy_clk   244.1       243.9       +0.2
func     SS      setup cli_ready             core_clk  115.8       113.9       +1.9
func     SS      setup ahb_addr[15]          hclk      895.3       896.2       -0.9
func     SS      clock to cli_data[339]      core_clk  424.9       446.2       -21.3
func     SS      clock to ahb_rdata[25]      hclk      330.8       348.1       -17.3
func     FF      setup phy_rx_data[135]      phy_clk   85.1        84.9        +0.2
func     FF      setup cli_ready             core_clk  54.1        54.1        +0.0
func     FF      setup ahb_addr[3]           hclk      448.7       449.0       -0.3
func     FF      clock to cli_data[339]      core_clk  244.0       256.2       -12.2
func     FF      clock to ahb_rdata[25]      hclk      170.8       179.8       -9.0
capture  SS      setup phy_rx_data[135]      phy_clk   216.0       215.6       +0.4
capture  SS      setup cli_ready             core_clk  88.8        86.8        +2.0
capture  SS      clock to cli_data[339]      core_clk  453.8       477.2       -23.4
capture  FF      setup phy_rx_data[135]      phy_clk   68.4        68.2        +0.2
capture  FF      setup cli_ready             core_clk  38.0        37.9        +0.1
capture  FF      clock to cli_data[339]      core_clk  261.1       274.2       -13.1
=======  ======  ==========================  ========  ==========  ==========  ==========

The setup arcs agree within 2 ps. The clock-to-output arcs of the model are short by exactly the
late derate: every block figure is 1.05 times the model's (446.2 / 1.05 = 425.0). The model
leaves the 5% OCV derate out of its output arcs but keeps it in its setup arcs, so the chip must
derate the block's output arcs itself, or add 5% of the arc to the output budget. The models
also leave out the block's clock uncertainty, which the chip adds with its own.

A first comparison on the views of run signoff_pass, with ideal clocks in the top, gave output
arcs 243 ps short at SS, which is the clock insertion delay of core_clk. The model keeps the insertion in its clock tree arcs, which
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
capture  5 unconstrained endpoints                   The D pins of u_regs.write_map_index[2:0],
                                                     u_regs.rst_q_n and u_regs.core_up[0] are
                                                     reached only from hresetn and the held AHB
                                                     inputs, which carry a maximum delay of 4 ns
                                                     and no clock.
shift    593 inputs and 628 outputs without delay    Every functional port, held in shift.
shift    18 unclocked register pins                  The OCC pulse counters and synchronizers,
                                                     whose functional clocks are stopped.
shift    8131 unconstrained endpoints                The gated registers, see below.
=======  ==========================================  ===========================================

In shift the plain static timer (OpenSTA 3.1.0) reports no path from any scan_in port, and the SI
pins of the chains behind clock gates, their scan_out ports and the D pins of those registers stay
unconstrained. The written shift constraints give every scan port its delay from the clock arrival
at one core register (u_compactor.u_acc.acc_entry[2][14]), which sits behind the accumulator's
clock gate. In shift scan_en holds the gate's SE pin at 1, and the plain timer passes no rising
edge through a gate whose SE is held at 1, so that register has no clock arrival there and every
delay referred to it is dropped. The sign-off's timing and the layout tool's own timing pass the
edge and time these paths (shift hold +11.7 ps, run signoff_reset). If you read the shift
constraints in a timer that behaves the same way, set the scan ports' delays against scan_clk
without the reference pin.

Not checked
-----------

* The Liberty models against each other across modes, and hold arcs against the block.
* The shift model's arcs, and any arc of the scan ports.
* The GDS against the DEF shape by shape (the sign-off's LVS and DRC cover the layout).
* The netlist with the physical cells (7_final_physical.v), which make views does not copy.
* Whether a test tool other than OpenROAD reads the scan DEF.
