# Scan DEF read-back

source [file join [file dirname [info script]] kit.tcl]
read_kit_lefs
read_def $::env(VIEW_DEF)

# Add the chains to the routed design
read_def -incremental $::env(VIEW_SCAN_DEF)
set chains [[[ord::get_db_block] getDft] getScanChains]
puts "read_scan_def: [llength $chains] chains"
