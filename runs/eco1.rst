eco1: revision 2 as an ECO on release 1.0
==========================================

Release 1.1 changes the register block to revision 2 (IRQ_STATUS at 0x04C, ID 0x4658_5302) as an
ECO on release 1.0's routed database, which stays as it is. The RTL and testbench changes are the
patches in ``eco/``, which make applies to a copy under ``build/eco1/src``. ``make signoff`` at
commit 8249d9a (8 threads) rebuilt release 1.0, synthesized the patched copy, ran the ECO stage
(``flow/eco1.tcl``) and the finish stage on release 1.0's final database, wrote the views of both,
ran the own checks on both final layouts and both sign-offs, and recorded both in
``runs/signoff.csv``::

   SIGNOFF PASS caph_fxs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS caph_fxs_eco1: 31 passed; not applicable: antenna, levels, record
   signoff: every check passed or is open

Release 1.0's figures equal those of run signoff_reset, so its database did not change.

Changed registers and the cone estimate
---------------------------------------

Revision 2 changes the next state of 33 registers of the register block. IRQ_STATUS and the new ID
reach bits 26 to 0 of the read data. A read of 0x04C no longer answers ERROR, so it no longer falls
through to the mask read word in bits 27 to 0, and the data-phase state (three bits), HREADYOUT and
HRESP change. The ECO stage lists these registers, and the sign-off's equivalence check against
the patched netlist proves that no other register changed.

The fan-in cones of the 33 registers in the patched netlist hold 1,793 cells, with 806 inputs at
registers, ports and cells that the RTL places. That count is the estimate of the change. The ECO's
goals allow twice it (3,586) for cells added and for cells removed. The cones are large because
they hold the whole read multiplexer and the decode of every register of the block, not only the
new terms.

The stage
---------

The stage copies each cone into the routed design under new names (``eco1*``), connects its inputs
to the nets of the same registers and ports there, moves the 33 D pins onto the copies and removes
the old cone gates that then drive nothing. The new cells start at the mean of their nets and are
legalized with every start cell locked. The fill is taken out and put back, and the nets whose pins
changed are rerouted incrementally. On the router's extraction the routed ECO read +57.0 ps setup
and +12.2 ps hold, with 58 slew violations on one net. The repair then added one buffer and sized
one new cell, with the start cells locked and marked untouchable, and the final design reads::

   changed registers       33
   cone cells (estimate)   1793
   routed, before repair   setup 57.0 ps, hold 12.2 ps, 58 slew, 0 load
   cells added             1794
   cells removed           739
   cells moved             0
   nets rerouted           3147
   routing violations      0
   antenna violations      0
   final                   setup 57.0 ps, hold 12.2 ps, 0 slew, 0 load

The sign-off's frozen check keeps ports, pins, pin order, outline, placement and clock tree against
release 1.0's final DEF and lists the 739 removed gates, each with its cell and the register whose
old cone held it (``signoff/caph_fxs_eco1.frozen.toml``, written by ``make eco1-frozen`` and
compared with the built copy by the rebuilt check). Its figures:

==================  ========  ======================
Figure              eco1      Goal
==================  ========  ======================
cells_added         1,794     at most 3,586
cells_removed       739       at most 3,586
cells_resized       0         (none listed)
cells_moved         0         0
nets_rerouted       4,062     none
==================  ========  ======================

The sign-off counts more nets as rerouted (4,062) than the stage destroyed wires on (3,147), since
the router also moved neighbouring wires while it routed the changed nets.

Before and after
----------------

Both columns come from this run. Skew and insertion delay are those of ``make check-clocks`` on the
extracted final layout at SS. Power and drop rest on typical-only macro models and are estimates.

=============================================  ==============  ==============
Figure                                         Release 1.0     Release 1.1
=============================================  ==============  ==============
Worst setup, every mode and corner (sign-off)  +73.3 ps        +73.7 ps
Worst hold, every mode and corner (sign-off)   +11.7 ps        +11.7 ps
hclk setup at SS (flow)                        +1075.3 ps      +680.3 ps
Skew core_clk / phy_clk / hclk                 39.2 / 34.8 /   39.4 / 34.8 /
                                               4.3 ps          6.5 ps
Worst insertion delay (capture, core_clk, SS)  312.4 ps        312.8 ps
Power at TT on the workload                    97.9 mW         97.7 mW
Static IR drop                                 2.10%           2.09%
Placed cells                                   47,692          48,747
Cell area                                      7,628.7 um2     7,703.1 um2
Wire length                                    369,651 um      382,174 um
=============================================  ==============  ==============

The hclk margin falls by 395 ps because a read now passes the longer copied multiplexer, and hclk
keeps more than half of its 4 ns period. The ECO adds no sink to any clock tree. hclk's skew still
rises by 2.2 ps, which comes from the rerouted wiring round the register block and was not analysed
further.

What failed on the way
----------------------

* The first list of changed registers stopped at bit 26 of the read data. The sign-off's equiv
  check failed on it::

     fail registers: 1 of 10786 registers' next states differ from the synthesised netlist: u_regs.rdata_q[27]

  A revision 1 read of 0x04C took ERROR and so could load the mask read word, which reaches bit 27.
  The list now holds bits 27 to 0.

* The first ECO run repaired the slew violations with the tool's routed repair, whose hold pass pads
  every endpoint that meets hold narrowly. It placed 336 hold buffers at 438 endpoints all over the
  design, although hold met its margin (cells added 2,130). The stage now repairs hold only where it
  misses its margin, and the same repair added one buffer.

Not checked
-----------

* The cone copy takes the whole cone and does not reuse gates of the start design that compute the
  same function, so it adds about 1,800 cells for a change of a few dozen gates.
* The testbench samples ahb_irq two hclk edges after reading ALARM, so it does not check the exact
  edge that the Caph-FXS interface (ahb_irq) states.
* Every alarm bit is read in IRQ_STATUS with its enable on and off, but across runs (oh_errors bits
  0 to 23, calswitch 24, backpressure 25, masks 26), and no check fails if a bit is never seen.
* The mutant of bit 27 of the FLUSHES counter survives in release 1.1 too (listed in
  ``signoff/pending``).
