# Caph-FXS release 3.0 sign-off configuration: the 1.2 GHz speed grade of revision 3

include = ["signoff/caph_fxs_fast.limits.toml", "signoff/caph_fxs.common.toml", "signoff/caph_fxs_fast.power_feed.toml"]
design = "build/fast/src/design.json"
patience = 3

[vars]
synth_dir = "build/fast/synth"
pnr_dir = "build/fast/pnr"

[files]
synth = "$synth_dir/caph_fxs.v"
def = "$pnr_dir/7_final.def"
gds = "$pnr_dir/7_final.gds"

# The grade's modes read core_clk's period of 833 ps, and the reset bound with it, from
# the constraints' variable
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_CLK_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_CLK_PERIOD_PS = "833" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { CORE_CLK_PERIOD_PS = "833" }

# The workload runs at the grade's period
[power]
workload = "test=workload,period_ns=0.833"

# The committed feed points are those that the grade's floorplan writes under its bumps
[[rebuilt]]
committed = "signoff/caph_fxs_fast.power_feed.toml"
built = "build/fast/pnr/power_feed.toml"

# Outline of the grade's freeze synthesis at 48% and 1.3 to 1 (Caph-FXS specification,
# Speed grade)
[[goal]]
figure = "die_area_um2"
max = 21588

# Release 2.1's power by clock domain with core_clk's part at 1.2 times, the faster
# repair's cost and 2 mW (Caph-FXS specification, Speed grade)
[[goal]]
figure = "power_mw"
max = 107.5

[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.010

# Capture mode at the ports, on the patched testbench at the grade's period
[[extra_bench]]
top = "caph_fxs_capture_tb"
files = ["build/fast/src/tb/fxs_model_pkg.sv", "build/fast/src/tb/caph_fxs_capture_tb.sv"]
plusargs = ["+test=core +period_ns=0.833", "+test=phy +period_ns=0.833"]

# Revision 3's faults, planted in its patch, which the grade's sources carry
# An instance out of service must be failed
[[fault]]
patch = "tests/faults/metal1_in_service_not_failed.patch"
build = "make fast-src"
fails = "bench"

# The IN_SERVICE synchronizers must reset to 1
[[fault]]
patch = "tests/faults/metal1_sync_reset_zero.patch"
build = "make fast-src"
fails = "bench"

# ID must read revision 3's value
[[fault]]
patch = "tests/faults/metal1_id_revision2.patch"
build = "make fast-src"
fails = "bench"

# The testbench must catch each of the three mends taken back: the earliest of two frame-start
# groups, the loss rule in 400G mode and the SNAPSHOT response after a reset
[[fault]]
patch = "tests/faults/rev3_search_or_offsets.patch"
build = "make fast-src"
fails = "bench"

[[fault]]
patch = "tests/faults/rev3_loss_rule_any_start.patch"
build = "make fast-src"
fails = "bench"

[[fault]]
patch = "tests/faults/rev3_snapshot_response_late.patch"
build = "make fast-src"
fails = "bench"
