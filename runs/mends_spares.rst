mends_spares: revision 3's corrections in release 4.0 through its spare cells
==============================================================================

Release 4.0's new layout with revision 3's corrections (run mends) missed the power goal
(105.67 mW against 105.6 mW) and the capture insertion delay at SS (352.6 ps against 350 ps), and
the attempts that run mends records all stayed inside a new layout. This run takes the corrections
into the routed design of release 4.0's signed-off layout instead, through its spare cells, as
release 2.1 took revision 3 into release 2.0's.

The laid-out design
-------------------

make now synthesizes release 4.0's layout from revision 3's RTL before the corrections
(``build/banked/base``: release 1.1's copy with ``eco/rev3/revision3_rtl.patch`` and the banked
wrapper) and lays it out with release 4.0's settings as they were at its release
(``flow/plans/banked.tcl`` without the three entries of run mends). The synthesis of the corrected
RTL (``build/banked/synth``) stays the sign-off's reference. In the working build, the netlist of
the laid-out synthesis and the DEF of every stage from the floorplan to the ECO stage had the
SHA-256 of the files of release 4.0's layout before the corrections (run banked_c), kept from a
build of commit fa438b9.

The change list
---------------

``eco/banked/spare_changes.csv`` takes 12 spares in three clusters and moves seven input pins of
existing gates. The gates were found by tracing the three corrected functions back from the
registers in the laid-out netlist:

* Lane select (cluster 36, below the row buffer's west end). The netlist steers each lane
  from an AO32 or AO33 term that ANDs the hit with found_select (group_at of the two offsets of that
  lane, ORed). The rotation register's next-state logic already holds the earliest offset: the
  inverse of lane 1's term (an OA21), and lane 2's and lane 3's terms ANDed with member mode off.
  Lane 2's and lane 3's hit terms move onto those nets, an INVx2 gives lane 1's, and a NOR2, a
  NAND2 and an INVx2 give lane 0's as "none of lanes 1 to 3", since the four are one-hot.
* Loss rule (cluster 32, beside the alignment counter at the register block's west edge). Two NOR2s of the inverted frame starts and
  a NAND2 give "not all four", an AOI21 with its third input left on the tie gives "not (member mode
  and any frame start)", and a NAND2 of the two gives the whole group, which takes the counter's
  input in place of any frame start.
* SNAPSHOT response (cluster 16, in the register block). A NOR2 of the PHY domain's two
  down terms, a NAND2 with snapshot_failed inverted and a NOR2 with the core domain's down term give
  "neither failed nor a domain down", which takes the data phase's input in place of snapshot_failed
  inverted.

``eco/banked/spare_registers.txt`` names the 544 registers whose next state may change (the lanes'
data, starts and pads, the alignment counter and realign, and the data phase's state bit 2,
HREADYOUT and HRESP). A first list took the frame start of one instance, the member mode and the
PHY domain's down term from nets routed up to M6 and M7; the stage stopped, since it holds a net
that gains a pin to M5, and the list takes inverted copies and the down term's two inputs instead.

The stage
---------

``flow/spare_eco.tcl`` is release 2.1's ECO stage with its register list and report names read
from the environment; release 2.1 rebuilt with it gave the same DEF, netlist, SPEF and reports
as before. ``make banked-final`` ran it after the ECO stage::

   mends: 544 registers may change their next state
   mends: _48036_ (NAND2x1_ASAP7_75t_R) drives nothing now
   mends: _48047_ (INVx1_ASAP7_75t_R) drives nothing now
   mends: 12 new nets, 9 nets lost a pin (2 removed), 11 nets gained one
   mends: _38604_, net3282 keep their wiring up to M5
   mends: routing violations     0
   mends: worst setup, SS        138.7 ps
   mends: worst hold, FF         14.2 ps

A comparison of the final DEF with run banked_c's (a scratch script, not committed) found the
COMPONENTS and SPECIALNETS sections equal and 32 nets changed: the 12 new ones, the 2 removed, the
15 that lost or gained a pin and the three clusters' tie nets. No clock net changed. The
floorplan check's spare items on the final layout passed with the change list ("12 taken as the
change list gives"), and failed on a copy of the list with one input on another net::

   FAIL spare cell pins: ['spare_16_3_nor2x1/B is on _31624_, not on _31622_']

A scratch equivalence run of the stage's netlist against the corrected RTL
(``tools/eqcheck.sh`` on ``6_mends.v``) ended without an answer after 13 minutes: the netlist after
the clock tree has gate copies without partners, which is why the project compares the placed
netlist. The sign-off's own comparison of the final netlist with the corrected synthesis passed.

Clocks and sign-off
-------------------

``make banked-check-clocks`` passed in every mode and corner, with the figures of run banked_c::

   func     ss  core_clk    6674   20    257.0    278.5    315.7    58.8 setup      140.9        0.0
   capture  ss  core_clk    6674   20    289.6    311.1    348.3    58.8 setup      137.8        0.0
   capture  ss  phy_clk     3594   18    227.0    255.5    296.2    69.2 setup      196.7        0.0

The first ``signoff run signoff/caph_fxs_banked.toml --record`` passed 29 checks and failed only
the goals, on the pending row of the power goal, which nothing failed under any more::

   fail pending/power_mw: nothing fails under the pending row caph_fxs_banked:goals:power_mw: remove the row
   figures: power_mw=105.54 setup_slack_ns=0.14107 hold_slack_ns=0.01372 synth_cells=38778

With that row and the clock check's row taken out of ``signoff/pending``, the same command gave
SIGNOFF PASS::

   PASS  equiv        6 of 6 items passed
         (10831 of 10831 registers' next states proved equal to the synthesised netlist)
   PASS  clocks       24 of 24 items passed
   PASS  goals        6 of 6 items passed
   PASS  faults       6 of 6 items passed
   SIGNOFF PASS caph_fxs_banked: 30 passed; not applicable: frozen, antenna, levels, record
   figures: die_area_um2=25233 power_mw=105.54 setup_slack_ns=0.14107 hold_slack_ns=0.01372
            synth_cells=38778 wire_length_um=4.1727e+05

Setup, hold, power, drop and the port items are run banked_c's; the wire grew by 140 um. The
mutation run caught 29 of 30 (96.7%), all but the flush counter's bit 27. Every own check passed on
the final layout with its bad case failing (``make`` of each with ``BANKED_CHECK_VARS``, as ``make
signoff`` runs them): floorplan and its spare and scan items on the final layout, clocks (skew 58.8 /
69.2 / 4.8 ps, insertion 348.3 ps) with the late-macro case, SLVT 3.8%, OCC, scan through every
chain, resets, scan-enable arrival (1,037.1 ps against 2.0 ns) and the unit's own power (59.34 mW
against 72.2 mW).

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit bc2681c, with an empty HOME and an empty build folder,
passed in 908 s with nothing else running. Release 4.0's flow there synthesizes the sources before
the corrections and compares the placed netlist with them; the five configurations' lock, design,
bench, coverage and mutant checks run on the corrected sources.

The release run of this state from a fresh clone is run release_mends.
