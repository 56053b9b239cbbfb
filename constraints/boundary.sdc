# Caph-FXS boundary conditions

# Drive every input
# The neighbouring blocks and the clock spine end in mid-size buffers, so a
# BUFx4 stands for them on every input, clocks included.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Load every output
# 5 fF is about 20 um of top-level wire and one input pin of the reader.
set_load 5 [all_outputs]

# Derate cells and wires for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the macros further
# The row-buffer and mask macros have a typical view only, which every corner
# reads, so their delays get 10% each way. A derivative names its own row-buffer
# macro in ROW_MACRO, as a Tcl or an environment variable.
if {[info exists ::ROW_MACRO]} {
    set row_macro $::ROW_MACRO
} elseif {[info exists ::env(ROW_MACRO)]} {
    set row_macro $::env(ROW_MACRO)
} else {
    set row_macro fakeregfile_128x64
}
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$row_macro]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$row_macro]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x28]

# Limit data slews
# 250 ps keeps edges well inside the cells' 320 ps tables, where setup at
# 1 GHz would otherwise pay for slow edges.
set_max_transition 250 [current_design]
