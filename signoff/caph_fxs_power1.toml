# Caph-FXS release 1.2 sign-off configuration: power recovery on release 1.1

include = ["signoff/caph_fxs.limits.toml", "signoff/caph_fxs.common.toml", "signoff/caph_fxs.grade.toml", "signoff/caph_fxs.power_feed.toml", "signoff/caph_fxs_power1.frozen.toml"]
design = "build/eco1/src/design.json"
patience = 3

[vars]
synth_dir = "build/eco1/synth"
pnr_dir = "build/power1/pnr"

# Release 1.2 has release 1.1's function: the equivalence check compares its final
# netlist with release 1.1's synthesized netlist of revision 2
[files]
synth = "$synth_dir/caph_fxs.v"
def = "$pnr_dir/7_final.def"
gds = "$pnr_dir/7_final.gds"

# The committed frozen table is the one that the power stage's removed buffers give
[[rebuilt]]
committed = "signoff/caph_fxs_power1.frozen.toml"
built = "build/power1/pnr/frozen.toml"

# Power target: release 1.1's 97.69 mW at TT on the workload (run release_1_1), less 5%
# of its 23.8 mW of standard-cell power. The macros' own 50.2 mW and the limits' macro
# figure of 23.7 mW are the same in both releases.
[[goal]]
figure = "power_mw"
max = 96.5

[[goal]]
figure = "cells_moved"
max = 0

# Release 1.0's closure margins
[[goal]]
figure = "setup_slack_ns"
min = 0.045

[[goal]]
figure = "hold_slack_ns"
min = 0.010

# Capture mode at the ports, on the patched testbench
[[extra_bench]]
top = "caph_fxs_capture_tb"
files = ["build/eco1/src/tb/fxs_model_pkg.sv", "build/eco1/src/tb/caph_fxs_capture_tb.sv"]
plusargs = ["+test=core", "+test=phy"]
