metal1: release 2.1, revision 3 in the metal layers of release 2.0
===================================================================

Run metal1 is release 2.1 as committed at 6649d5a: ``make metal1-final`` on release 2.0's final
database (build/compact/pnr/7_final.odb, rebuilt bit for bit), with the change list
eco/rev3/spare_changes.csv, then ``signoff run signoff/caph_fxs_metal1.toml --record``, which
passed with 30 checks::

   PASS  frozen       16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        72 of 72 items passed
   PASS  goals        10 of 10 items passed
   PASS  faults       3 of 3 items passed
   SIGNOFF PASS caph_fxs_metal1: 30 passed; not applicable: antenna, rebuilt, levels, record

The change list and the reasons for each spare are in the specification's section Revision 3. The
ECO stage found the thirteen changed registers' next-state gates by query and checked that the
list's outputs take over exactly their pins (the first hold buffer for the four synchronizer
stages 0 and for flag 2), that every listed spare was free and of its type, and routed::

   metal1: spare cells taken      23
   metal1: nets new, rerouted     23, 31
   metal1: nets with a branch     21
   metal1: old nets removed       12
   metal1: routing violations     0

The 31 nets routed anew are the 23 new nets, _30657_ (rdata_q[0]'s old next state, which moved
from the flop's D pin to a spare) and the seven clusters' tie nets. Twenty-one nets only gained a
pin and kept their wiring with a branch, among them _07759_ and _07761_, which keep their M5
wiring. The sign-off counts 64 nets rerouted, the 12 removed ones included.

Trial routes
------------

Three trial routes of the change list on release 2.0's final database (run metal1_trial, a scratch
copy of the stage) decided how the layers are held:

* The first held every touched net to M2 to M4. The three stage-1 outputs that run on M5
  (_07757_, _07759_, _07761_) were routed anew, and the sign-off's frozen check failed::

     fail layer/M5: 3 changes: _07757_ (VIA45 gone from 32.124 24.06), ...

  Its netlist passed the sign-off's equivalence with revision 3's synthesis, which confirmed the
  change list's logic.
* The second left those three unheld. They kept their wiring, but the branches of _07759_ and
  _07761_ towards clusters 60 and 53 took M5 and M6 (V4 and V5 changed).
* The third took those two signals with a spare beside each flop (an INVx2 and a BUFx2 in cluster
  54) onto new nets held to M2 to M4, and held the two nets to M5. The frozen check passed with
  16 of 16 items, which is the committed change list.

Spares taken and left
---------------------

From the stage's report (build/metal1/pnr/reports/metal1_regions.rpt):

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Region
     - NAND2
     - NOR2
     - INVx2
     - BUFx2
     - AOI21
     - OAI21
   * - Register block, taken / left
     - 6 / 30
     - 2 / 32
     - 4 / 28
     - 1 / 15
     - 2 / 14
     - 2 / 14
   * - West of the register block, taken / left
     - 0 / 42
     - 2 / 36
     - 2 / 32
     - 0 / 17
     - 2 / 15
     - 0 / 17
   * - Compactor strip, taken / left
     - 0 / 94
     - 0 / 100
     - 0 / 106
     - 0 / 53
     - 0 / 53
     - 0 / 53

No INVx4 or BUFx4 was taken; 1,009 of the 1,032 spare cells are left. The clusters that stand
further off than the nearest free spare of the same type: flag 1's AOI21 in cluster 60 (14.6 um
from the flag, against 10.0 um for cluster 53's, which flag 0 takes), the inverter of instance 1's
stage-1 output in cluster 54 (28.6 um from flag 1, beside its flop instead), and stage 1 of
instance 0 in cluster 37 (9.1 um against 6.4 um). The ID decode's two gates stand in cluster 38
beside the decode, 17 um from rdata_q[0].

Paths through the spares
------------------------

Slack at the D pin of each changed register, in the flow's timing on the extracted layout (report
metal1_paths.rpt). The sign-off reads setup at SS 16.8 ps above the flow on the worst of them.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Register
     - func SS setup
     - func FF hold
     - capture SS setup
     - capture FF hold
     - shift FF hold
   * - u_regs.rdata_q[0]
     - 595.3
     - 44.4
     - 595.3
     - 91.0
     - 56.2
   * - u_ovh.sts_failed[0], [1], [2], [3]
     - 87.8, 115.7, 58.0, 113.1
     - 45.3, 54.1, 60.1, 39.7
     - over 3,400
     - 45.3, 54.1, 60.1, 39.7
     - 45.3, 54.1, 60.1, 39.7
   * - IN_SERVICE stage 0, instances 0 to 3
     - 1,049.5 to 1,064.9
     - 215.9 to 219.2
     - over 1,049
     - untimed (crossing)
     - 25.7, 26.9, 21.4, 25.9
   * - IN_SERVICE stage 1, instances 0 to 3
     - 604.2 to 619.7
     - 32.1, 31.6, 39.2, 23.8
     - over 3,315
     - 32.1, 31.6, 39.2, 23.8
     - 32.1, 31.6, 39.2, 23.8

