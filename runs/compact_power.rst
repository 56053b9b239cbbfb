compact_power: the derivative's first sign-off, its guards and its clock power
==============================================================================

Run compact_b's layout (floorplan B, ``runs/compact_floorplan.rst``) was the derivative's first
routed layout. Its sign-off (``signoff run signoff/caph_fxs_compact.toml``, folder
``build/signoff/compact_b`` of that build) failed one goal and had no record row yet::

   FAIL  goals        5 of 6 items passed, 0 s
           fail power_mw: 96.974 (at most 96.5)
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL caph_fxs_compact (not signed off): 28 passed; failed: goals, record

Every other check passed, DRC and LVS of the layout with its 3,413 hold delay cells and 86 spare
clusters among them, with setup +97.7 ps and hold +11.8 ps, a drop of 2.52% and a clock-pin slew of
57.6 ps at TT.

Flow against sign-off
---------------------

The flow times setup at SS and hold at FF. The same layout, by mode and corner (ps)::

   check           flow (finish stage)   sign-off   sign-off less flow
   setup func SS          81.3              97.7          +16.4
   setup capture SS       81.3              97.7          +16.4
   hold func FF           12.1              11.8           -0.3
   hold capture FF        12.1              11.8           -0.3
   hold shift FF          12.1              11.8           -0.3

The sign-off also reads hold at SS (29.8) and TT (17.2) and setup at TT (241.5) and FF (306.6),
which the flow does not time and which are far from their bounds. The flow thus reads setup 16.4
ps low, as release 1.2's power stage found (16.7 ps), and hold 0.3 ps high. The derivative's ECO
stage now keeps setup at 30 ps (45 ps at sign-off, the goal, less the 16.4 ps that the flow reads
low, rounded up) and hold at 12 ps (10 ps, the 0.3 ps, and 1.7 ps for layouts whose gap is wider,
since release 1.0's first layout read shift hold 3.9 ps lower at sign-off than in the flow). Both
are in ``flow/plans/compact.tcl``.

Where the power went
--------------------

``scripts/power_report.py`` on the sign-off's power tables of release 1.2 (run power1) and of
this layout gives 23.13 mW of standard-cell power against 22.24 mW. Registers, logic and repair
buffers differ by less than 0.15 mW each; the clock network took 0.62 mW more (5.84 against 5.22
mW), nearly all in its LVT buffers (507 cells, 3.58 mW, against 399 cells, 2.91 mW). Release 1.2
built its tree in SLVT and only then moved the leaves to LVT; built in LVT from the start, the
tree builder picked larger leaves (131 BUFx12f and 52 BUFx8 against 70 and 13), and the gate copies
for 16 registers gave 410 copies against release 1.0's 345, which the branch balancing then met
with 53 driver copies against 2.

Trials
------

Each trial ran the whole flow in a scratch build with one change, and
``scripts/layout_power.tcl`` priced its final layout on the workload activity of the sign-off
above (layout standard-cell and macro power, without the limits' macro figure; 73.14 mW for
compact_b against the sign-off's 73.27 mW)::

   trial  change                                   total mW  clock  gates  hold   flow setup  flow hold
   b      (compact_b)                                73.140  4.417  1.531  0.361     81.3       12.1
   v1     leaf buffers BUFx4 and BUFx6f only         73.012  4.204  1.569  0.382     67.0       12.3
   v2     gate copies of 20 registers                72.733  4.073  1.486  0.309     86.6       10.1
   v3     both                                       72.381  3.711  1.496  0.363     90.8       12.3
   v6     both, and no hold margin at the tree       72.373  3.712  1.496  0.341     92.9       12.8

Both changes were taken (v3): 0.76 mW less, which puts the sign-off near 96.2 mW. v6 gained
another 0.01 mW only, so the tree stage keeps its hold margin. LVT gates of 20 registers are what
release 1.2 kept in SLVT in 36 places for the clock-pin slew; here the tree builder drives them
from the start, and the sign-off's clock and electrical checks of run compact_c judge them.

What was not run
----------------

The trials were priced on another layout's activity; new nets take propagated activity. Only run
compact_c's sign-off gives the derivative's power.
