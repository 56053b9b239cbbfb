# Caph-FXS release 2.0 sign-off configuration: the compact derivative of revision 2

include = ["signoff/caph_fxs.limits.toml", "signoff/caph_fxs.common.toml", "signoff/caph_fxs.grade.toml", "signoff/caph_fxs_compact.power_feed.toml"]
design = "build/eco1/src/design.json"
patience = 3

[vars]
synth_dir = "build/compact/synth"
pnr_dir = "build/compact/pnr"

[files]
synth = "$synth_dir/caph_fxs.v"
def = "$pnr_dir/7_final.def"
gds = "$pnr_dir/7_final.gds"

# The committed feed points are those that the derivative's floorplan writes under its bumps
[[rebuilt]]
committed = "signoff/caph_fxs_compact.power_feed.toml"
built = "build/compact/pnr/power_feed.toml"

# 85% of release 1.0's die of 21,148 um2
[[goal]]
figure = "die_area_um2"
max = 17976

# Release 1.2's power target
[[goal]]
figure = "power_mw"
max = 96.5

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
