# Caph-FXS release 2.1 sign-off configuration: revision 3 as a metal-only ECO on release 2.0

include = ["signoff/caph_fxs.limits.toml", "signoff/caph_fxs.common.toml", "signoff/caph_fxs.grade.toml", "signoff/caph_fxs_compact.power_feed.toml"]
design = "build/metal1/src/design.json"
patience = 3

[vars]
synth_dir = "build/metal1/synth"
pnr_dir = "build/metal1/pnr"

# The synthesis of revision 3 with release 1.0's settings is the equivalence's reference
# and is not laid out
[files]
synth = "$synth_dir/caph_fxs.v"
def = "$pnr_dir/7_final.def"
gds = "$pnr_dir/7_final.gds"

# Release 2.0's base layers are the next chip's: the ECO rewires spare cells in the
# metal layers that the specification lets it change
[frozen]
start = "build/compact/pnr/7_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "revision 3 is made in the metal layers only, through release 2.0's spare cells, so its cells, their places, the fill and the clock trees stay as release 2.0 has them, and M5 to M9 and the vias above M4 keep their shapes"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Release 2.0's outline and power target
[[goal]]
figure = "die_area_um2"
max = 17976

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
files = ["build/metal1/src/tb/fxs_model_pkg.sv", "build/metal1/src/tb/caph_fxs_capture_tb.sv"]
plusargs = ["+test=core", "+test=phy"]

# An instance out of service must be failed, which the patched testbench must catch
[[fault]]
patch = "tests/faults/metal1_in_service_not_failed.patch"
build = "make metal1-src"
fails = "bench"

# The IN_SERVICE synchronizers must reset to 1
[[fault]]
patch = "tests/faults/metal1_sync_reset_zero.patch"
build = "make metal1-src"
fails = "bench"

# ID must read revision 3's value
[[fault]]
patch = "tests/faults/metal1_id_revision2.patch"
build = "make metal1-src"
fails = "bench"

# The testbench must catch each of the three mends taken back: the earliest of two frame-start
# groups, the loss rule in 400G mode and the SNAPSHOT response after a reset
[[fault]]
patch = "tests/faults/rev3_search_or_offsets.patch"
build = "make metal1-src"
fails = "bench"

[[fault]]
patch = "tests/faults/rev3_loss_rule_any_start.patch"
build = "make metal1-src"
fails = "bench"

[[fault]]
patch = "tests/faults/rev3_snapshot_response_late.patch"
build = "make metal1-src"
fails = "bench"
