# Caph-FXS speed grade

# core_clk's period in ps. The 1.0 GHz grade's 1,000 stands unless the run names
# another grade's period in CORE_CLK_PERIOD_PS, as a Tcl or an environment variable.
if {[info exists ::CORE_CLK_PERIOD_PS]} {
    set core_clk_period $::CORE_CLK_PERIOD_PS
} elseif {[info exists ::env(CORE_CLK_PERIOD_PS)]} {
    set core_clk_period $::env(CORE_CLK_PERIOD_PS)
} else {
    set core_clk_period 1000
}
if {![string is double -strict $core_clk_period] || $core_clk_period <= 0} {
    error "grade.sdc: CORE_CLK_PERIOD_PS is not a period in ps: $core_clk_period"
}