The worst is sts_failed[2], behind the CRC and lock logic, whose path runs through the AO332, the
inverter and the two NOR2 of cluster 53 and the hold buffer hold9377: 58.0 ps in the flow and
74.8 ps at sign-off against the goal of 45 ps. The 36 um wire of rev3_in_service1 lies on flag 1's
path from stage 1, which keeps 115.7 ps. The shortest hold, 21.4 ps in shift at instance 2's stage
0, is the crossing from the IN_SERVICE register through the NAND2 and the old chain of two hold
buffers, above the 12 ps guard.

Worst setup path of each clock
------------------------------

From the same report, func at SS in the flow's timing:

* core_clk, 112.5 ps: u_core_stat.row_read to u_core_stat.snapshot[31], the snapshot's load
  enable, unchanged from release 2.0.
* phy_clk, 58.0 ps: u_ovh.crc[2][9] through the CRC-16 check's XOR tree and the frame-valid terms to
  u_ovh.sts_failed[2], a path through the spares (release 2.0: 90.8 ps on the CRC paths).
* hclk, 1,039.7 ps: the hresetn port to u_regs.rdata_q[26], timed as an AHB input.

Masks
-----

``make mask-list`` compared release 2.0's and release 2.1's GDS layer by layer::

   mask list: V1 M2 V2 M3 V3 M4
   mask_list: PASS, 6 of 41 layers changed, 0 failing (101 s)

M1 kept its shapes, because the router reached every spare pin from M2 through V1. Every base
layer, V0, M5 to M9 and V4 to V8 are unchanged, as the sign-off's frozen check also found.
``make mask-list-bad`` (one cell moved by a site) failed on the base layers as it must.

Before and after
----------------

Sign-off figures of release 2.0 (run compact_c) and release 2.1 (run metal1).

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Setup at SS, func and capture
     - +105.8 ps
     - +74.8 ps
   * - Setup at TT and FF, func
     - +263.1, +319.0 ps
     - +263.1, +319.0 ps
   * - Setup in shift at SS
     - +3,010.9 ps
     - +2,985.5 ps
   * - Hold at FF, SS and TT, every mode
     - +14.1, +29.9, +20.9 ps
     - +14.1, +29.9, +20.9 ps
   * - Skew core_clk / phy_clk / hclk at SS (make check-clocks)
     - 39.5 / 31.9 / 5.2 ps
     - 39.5 / 31.9 / 5.2 ps
   * - Worst insertion delay (capture, core_clk, SS)
     - 314.9 ps
     - 314.9 ps
   * - Clock-pin slew at TT
     - 58.4 ps
     - 58.4 ps
   * - Power at TT on the workload
     - 96.22 mW
     - 95.86 mW
   * - Clock, sequential, combinational, macros
     - 5.17, 12.89, 4.32, 73.85 mW
     - 5.14, 12.69, 4.19, 73.84 mW
   * - Leakage
     - 1.451 mW
     - 1.451 mW
   * - Static IR drop
     - 2.52%
     - 2.51%
   * - SLVT share (make check-slvt)
     - 4.4%
     - 4.4%
   * - Placed cells, utilization
     - 47,939, 61.7%
     - 47,939, 61.7%
   * - Wire length, vias
     - 336,732 um, 493,162
     - 337,028 um, 493,355
   * - Cells added, removed, moved, resized
     - -
     - 0, 0, 0, 0

The power is that of each release's own bench workload run: revision 3's testbench patch changes
the bench's sequencing, so the activity differs slightly, and 0.36 mW less is not a saving of the
change. Leakage, which the spares set, is unchanged, since no cell was added.

Own checks
----------

On release 2.1's final layout every own check passed and each bad case failed as it must:
check-floorplan with the final items and the change list (15 items, spare cell pins "23 taken as
the change list gives") and its bad change list, check-clocks, check-slvt, occ-sim, scan-sim
through the 28 chains, xcheck after each reset sequence, and the mask list. The floorplan check's
placement items stand on release 2.0's placed design (make compact-check-floorplan).

Not run or not shown
--------------------

* The flag-0 rows of a write that swaps one fail cause for another were not seen in the design:
  both bits cross in the same cycle in simulation, and the bench's acceptance of such rows was
  shown only on throwaway copies of the RTL with longer synchronizers.
* The sign-off's antenna check reads "not applicable" (the kit has no antenna rules), as for
  release 2.0, and the finish stage's own antenna count was 0.
