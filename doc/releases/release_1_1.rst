Release 1.1
===========

Release 1.1 makes revision 2 of the register block. It adds the read-only IRQ_STATUS register at
0x04C (ALARM AND IRQ_ENABLE), and ID reads 0x4658_5302. The release is an ECO on release 1.0's
routed database, which stays as it is and still signs off.

The RTL and testbench changes are the patches in ``eco/``, which make applies to a copy under
``build/eco1/src``. The ECO stage, ``flow/eco1.tcl``, copies the fan-in cones of the 33 changed
registers from the patched netlist into release 1.0's final database and removes the 739 gates of
their old cones that then drive nothing. It places the new cells with every start cell locked,
reroutes the changed nets and repairs to the closure margins. It moves no placed cell and adds no
register, port or clock, so the pins, scan chains and clock trees are release 1.0's.

.. figure:: ../images/caph_fxs_eco1.png
   :alt: Release 1.1 layout with the ECO's cells

   Release 1.1's final layout (``make eco1-picture``), with the register block in red and the 1,793
   cells that the ECO copied from the patched cones in green.

Sign-off
--------

Release 1.1 has its own sign-off, ``signoff/caph_fxs_eco1.toml``, with the same limits, modes and
corners. It checks the patched RTL and testbench, proves the layout equal to the patched netlist,
and freezes ports, pins, pin order, outline, placement and clock tree against release 1.0's routed
design. In run eco1 both sign-offs gave SIGNOFF PASS, and every own check passed on both final
layouts.

Release 1.1 is commit 968edb1. A fresh clone of it with an empty build folder rebuilt both releases
with ``make signoff`` in 45 minutes, and both sign-offs passed with their record checks. Every own
check passed on both layouts with its bad case failing, ``signoff run --release`` passed on both,
and the views of both were read back (run release_1_1).

.. list-table::
   :header-rows: 1
   :widths: 36 36 28

   * - ECO figure
     - Goal
     - Measured (run eco1)
   * - Cells moved
     - 0
     - 0
   * - Cells added
     - at most 3,586 (twice the 1,793 cells of the patched cones)
     - 1,794
   * - Cells removed
     - at most 3,586
     - 739
   * - Cells resized
     - listed under the frozen table's exceptions
     - 0
   * - Worst setup and hold, every mode and corner
     - 45 ps, 10 ps
     - +73.7 ps, +11.7 ps

Building release 1.1
--------------------

``make eco1-final`` builds release 1.1's final design in ``build/eco1/pnr`` from release 1.0's, and
``signoff run signoff/caph_fxs_eco1.toml`` judges it. After a change to the ECO stage, you renew the
frozen table of release 1.1's sign-off from the ECO's removed gates with ``make eco1-frozen``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - What it does
   * - ``make eco1-src``, ``eco1-synth``, ``eco1-bench``
     - Release 1.1's patched copy, its synthesis and its testbench runs
   * - ``make eco1``, ``eco1-final``, ``eco1-views``, ``eco1-picture``
     - Release 1.1's ECO stage, its final views, its hand-off views and its picture
   * - ``make eco1-frozen``
     - Renews the frozen table of release 1.1's sign-off from the ECO's removed gates

Open points
-----------

* The release 1.1 ECO copies whole cones, about 1,800 cells for a change of a few dozen gates.
