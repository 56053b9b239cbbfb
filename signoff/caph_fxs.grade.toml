# Caph-FXS sign-off modes and workload of the 1.0 GHz grade

# The constraints take core_clk's default period of 1,000 ps

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Power and drop

[power]
workload = "test=workload"
