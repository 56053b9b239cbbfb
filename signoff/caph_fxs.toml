# Caph-FXS sign-off configuration

include = ["signoff/caph_fxs.limits.toml", "signoff/caph_fxs.common.toml", "signoff/caph_fxs.grade.toml", "signoff/caph_fxs.power_feed.toml"]
design = "design.json"
patience = 3

[vars]
synth_dir = "build/synth"
pnr_dir = "build/pnr"

[files]
synth = "$synth_dir/caph_fxs.v"
def = "$pnr_dir/7_final.def"
gds = "$pnr_dir/7_final.gds"

# Capture mode at the ports: each OCC's pulse count, seen through the rows
# that move at the client port and the rows that the PHY port takes
[[extra_bench]]
top = "caph_fxs_capture_tb"
files = ["tb/fxs_model_pkg.sv", "tb/caph_fxs_capture_tb.sv"]
plusargs = ["+test=core", "+test=phy"]

# Faults planted in a copy of the RTL

# A core counter read served at the first edge after core_rst_n returns the old snapshot
[[fault]]
patch = "tests/faults/either_window_stale_counter.patch"
fails = "bench:run/test=core_reset"

# ahb_rdata carries a read's data while hresetn holds the register block
[[fault]]
patch = "tests/faults/rdata_in_hreset.patch"
fails = "bench:run/test=hreset"

# A mask write sampled during hresetn reaches the macro
[[fault]]
patch = "tests/faults/mask_write_in_hreset.patch"
fails = "bench:run/test=hreset"
