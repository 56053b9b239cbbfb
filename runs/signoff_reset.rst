Reset-entry changes and their sign-off
======================================

After RTL freeze, a reading of the signed-off design found four faults (Caph-FXS design review,
rows 15 to 18): a transfer at the first hclk edge after hresetn was dropped with OKAY, the static
configuration could be written under running PHY logic, an hresetn-only power-up left ahb_irq
unknown, and one mutant of the FLUSHES counter survived. The RTL was changed at commits f945ced and
4a201f0, the outline was fixed at the freeze figures (commit 2128ba5), and the testbench gained the
first-edge, in-reset and window accesses that the interface now states.

The first layout of the changed RTL (same floorplan, same settings) came out below the frozen
margins. The sign-off's slack check on it read::

   func SS worst max 0.046200      (setup, the overhead CRC path on phy_clk)
   shift FF worst min 0.002697     (hold, scan_in[3] to u_core_stat.mask_ack/SI)

The ECO stage had passed the routed design on unchanged because nothing failed. It now repairs
whenever setup is under 45 ps or hold under 10 ps on the router's own extraction, which reads setup
about 8 ps worse and hold about 2 ps better than sign-off. On that layout the ECO took the router's
figures from +38.2 / +4.5 ps to +51.9 / +11.9 ps with no routing marker.

The bench then found that the AHB outputs were still forced in the first data phase after hresetn,
so a first-edge ERROR showed as OKAY and a lone second ERROR cycle (test=hreset). Commit 4a201f0
enabled them at the release. The chain-end check of check-floorplan took a row-buffer read
register for a synchronizer's first stage, because its walk went through the macro; it now stops
at macros (commit c2b55b4).

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` rebuilt everything from synthesis at commit
fc40b52 and renewed ``runs/signoff.csv``. Every own check passed and each bad case failed as it
must. The sign-off command gave::

   SIGNOFF PASS caph_fxs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_phy_blocks_per_cycle=8 synth_cells=37745 die_area_um2=21148 core_area_um2=19899
            cell_area_um2=7628.7 wire_length_um=3.6965e+05 power_mw=97.925 period_ns=1
            setup_slack_ns=0.073332 hold_slack_ns=0.011731 timed_endpoints=69434 exceptions=38
            excepted_endpoints=17341 max_delays_ns=6.28

.. list-table:: Before (run signoff_pass) and after (this run)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - signoff_pass
     - signoff_reset
   * - Worst setup, SS (func and capture)
     - +50.0 ps
     - +73.3 ps
   * - Worst hold, FF, func
     - +7.9 ps
     - +11.7 ps
   * - Worst hold, FF, shift
     - +6.1 ps
     - +11.7 ps
   * - Worst hold, FF, capture
     - +7.9 ps
     - +11.7 ps
   * - Skew at SS, core_clk / phy_clk (make check-clocks, extracted)
     - 31.8 / 26.5 ps
     - 39.2 / 34.8 ps
   * - Worst insertion delay (capture, core_clk, SS)
     - 300.6 ps
     - 312.4 ps
   * - Die, starting utilization
     - 165.942 x 127.440 um, 48.0%
     - the same (fixed), 48.0%
   * - Synthesized / placed cells
     - 37,376 / 46,117
     - 37,745 / 47,692 (sign-off's count, fill excluded)
   * - Static drop, power at TT
     - 2.10%, 97.8 mW
     - 2.10%, 97.9 mW
   * - Coverage, lines / branches
     - 99.6% / 99.2%
     - 99.6% / 99.2%
   * - Mutants caught, all / control
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20

The skew rose by about 8 ps in both fast domains on the new placement and stays under the 80 ps
limit. The survivor is still the FLUSHES bit 27 mutant (listed in ``signoff/pending``).

Not checked here: three of the new testbench checks (the accesses that may take either outcome,
ahb_rdata at 0 during hresetn and a mask write during hresetn being dropped) were not shown failing
on a bad input of their own. (They were later shown failing by three faults of the sign-off
configuration, in run eco1.)
