# Caph-FXS synthesis

# Split the command words into settings and sources
set sources {}
foreach word $argv {
    if {[regexp {^(\w+)=(.*)$} $word -> name value]} {
        set setting($name) $value
    } else {
        lappend sources $word
    }
}
set out $setting(out)
file mkdir $out
set_thread_count $setting(threads)
puts "synthesis: caph_fxs with ACC_DEPTH $setting(acc_depth), $setting(threads) threads, into $out"

# Read the slow corner, RVT first so that its units hold
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty [lsort [glob $lib_dir/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_${vt}_SS_nldm_*.lib*]]
}

# Read the macros last
# Their only view is typical, so the slow corner reads that view too and the
# constraints derate it. A derivative names its own row-buffer macro.
set macros {fakeregfile_128x64 fakeram7_64x28}
if {[info exists setting(macros)]} {
    set macros [split $setting(macros) ,]
}
read_liberty {*}[lmap macro $macros {set macro $lib_dir/$macro.lib}]

# Read the wires and cell sizes
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_{R,L,SL}_1x_*.lef]
read_lef {*}[lmap macro $macros {set macro $platform/lef/$macro.lef}]
flow_source $platform/setRC.tcl

# Bar cells
# The x1p and xp sizes are barred as the platform bars them, scan flops and
# clock gates come only from the layout and the RTL, and DFFHQx4 is barred
# because it has no scan twin for the swap after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# Keep every register of the RTL
# Registers keep their names and values, constant and equal ones included, so
# that the sign-off's register-by-register check can follow them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the RTL
read_rtl -top caph_fxs -parameter ACC_DEPTH=$setting(acc_depth) -ignore_assertions $sources
read_sdc -read_dir /opt/signoff $setting(sdc)

# Aim beyond the sign-off derate
# Synthesis builds each path just fast enough, so it is timed 5% slower than
# the constraints say to leave placement and the clock tree some slack.
set_timing_derate -late 1.10 -cell_delay

# Keep the cells that the RTL places
# The clock gates and clock muxes of the wrappers stay as written. An OCC gate
# or mux whose input is constant in one mode would else be removed or rebuilt.
set placed_cells [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_*"]
puts "synthesis: [llength $placed_cells] cells placed by the RTL kept"
if {[llength $placed_cells]} {
    set_dont_touch $placed_cells
}

# Build
synthesize -effort $setting(effort) -stages $out/stages

# Report at the sign-off derate again
set_timing_derate -late 1.05 -cell_delay

# Write the netlist and its records
write_netlist $out/caph_fxs.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_check_types -violators > $out/design_rules.txt

# Report the worst paths of each clock
foreach clock [all_clocks] {
    set name [get_name $clock]
    report_checks -to [all_registers -clock $name -data_pins] -path_count 5 > $out/paths_$name.txt
    puts "synthesis: worst paths of $name in paths_$name.txt"
}
report_checks -path_count 20 > $out/paths.txt

# Count cells by kind and threshold
set count(total) 0
foreach kind {registers buffers inverters clock_gates macros RVT LVT SLVT} {
    set count($kind) 0
}
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr count(total)
    set area [expr {$area + [get_property $cell area]}]
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $master]} {
        incr count(registers)
    } elseif {[regexp {^BUF} $master]} {
        incr count(buffers)
    } elseif {[regexp {^INV} $master]} {
        incr count(inverters)
    } elseif {[regexp {^ICG} $master]} {
        incr count(clock_gates)
    } elseif {[regexp {^fake} $master]} {
        incr count(macros)
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        incr count([dict get {R RVT L LVT SL SLVT} $vt])
    }
}
set summary [open $out/summary.txt w]
foreach kind {total registers buffers inverters clock_gates macros RVT LVT SLVT} {
    puts $summary "$kind $count($kind)"
}
puts $summary "area_um2 [format %.1f $area]"
puts $summary "slvt_percent [format %.1f [expr {100.0 * $count(SLVT) / $count(total)}]]"
close $summary
puts "synthesis: $count(total) cells, $count(registers) registers, $count(buffers) buffers, $count(SLVT) SLVT"
