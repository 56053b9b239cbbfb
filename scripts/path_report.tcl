# Worst setup paths of a placed or routed stage

source [file join [file dirname [info script]] .. flow setup.tcl]
load_stage
set report $::env(PATH_REPORT)
set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 300}]

# Time behind an ideal tree from the placement, or with the built tree and extracted wires
if {[info exists ::env(PATH_SPEF)] && $::env(PATH_SPEF) ne ""} {
  set_propagated_clock [all_clocks]
  read_spef $::env(PATH_SPEF)
} else {
  estimate_parasitics -placement
}

# Report the worst path to each endpoint of core_clk and of the bounded crossings
set channel_id [open $report w]
close $channel_id
foreach group {core_clk {path delay}} {
  with_output_to_variable text {
    report_checks -path_delay max -path_group $group -group_path_count $count -endpoint_path_count 1 \
      -fields {fanout cap slew input_pins} -digits 1
  }
  set channel_id [open $report a]
  puts $channel_id "group $group"
  puts $channel_id $text
  close $channel_id
}
puts "path_report: $count worst paths of core_clk and the crossings in $report"
