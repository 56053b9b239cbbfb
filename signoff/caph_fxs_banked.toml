# Caph-FXS release 4.0 sign-off configuration: revision 3 with 64-word register files

include = ["signoff/caph_fxs_banked.limits.toml", "signoff/caph_fxs.common.toml", "signoff/caph_fxs_banked.power_feed.toml"]
design = "build/banked/src/design.json"
patience = 3

[vars]
synth_dir = "build/banked/synth"
pnr_dir = "build/banked/pnr"

[files]
synth = "$synth_dir/caph_fxs.v"
def = "$pnr_dir/7_final.def"
gds = "$pnr_dir/7_final.gds"

# The modes derate the 64-word macro's typical-only view, which the constraints read
# from ROW_MACRO
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { ROW_MACRO = "fakeregfile_64x64" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { ROW_MACRO = "fakeregfile_64x64" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { ROW_MACRO = "fakeregfile_64x64" }

[power]
workload = "test=workload"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/banked/fakeregfile_64x64.sv"]

# The committed feed points are those that the derivative's floorplan writes under its bumps
[[rebuilt]]
committed = "signoff/caph_fxs_banked.power_feed.toml"
built = "build/banked/pnr/power_feed.toml"

# Outline of the derivative's freeze synthesis at 48% and 1.3 to 1 (Caph-FXS specification,
# 64-word register files)
[[goal]]
figure = "die_area_um2"
max = 25234

# Release 2.1's power by clock domain with the gated banks, the bank logic, the limits' macro
# figure of 46.2 mW and 2 mW (Caph-FXS specification, 64-word register files)
[[goal]]
figure = "power_mw"
max = 105.6

[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.010

# Capture mode at the ports, on revision 3's testbench
[[extra_bench]]
top = "caph_fxs_capture_tb"
files = ["build/banked/src/tb/fxs_model_pkg.sv", "build/banked/src/tb/caph_fxs_capture_tb.sv"]
plusargs = ["+test=core", "+test=phy"]

# Revision 3's faults, planted in its patch, which the derivative's sources carry
# An instance out of service must be failed
[[fault]]
patch = "tests/faults/metal1_in_service_not_failed.patch"
build = "make banked-src"
fails = "bench"

# The IN_SERVICE synchronizers must reset to 1
[[fault]]
patch = "tests/faults/metal1_sync_reset_zero.patch"
build = "make banked-src"
fails = "bench"

# ID must read revision 3's value
[[fault]]
patch = "tests/faults/metal1_id_revision2.patch"
build = "make banked-src"
fails = "bench"

# The testbench must catch each of the three mends taken back: the earliest of two frame-start
# groups, the loss rule in 400G mode and the SNAPSHOT response after a reset
[[fault]]
patch = "tests/faults/rev3_search_or_offsets.patch"
build = "make banked-src"
fails = "bench"

[[fault]]
patch = "tests/faults/rev3_loss_rule_any_start.patch"
build = "make banked-src"
fails = "bench"

[[fault]]
patch = "tests/faults/rev3_snapshot_response_late.patch"
build = "make banked-src"
fails = "bench"
