# Caph-FXS release 1.1 sign-off configuration: the revision 2 ECO

include = ["signoff/caph_fxs.limits.toml", "signoff/caph_fxs.common.toml", "signoff/caph_fxs.grade.toml", "signoff/caph_fxs.power_feed.toml", "signoff/caph_fxs_eco1.frozen.toml"]
design = "build/eco1/src/design.json"
patience = 3

[vars]
synth_dir = "build/eco1/synth"
pnr_dir = "build/eco1/pnr"

[files]
synth = "$synth_dir/caph_fxs.v"
def = "$pnr_dir/7_final.def"
gds = "$pnr_dir/7_final.gds"

# The committed frozen table is the one that the ECO stage's removed gates give
[[rebuilt]]
committed = "signoff/caph_fxs_eco1.frozen.toml"
built = "build/eco1/pnr/frozen.toml"

# ECO targets
# The cone estimate is the cell count of the changed registers' fan-in cones in the
# patched netlist, as the ECO stage reports it (1,793 cells).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 3586

[[goal]]
figure = "cells_removed"
max = 3586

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

# IRQ_STATUS reads ALARM OR IRQ_ENABLE, which the patched testbench must catch
[[fault]]
patch = "tests/faults/eco1_irq_status_and.patch"
build = "make eco1-src"
fails = "bench"
