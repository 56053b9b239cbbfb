Runs
====

Each row is one run of the flow from a committed state. Slack is setup slack at SS (0.63 V,
100 C) with 5% derates and the setup uncertainties, ideal clocks before the clock tree. Area is the
placed standard-cell and macro area. A dash means that the run did not reach the stage that gives
the figure. The derivative's trials compact_a, compact_d and compact_e ran the committed stage
scripts with a copy of its settings file that differs in the line that the row names.

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 18 10 8 8 8 10

   * - Run
     - Stage reached
     - ACC_DEPTH
     - WNS core / phy / hclk (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - synth_trial (15)
     - synthesis
     - 15
     - +47.7 / +31.6 / +659.4
     - 0
     - -
     - -
     - -
     - 7,868
   * - synth_trial (23)
     - synthesis
     - 23
     - -13.7 / +24.0 / +657.5
     - -81.9
     - -
     - -
     - -
     - 8,587
   * - place_first
     - placement
     - 23
     - +110.9 / +91.0 / +1115.7
     - 0
     - -
     - -
     - -
     - 9,816
   * - cts_first
     - clock tree
     - 23
     - +77.8 / +66.5 / +1113.2
     - 0
     - +7.8
     - -
     - -
     - 10,245
   * - route_first
     - final views
     - 23
     - +50.5 / +49.0 / +979.9
     - 0
     - +6.8
     - 0
     - 0
     - 10,362

   * - signoff_pass
     - final views
     - 23
     - +161.0 / +41.0 / +977.9
     - 0
     - +7.5
     - 0
     - 0
     - 10,354
   * - signoff_reset
     - final views
     - 23
     - +99.9 / +56.7 / +1074.3
     - 0
     - +12.2
     - 0
     - 0
     - 10,435

   * - eco1 (release 1.1)
     - final views
     - 23
     - +99.2 / +57.0 / +680.3
     - 0
     - +12.2
     - 0
     - 0
     - 10,510
   * - power1 (release 1.2)
     - final views
     - 23
     - +48.9 / +48.0 / +560.4
     - 0
     - +12.1
     - 0
     - 0
     - 10,280
   * - compact_a (2.0, strip bound 50%)
     - global route
     - 23
     - +77.0 / +70.4 / +988.6
     - 0
     - +6.3
     - 0
     - -
     - 10,316
   * - compact_b (2.0, strip bound 70%)
     - final views
     - 23
     - +105.2 / +81.3 / +1018.8
     - 0
     - +12.1
     - 0
     - 0
     - 10,407
   * - compact_d (2.0, strip bound 80%)
     - global route
     - 23
     - +116.1 / +75.7 / +978.2
     - 0
     - +10.3
     - 0
     - -
     - 10,294
   * - compact_e (2.0, M6 reserve 20%)
     - global route
     - 23
     - +104.2 / +72.6 / +1019.3
     - 0
     - +10.0
     - 0
     - -
     - 10,306
   * - compact_c (release 2.0)
     - final views
     - 23
     - +112.5 / +90.8 / +1049.4
     - 0
     - +14.6
     - 0
     - 0
     - 10,372
   * - metal1_trial (three routes)
     - ECO route
     - 23
     - +112.5 / +53.9 to +58.0 / +1039.7 (flow, extracted)
     - 0
     - +14.6
     - 0
     - 0
     - 10,372
   * - metal1 (release 2.1)
     - final views
     - 23
     - +112.5 / +58.0 / +1039.7
     - 0
     - +14.6
     - 0
     - 0
     - 10,372
   * - fast_trial (3.0, release 1.0's outline)
     - placement
     - 23
     - +49.3 / +156.9 / +759.4 (core_clk at 833 ps)
     - 0
     - -
     - -
     - -
     - 9,880
   * - fast_trial_copies (3.0, RTL change)
     - placement
     - 23
     - +70.5 / +244.4 / +667.7
     - 0
     - -
     - -
     - -
     - 10,030
   * - fast_a (3.0, first layout)
     - final views
     - 23
     - +60.9 / +88.9 / +585.4
     - 0
     - +16.1
     - 0
     - 0
     - 10,415
   * - fast_b (release 3.0)
     - final views
     - 23
     - +56.2 / +234.5 / +684.2
     - 0
     - +15.7
     - 0
     - 0
     - 10,470
   * - banked_synth (4.0)
     - synthesis
     - 23
     - -229.6 / - / -
     - -
     - -
     - -
     - -
     - 10,337
   * - banked_a (4.0, first layout)
     - final views
     - 23
     - +129.4 / +103.1 / +656.6
     - 0
     - +15.4
     - 0
     - 0
     - 12,447
   * - banked_b (4.0, SLVT leaves)
     - final views
     - 23
     - +151.2 / +199.5 / +734.5
     - 0
     - +13.9
     - 0
     - 0
     - 12,395
   * - banked_c (release 4.0)
     - final views
     - 23
     - +141.9 / +196.7 / +701.2
     - 0
     - +14.2
     - 0
     - 0
     - 12,399
   * - mends_metal1 (2.1, corrections)
     - final views
     - 23
     - +112.5 / +58.1 / +1039.0
     - 0
     - +14.6
     - 0
     - 0
     - 10,372
   * - mends_fast_a (3.0, first layout)
     - final views
     - 23
     - +43.7 (worst of the three)
     - 0
     - +14.8
     - 0
     - 0
     - 10,543
   * - mends_fast (3.0, bypass cells and clock pins)
     - final views
     - 23
     - +37.7 / +203.1 / +698.2
     - 0
     - +15.3
     - 0
     - 0
     - 10,592
   * - mends_banked_a (4.0, first layout)
     - final views
     - 23
     - +148.7 (worst of the three)
     - 0
     - +12.4
     - 0
     - 0
     - 12,480
   * - mends_banked_b (4.0, power recovery)
     - power stage
     - 23
     - +7.2 (worst of the three)
     - 0
     - +12.1
     - 0
     - 0
     - -
   * - mends_banked_c (4.0, placement without sizing)
     - final views
     - 23
     - +65.1 / +30.7 / +617.1
     - 0
     - +14.7
     - 0
     - 0
     - 12,415
   * - mends_banked_d (4.0, recovery repair to 15 ps)
     - final views
     - 23
     - +65.1 / +16.0 / +617.2
     - 0
     - +14.7
     - 0
     - 0
     - 12,416
   * - mends_banked_e (4.0, sizing, repair to 15 ps)
     - final views
     - 23
     - +28.8 / +15.4 / +646.1
     - 0
     - +15.7
     - 0
     - 0
     - 12,495
   * - mends_banked (4.0, c with test controls kept and clock pins)
     - final views
     - 23
     - +45.9 / +30.8 / +612.6
     - 0
     - +15.9
     - 0
     - 0
     - 12,419
   * - mends_spares (4.0, corrections through spares on banked_c's layout)
     - final views
     - 23
     - +141.9 / +196.7 / +700.9
     - 0
     - +14.2
     - 0
     - 0
     - 12,399

Records
-------

* release_mends.rst: the release run of the seven releases with revision 3's corrections, a
  clean-clone sign-off of commit 5ac3720 with every own check and the views of all seven read back.

* mends_spares.rst: revision 3's corrections in release 4.0 through 12 spare cells on the layout of
  its first sign-off, the change list and the stage shared with release 2.1, and the sign-off.

* mends.rst: revision 3's corrections in releases 2.1, 3.0 and 4.0, with the tests that catch each
  defect, release 2.1's nine more spares, release 3.0's reset bypass cells and clock-pin stage, and
  release 4.0's power trials, its power recovery stage and its clock-pin stage.

* port_items.rst: the clocks check alone on the rebuilt final layouts of releases 3.0 and 4.0, with
  the port items of each clock, mode and corner and their allowances.

* release_4_0.rst: the release run of release 4.0, a clean-clone sign-off of the seven releases with
  the grown testbench, the release bars on release 4.0, the views of all seven read back, and the
  port items of each release's clocks check against their allowances.

* banked_c.rst: release 4.0's layout and sign-off, the bank clock gates' effect on the macros'
  power, the worst path of each clock and through a bank mux, and the figures against releases 2.1
  and 1.2.

* banked_b.rst: SLVT clock leaves, and the late capture registers of the west channels that set the
  insertion in capture.

* banked_a.rst: release 4.0's first layout, with the 64-word macro's derate and LVT clock leaves that
  missed skew and insertion.

* banked_floorplan.rst: release 4.0's freeze synthesis, outline and drop estimate by layer group.

* fast_b.rst: release 3.0, the 1.2 GHz grade signed off, with the worst path of each clock, its power
  by clock domain against the budget and the figures against releases 2.1 and 1.2.

* fast_a.rst: the grade's first routed layout and sign-off, whose spare cells fell under their share
  of the final cells.

* fast_floorplan.rst: the grade's power budget by clock domain, its outline and spare grids, and the
  domain-placed drop estimate with its calibration on release 2.1, which set the M7 pitch.

* fast_trial.rst: the grade's first synthesis at 833 ps placed on release 1.0's outline, its failing
  path classes and the RTL change that halved the accumulator's fan-out.

* release_3_0.rst: the release run of release 3.0, a clean-clone sign-off of the six releases.

* metal1.rst: release 2.1, revision 3 made through 23 of release 2.0's spare cells in M2 to M4,
  with the trial routes that set how the layers are held, the paths through the spares, the masks
  and the figures against release 2.0.

* compact_floorplan.rst: the derivative's floorplans (compact_a, compact_b), the M6 demand over
  the band (compact_d, compact_e) and the drop at other bump phases (compact_bumps).

* compact_power.rst: the derivative's first sign-off, the comparison of the flow's timing with the
  sign-off's that set its guards, and the clock-tree trials that brought its power under the goal.

* compact_c.rst: release 2.0's signed-off layout, with the clock-pin slew step and the figures
  against release 1.2.

* release_2_0.rst: the release run of release 2.0, a clean-clone sign-off of the four releases.

* release_2_1.rst: the release run of release 2.1, a clean-clone sign-off of the five releases.

* power1.rst: release 1.2's power recovery on release 1.1's routed database, with the diagnosis of
  release 1.1's power, the stage, the figures before and after, and what failed on the way.

* release_1_2.rst: the release run of release 1.2, a clean-clone sign-off of the three releases
  with their record checks and the release bars on commit 6025f68.

* eco1.rst: revision 2 as an ECO on release 1.0's routed database, with the cone estimate, the
  frozen figures, both sign-offs and the figures before and after.

* release_1_1.rst: the release run of release 1.1, a clean-clone sign-off of both releases with
  their record checks and the release bars on commit 968edb1.

* release_1_0.rst: the release run, a clean-clone sign-off with the record check and the release
  bars on commit a6210df.

* signoff_reset.rst: the reset-entry and static-configuration changes after RTL freeze, the ECO to
  the closure margins and the sign-off that passed on them, with signoff.csv renewed.

* signoff_pass.rst: the OCC register buffer and the balanced tree branches, the routed design and
  the first full sign-off that passed, with its figures recorded in signoff.csv.

* signoff_first.rst: the first full sign-off on the routed design, which failed only clocks (the OCC
  control registers have no tree) and record.

* synth_trial.rst: the trial synthesis at both accumulator depths, which chose 23.
* place_first.rst: the first placement on the designed floorplan, and the scan-input constraint
  that it needed.
* cts_first.rst: the first clock trees, with the clock gates copied per cluster of registers and
  the macros hung on the register tree.
* route_first.rst: the first routing, with the layer reserves, the row-buffer pin positions, the
  port buffers and the test control trees that routing and sign-off needed.
* views_readback.rst: the hand-off views read back in the open tools, with the model arcs against
  the routed block and the constraint warnings that remain.
