# Scan-enable arrival check

source [file join [file dirname [info script]] .. flow setup.tcl]
set layout $::env(SCAN_ENABLE_LAYOUT)
set limit [expr {[info exists ::env(SCAN_ENABLE_LIMIT)] ? $::env(SCAN_ENABLE_LIMIT) : 2000.0}]
puts "check_scan_enable: $layout at $flow_corner, limit $limit ps"

# Load the final layout with its extracted wires
read_db $layout
read_spef [file rootname $layout].spef

# Time scan_en from a tester edge, with every functional clock stopped
create_clock -name tester -period 10000
set_input_delay 0 -clock tester [get_ports scan_en]
# Report the latest arrival at any endpoint
set paths [find_timing_paths -from [get_ports scan_en] -path_delay max -unconstrained -group_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  error "check_scan_enable: no path from scan_en"
}
report_checks -from [get_ports scan_en] -path_delay max -unconstrained -fields {fanout cap slew} -digits 1
set worst 0.0
set worst_pin ""
set endpoints [find_timing_paths -from [get_ports scan_en] -path_delay max -unconstrained -group_path_count 100000 -endpoint_path_count 1]
puts "check_scan_enable: [llength $endpoints] endpoints behind scan_en"
foreach path $endpoints {
  set arrival [get_property $path arrival]
  if {$arrival > $worst} {
    set worst $arrival
    set worst_pin [get_full_name [get_property $path endpoint]]
  }
}
set verdict [expr {$worst <= $limit ? "PASS" : "FAIL"}]
puts [format "check_scan_enable: %s latest arrival %.1f ps at %s (limit %.1f ps)" $verdict $worst $worst_pin $limit]
