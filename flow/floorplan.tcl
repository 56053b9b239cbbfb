# Floorplan, pins and power grid

source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

# Sum the synthesized cells and macros
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQN?x[0-9]_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
    incr flop_count
    set scan_area [master_area [$db findMaster SDFHx1_ASAP7_75t_$flavour]]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
    # A flop with a true output also needs an inverter behind the scan flop's QN
    if {[string match DFFHQx* [$master getName]]} {
      set scan_growth [expr {$scan_growth + [master_area [$db findMaster INVx1_ASAP7_75t_$flavour]]}]
    }
  }
}

# Fixed outline of RTL freeze
# The outline was sized once from the freeze synthesis for 48 % starting
# utilization at 1.3 to 1 (Caph-FXS specification, Floorplan). It stays fixed
# so that a few cells more or less do not move the pins, the macros or the grid.
# A derivative's plan gives its own rows and sites.
set margin 2.16
set row_height 0.27
set site_width 0.054
set rows [plan rows 456]
set sites [plan sites 2993]
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $margin}]
set die_height [expr {$core_y1 + $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source [file join $platform_dir openRoad make_tracks.tcl]

puts [format "floorplan: cells %.1f um2, scan growth %.1f um2 (%d flops), macros %.1f um2" \
  $cell_area $scan_growth $flop_count $macro_area]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# Find the row-buffer and mask macros
# A plan may name another row-buffer master and count, with the banks of each lane
set row_master [plan row_master fakeregfile_128x64]
set row_count [plan row_count 9]
set row_macros {}
set mask_macros {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $row_master && [string match *u_row_buffer* [$inst getName]]} {
    lappend row_macros $inst
  } elseif {$master_name eq "fakeram7_64x28" && [string match *u_slot_masks* [$inst getName]]} {
    lappend mask_macros $inst
  }
}
if {[llength $row_macros] != $row_count || [llength $mask_macros] != 2} {
  error "floorplan: expected $row_count row-buffer and 2 mask macros, found [llength $row_macros] and [llength $mask_macros]"
}

# Order the row-buffer macros by the bank index in their path
set bank_of {}
foreach inst $row_macros {
  if {![regexp {(\d+)\D*$} [$inst getName] -> bank]} {
    error "floorplan: no bank index in [$inst getName]"
  }
  dict set bank_of $bank $inst
}
set arrangement [plan row_arrangement band]
if {$arrangement eq "band" && [lsort -integer [dict keys $bank_of]] ne {0 1 2 3 4 5 6 7 8}} {
  error "floorplan: row-buffer bank indices are [lsort -integer [dict keys $bank_of]], not 0 to 8"
}

# Place the band against the top edge, banks 0 to 3 and the sideband bank 8 above, 4 to 7 below.
# Both rows stand on the M4 track grid (0.048 um from the die origin), so the macros' pins lie on tracks.
# Within each facing pair the west macro is mirrored (MY), so both pin edges face the shared channel.
# The sideband macro stands alone at the east end with its pins facing east, towards the mask read.
set ram_master [[lindex $row_macros 0] getMaster]
set ram_width [expr {[$ram_master getWidth] / double($dbu)}]
set ram_height [expr {[$ram_master getHeight] / double($dbu)}]
set channel [plan channel 16.0]
set row_gap 4.032
set west_offset [plan west_offset 10.0]
set sideband_channel [plan sideband_channel $channel]
set m4_pitch 0.048
set band_top_y [expr {floor(($core_y1 - $ram_height) / $m4_pitch + 1e-6) * $m4_pitch}]
set band_low_y [expr {$band_top_y - $row_gap - $ram_height}]
# Back-to-back macros of neighbouring pairs stand 0.1 um apart, not abutted, because each macro
# moves by up to 24 nm below and two blockages closer than the metal spacing break the rules.
set pair_gap 0.1
set pair_width [expr {2 * $ram_width + $channel + $pair_gap}]

proc snap {value step} {
  expr {round($value / $step) * $step}
}

# Keep the row-buffer pins clear of the M5 tracks
# A V4 via on a pin strip, or in the 76 nm between the strip and the macro's M4 obstruction, breaks
# spacing to the ends of the macro's own supply rails or to the obstruction. Each macro is placed so
# that an M5 track runs 2 nm outside its pin edge. The next tracks then fall 22 nm past the strip and
# 6 nm short of the obstruction, where no via fits, and the router enters the pins along M4. An east
# macro only moves east, so its channel never falls below 16 um.
set m5_offset 0.012
set m5_pitch 0.048
set track_clearance 0.002
proc clear_of_tracks {x orient {direction nearest}} {
  set edge [expr {$orient eq "MY" ? $x + $::ram_width + $::track_clearance : $x - $::track_clearance}]
  set steps [expr {($edge - $::m5_offset) / $::m5_pitch}]
  set steps [expr {$direction eq "east" ? ceil($steps - 1e-9) : round($steps)}]
  expr {round(($x + $::m5_offset + $steps * $::m5_pitch - $edge) * 1000.0) / 1000.0}
}

set band_x0 [snap [expr {$core_x0 + $west_offset}] $site_width]
set placements {}
set mouths {}
if {$arrangement eq "lanes"} {
  # Lanes of two banks: each lane's pair faces its own channel, bank 0 mirrored on the west.
  # The plan lists the lanes of each row from the top row down, west to east.
  set lane_of {}
  foreach inst $row_macros {
    if {![regexp {g_macro\\?\[(\d+)\\?\].*g_bank\\?\[(\d+)\\?\]} [$inst getName] -> lane bank]} {
      error "floorplan: no lane and bank index in [$inst getName]"
    }
    dict set lane_of $lane $bank $inst
  }
  set row_y $band_top_y
  set band_x1 $band_x0
  foreach lanes [plan lane_rows {}] {
    set x $band_x0
    foreach lane $lanes {
      if {![dict exists $lane_of $lane 0] || ![dict exists $lane_of $lane 1]} {
        error "floorplan: lane $lane has no pair of banks"
      }
      set west_x [clear_of_tracks $x MY]
      set east_x [clear_of_tracks [expr {$west_x + $ram_width + $channel}] R0 east]
      lappend placements [dict get $lane_of $lane 0] $west_x $row_y MY
      lappend placements [dict get $lane_of $lane 1] $east_x $row_y R0
      lappend mouths [list [expr {$west_x + $ram_width}] $east_x $row_y]
      set x [expr {$east_x + $ram_width + $pair_gap}]
    }
    set band_x1 [expr {max($band_x1, $x - $pair_gap)}]
    set band_low_y $row_y
    set row_y [expr {floor(($row_y - $row_gap - $ram_height) / $m4_pitch + 1e-6) * $m4_pitch}]
  }
  if {[llength $placements] != 4 * $row_count} {
    error "floorplan: the plan's lanes place [expr {[llength $placements] / 4}] of $row_count row-buffer macros"
  }
} else {
foreach {row_y banks} [list $band_top_y {0 1 2 3} $band_low_y {4 5 6 7}] {
  set x $band_x0
  foreach {west east} $banks {
    set west_x [clear_of_tracks $x MY]
    set east_x [clear_of_tracks [expr {$west_x + $ram_width + $channel}] R0 east]
    lappend placements [dict get $bank_of $west] $west_x $row_y MY
    lappend placements [dict get $bank_of $east] $east_x $row_y R0
    set x [expr {$east_x + $ram_width + $pair_gap}]
  }
  set row_end($row_y) $x
}
set sideband_x [clear_of_tracks $row_end($band_top_y) MY]
lappend placements [dict get $bank_of 8] $sideband_x $band_top_y MY
set band_x1 [expr {$sideband_x + $ram_width + $sideband_channel}]
}

# Stack the two mask macros at mid-height on the west side of the compactor strip, pins facing east
set mask_height [expr {[[[lindex $mask_macros 0] getMaster] getHeight] / double($dbu)}]
set mask_gap 2.016
set mask_x [snap [expr {$band_x1 + 1.0}] $site_width]
set mask_mid_y [expr {$core_y0 + $core_height / 2.0}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $mask_macros] \
        y [list [expr {$mask_mid_y + $mask_gap / 2.0}] [expr {$mask_mid_y - $mask_gap / 2.0 - $mask_height}]] {
  lappend placements $inst $mask_x [snap $y 0.048] MY
}

foreach {inst x y orient} $placements {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-45s %-4s at %8.3f %8.3f" [$inst getName] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Cut rows round the macros and place taps, leaving a 1 um keep-out round each macro
set tap_distance 25.0
set halo 1.0
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Keep cells out of the mouths of the shared channels below the band, where their wires leave
set mouth_depth 3.0
if {$arrangement eq "lanes"} {
  foreach mouth $mouths {
    lassign $mouth x0 x1 y
    if {$y == $band_low_y} {
      create_blockage -region [list [expr {$x0 + $halo}] [expr {$y - $mouth_depth}] [expr {$x1 - $halo}] $y] -soft
    }
  }
} else {
set mouth_x $band_x0
foreach pair {0 1} {
  set x0 [expr {$mouth_x + $ram_width + $halo}]
  set x1 [expr {$mouth_x + $ram_width + $channel - $halo}]
  create_blockage -region [list $x0 [expr {$band_low_y - $mouth_depth}] $x1 $band_low_y] -soft
  set mouth_x [expr {$mouth_x + $pair_width}]
}
create_blockage -region [list [expr {$sideband_x + $ram_width + $halo}] [expr {$band_top_y - $mouth_depth}] \
  [expr {$band_x1 - $halo}] $band_top_y] -soft
}

# Cap the cell density of the compactor strip where a plan asks for it, so that its
# wire-bound logic starts below the rest of the core
set strip_density [plan strip_max_density 0]
if {$strip_density > 0} {
  create_blockage -region [list $band_x1 $core_y0 $core_x1 $core_y1] -max_density $strip_density
}

# Spare cells
# A plan may ask for clusters of spare gates, so that a later fix can be made in the metal
# layers alone. Each cluster is one row of combinational cells whose inputs one tie cell holds
# low, with their outputs open. The clusters stand on grids of their own pitch in each region
# that the plan names, in the plan's order, and a point whose cluster would meet a macro's
# keep-out, a blockage or another cluster is left out. They are fixed before the logic is
# placed, so that placement works round them.
set spare_area 0.0
set spare_clusters 0
set spare_counts {}
set spare_cells [plan spare_cells {}]
if {[llength $spare_cells] > 0} {
  set spare_tie [$db findMaster [plan spare_tie TIELOx1_ASAP7_75t_R]]
  set spare_masters {}
  foreach {name count} $spare_cells {
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend spare_masters [$db findMaster $name]
    }
  }
  set cluster_width [expr {[$spare_tie getWidth] / double($dbu)}]
  foreach master $spare_masters {
    set cluster_width [expr {$cluster_width + [$master getWidth] / double($dbu)}]
  }
  # Sites taken before the spares: taps, macros with their keep-outs and the placement blockages
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      set box [$inst getBBox]
      set grow [expr {[[$inst getMaster] isBlock] ? $halo + 0.3 : 0.0}]
      lappend taken [list [expr {[$box xMin] / double($dbu) - $grow}] [expr {[$box yMin] / double($dbu) - $grow}] \
        [expr {[$box xMax] / double($dbu) + $grow}] [expr {[$box yMax] / double($dbu) + $grow}]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
      continue
    }
    set box [$blockage getBBox]
    lappend taken [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  proc free_box {box} {
    lassign $box x0 y0 x1 y1
    foreach other $::taken {
      lassign $other ox0 oy0 ox1 oy1
      if {$x0 < $ox1 - 1e-6 && $ox0 < $x1 - 1e-6 && $y0 < $oy1 - 1e-6 && $oy0 < $y1 - 1e-6} {
        return 0
      }
    }
    return 1
  }
  set row_of {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_of [$box yMin] $row
  }
  set regions [string map [list strip_x0 $band_x1] [plan spare_regions {}]]
  foreach {region x0 y0 x1 y1 pitch_x pitch_y} $regions {
    set x0 [expr {max($x0, $core_x0)}]
    set x1 [expr {min($x1, $core_x1)}]
    set y0 [expr {max($y0, $core_y0)}]
    set y1 [expr {min($y1, $core_y1)}]
    set placed_here 0
    for {set y [expr {$y0 + $pitch_y / 2.0}]} {$y < $y1} {set y [expr {$y + $pitch_y}]} {
      for {set x [expr {$x0 + $pitch_x / 2.0}]} {$x + $cluster_width < $x1} {set x [expr {$x + $pitch_x}]} {
        set row_y [expr {$core_y0 + round(($y - $core_y0) / $row_height) * $row_height}]
        set start_x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
        set key [expr {round($row_y * $dbu)}]
        if {![dict exists $row_of $key]} {
          continue
        }
        # Slide east by sites until the cluster fits in one row, at most a quarter pitch
        set found 0
        for {set step 0} {$step * $site_width <= $pitch_x / 4.0} {incr step} {
          set cx [expr {$start_x + $step * $site_width}]
          set box [list $cx $row_y [expr {$cx + $cluster_width}] [expr {$row_y + $row_height}]]
          set in_row ""
          foreach row [dict get $row_of $key] {
            set row_box [$row getBBox]
            if {$cx * $dbu >= [$row_box xMin] - 1 && ($cx + $cluster_width) * $dbu <= [$row_box xMax] + 1} {
              set in_row $row
            }
          }
          if {$in_row ne "" && [free_box $box]} {
            set found 1
            break
          }
        }
        if {!$found} {
          continue
        }
        set orient [$in_row getOrient]
        set tie_net [odb::dbNet_create $block spare_${spare_clusters}_low]
        set tie [odb::dbInst_create $block $spare_tie spare_${spare_clusters}_tie]
        [$tie findITerm L] connect $tie_net
        set cell_x $cx
        set members [list $tie]
        set index 0
        foreach master $spare_masters {
          set name [string tolower [lindex [split [$master getName] _] 0]]
          set inst [odb::dbInst_create $block $master spare_${spare_clusters}_${index}_$name]
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $tie_net
            }
          }
          lappend members $inst
          dict incr spare_counts [$master getName]
          incr index
        }
        dict incr spare_counts [$spare_tie getName]
        foreach inst $members {
          $inst setOrient $orient
          $inst setLocation [expr {round($cell_x * $dbu)}] [expr {round($row_y * $dbu)}]
          $inst setPlacementStatus FIRM
          $inst setDoNotTouch 1
          set spare_area [expr {$spare_area + [master_area [$inst getMaster]]}]
          set cell_x [expr {$cell_x + [[$inst getMaster] getWidth] / double($dbu)}]
        }
        $tie_net setDoNotTouch 1
        lappend taken [list [expr {$cx - 0.5}] [expr {$row_y - 0.27}] [expr {$cx + $cluster_width + 0.5}] [expr {$row_y + 0.54}]]
        incr spare_clusters
        incr placed_here
      }
    }
    puts [format "floorplan: %d spare clusters in %s" $placed_here $region]
  }
  puts [format "floorplan: %d spare clusters, %.1f um2" $spare_clusters $spare_area]
}

# Route signals on M2 to M7 only, so M8 and M9 are left to power
set_routing_layers -signal M2-M7

# Place clock pins at the south-west corner under the clock spine
set clock_x 3.0
foreach clock {core_clk phy_clk hclk scan_clk} {
  place_pin -pin_name $clock -layer M5 -location [list $clock_x 0] -force_to_die_boundary
  set clock_x [expr {$clock_x + 1.0}]
}

# Place the other pins by side
set test_ports [get_ports {core_rst_n phy_rst_n hresetn test_mode scan_en test_pulses_* scan_in* scan_out*}]
set test_end 44.0
set_io_pin_constraint -pin_names [get_ports phy_rx_*] -region left:*
set_io_pin_constraint -pin_names [get_ports cli_*] -region right:*
set_io_pin_constraint -pin_names $test_ports -region bottom:8-$test_end
set_io_pin_constraint -pin_names [get_ports ahb_*] -region bottom:[expr {$test_end + 4}]-[expr {$die_width - 4}]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0

# Join supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: rails on M1 and M2, straps on M5 and M6, and a mesh on M7, M8 and M9.
# M8 is widened over the band and M9 over the compactor strip, where the macros and the wide datapath draw most.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4 -offset 2.0
# A plan may halve the M7 pitch, where the macros' draw sets the drop through M5 to M7
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch [plan m7_pitch 10.8] -offset 3.0

set mesh_pitch 7.0
set narrow 1.6
set wide 2.0
set band_offset [expr {$band_low_y - $core_y0}]
set strip_offset [expr {$band_x1 - $core_x0}]
add_pdn_stripe -grid core -layer M8 -width $narrow -pitch $mesh_pitch -offset 2.0 \
  -number_of_straps [expr {int(($band_offset - 2.0) / $mesh_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $wide -pitch $mesh_pitch -offset [expr {$band_offset + 1.0}]
add_pdn_stripe -grid core -layer M9 -width $narrow -pitch $mesh_pitch -offset 2.0 \
  -number_of_straps [expr {int(($strip_offset - 2.0) / $mesh_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $wide -pitch $mesh_pitch -offset [expr {$strip_offset + 1.0}]

# Space the cuts above M6 wider than the grid builder's default, which the rule deck rejects
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Cross each macro's M4 supply pins with M5 and join them to the core M6 straps
define_pdn_grid -name macros -macro -cells $macro_masters -grid_over_boundary -halo 0.5
add_pdn_stripe -grid macros -layer M5 -width 0.12 -pitch 2.0 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage

# Count the starting utilization with scan flops, taps and macros
set tap_count 0
set tap_total 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    incr tap_count
    set tap_total [expr {$tap_total + [master_area [$inst getMaster]]}]
  }
}
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * ($cell_area + $scan_growth + $tap_total + $macro_area + $spare_area) / $core_area}]

# Give M8 and M9 the sign-off sheet resistance (0.4 ohm a square), which the platform leaves at zero
proc set_grid_rc {} {
  source [file join $::platform_dir setRC.tcl]
  set_layer_rc -layer M8 -resistance 1.0e-2 -capacitance 1.5e-1
  set_layer_rc -layer M9 -resistance 1.0e-2 -capacitance 1.5e-1
}
set_grid_rc

# Spread the planned cell power evenly over the free rows. The unplaced logic leaves this session
# (the stage is saved above), and fillers in every free site carry 60 mW less the macros' 23.7 mW.
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    odb::dbInst_destroy $inst
  }
}
filler_placement {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
                  DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect

# A plan may place its cell power by region instead, each region's part spread over the fillers in
# its box (corners in um, or the names core_x0, core_y0, core_x1, core_y1, strip_x0 and band_y0),
# and give each macro a power of its own
set cell_power 36.3e-3
set power_regions [plan power_regions [list core core_x0 core_y0 core_x1 core_y1 [expr {$cell_power * 1e3}]]]
set power_regions [string map [list core_x0 $core_x0 core_y0 $core_y0 core_x1 $core_x1 core_y1 $core_y1 \
  strip_x0 $band_x1 band_y0 $band_low_y] $power_regions]
set macro_power [plan macro_power [list $row_master 2.5e-3 fakeram7_64x28 0.6e-3]]
set fillers {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [$inst getName]]} {
    lappend fillers $inst
  }
}
set filler_power [dict create]
set cell_power 0.0
foreach {name x0 y0 x1 y1 milliwatts} $power_regions {
  set inside {}
  set fill_total 0.0
  foreach inst $fillers {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      lappend inside $inst
      set fill_total [expr {$fill_total + [master_area [$inst getMaster]]}]
    }
  }
  if {$fill_total == 0.0} {
    error "floorplan: power region $name holds no free site"
  }
  foreach inst $inside {
    set filler [$inst getName]
    set before [expr {[dict exists $filler_power $filler] ? [dict get $filler_power $filler] : 0.0}]
    dict set filler_power $filler [expr {$before + $milliwatts * 1e-3 * [master_area [$inst getMaster]] / $fill_total}]
  }
  set cell_power [expr {$cell_power + $milliwatts * 1e-3}]
  puts [format "floorplan: power region %-12s %7.2f mW over %8.1f um2 of free sites" $name $milliwatts $fill_total]
}
set macro_total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $filler_power [$inst getName]]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $filler_power [$inst getName]]
  } elseif {[dict exists $macro_power [$master getName]]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power [$master getName]]
    set macro_total [expr {$macro_total + [dict get $macro_power [$master getName]]}]
  }
}

# Feed each rail at the M9 straps under its 16 um bump pads. Each rail's bumps stand on a 50 um grid,
# and the ground grid is offset from the supply grid by half a pitch in both axes, centred on the core.
# A pad feeds every strap of its own rail that it covers, at four points 4 um apart along each strap,
# and pads that overhang the core edge feed the straps they still cover.
set supply 0.63
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set bump_pitch 50.0
set pad_size 16.0
# A plan may shift the bump array off the core's centre, to try another phase of the chip's bumps
lassign [plan bump_offset {0.0 0.0}] bump_shift_x bump_shift_y
set centre_x [expr {($core_x0 + $core_x1) / 2.0 + $bump_shift_x}]
set centre_y [expr {($core_y0 + $core_y1) / 2.0 + $bump_shift_y}]
set sign_off_lines {}
set feed_lines {}
foreach {net shift volts} [list VDD -12.5 $supply VSS 12.5 0.0] {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {[$sbox xMin] / double($dbu)}] [expr {[$sbox xMax] / double($dbu)}]]
      }
    }
  }
  set points {}
  set reach [expr {$pad_size / 2.0}]
  set x [expr {$centre_x + $shift - $bump_pitch * floor(($centre_x + $shift - $core_x0 + $reach) / $bump_pitch)}]
  for {} {$x < $core_x1 + $reach} {set x [expr {$x + $bump_pitch}]} {
    set y [expr {$centre_y + $shift - $bump_pitch * floor(($centre_y + $shift - $core_y0 + $reach) / $bump_pitch)}]
    for {} {$y < $core_y1 + $reach} {set y [expr {$y + $bump_pitch}]} {
      foreach strap $straps {
        lassign $strap left right
        if {$right < $x - $reach || $left > $x + $reach} {
          continue
        }
        foreach step {-6.0 -2.0 2.0 6.0} {
          set point_y [expr {$y + $step}]
          if {$point_y > $core_y0 && $point_y < $core_y1} {
            lappend points [expr {($left + $right) / 2.0}] $point_y
          }
        }
      }
    }
  }
  if {[llength $points] == 0} {
    error "floorplan: no $net strap lies under a bump pad"
  }
  set channel_id [open [file join $report_dir floorplan_$net.vsrc] w]
  set sign_off_points {}
  foreach {point_x point_y} $points {
    puts $channel_id [format "%.3f, %.3f, 0.5, %.3f" $point_x $point_y $volts]
    lappend sign_off_points [format {["M9", %.3f, %.3f]} $point_x $point_y]
  }
  close $channel_id
  lappend sign_off_lines "sources.$net = \[[join $sign_off_points {, }]\]"
  lappend feed_lines "$net fed at [expr {[llength $points] / 2}] points on the M9 straps under its pads"
}

# Write the same feed points for the sign-off configuration
set channel_id [open [file join $report_dir power_sources.toml] w]
foreach line $sign_off_lines {
  puts $channel_id $line
}
close $channel_id

proc worst_drop {net} {
  with_output_to_variable text {
    analyze_power_grid -net $net -vsrc [file join $::report_dir floorplan_$net.vsrc]
  }
  if {![regexp {Percentage drop\s*:\s*([0-9.eE+-]+)} $text -> percent]} {
    error "floorplan: no drop figure for $net"
  }
  return $percent
}

# Measure each rail, then split its drop between the layer groups from the top down. With M8 and M9
# made ideal the drop left lies in M7 and below, and with M5 to M7 ideal as well it lies in the rails,
# so the three shares add up to the whole drop.
set drop_lines {}
foreach net {VDD VSS} {
  set total [worst_drop $net]
  foreach layer {M8 M9} {
    set_layer_rc -layer $layer -resistance 1.0e-7 -capacitance 1.5e-1
  }
  set below_mesh [worst_drop $net]
  foreach layer {M5 M6 M7} {
    set_layer_rc -layer $layer -resistance 1.0e-7 -capacitance 1.5e-1
  }
  set in_rails [worst_drop $net]
  set_grid_rc
  lappend drop_lines [format "%-4s %-26s %6.2f %%" $net "all layers" $total]
  lappend drop_lines [format "%-4s %-26s %6.2f %%" $net "M8, M9" [expr {$total - $below_mesh}]]
  lappend drop_lines [format "%-4s %-26s %6.2f %%" $net "M5 to M7 and macro grid" [expr {$below_mesh - $in_rails}]]
  lappend drop_lines [format "%-4s %-26s %6.2f %%" $net "rails" $in_rails]
}

# Write the floorplan report
set report [file join $report_dir floorplan.rpt]
set channel_id [open $report w]
puts $channel_id "Floorplan of caph_fxs"
puts $channel_id ""
puts $channel_id [format "die                 %.3f x %.3f um (%.3f to 1)" $die_width $die_height [expr {$die_width / $die_height}]]
puts $channel_id [format "core                %.3f x %.3f um, %.1f um2" $core_width $core_height $core_area]
puts $channel_id [format "cells               %.1f um2" $cell_area]
puts $channel_id [format "scan swap           %.1f um2 over %d flops" $scan_growth $flop_count]
puts $channel_id [format "taps                %.1f um2 in %d cells" $tap_total $tap_count]
puts $channel_id [format "macros              %.1f um2" $macro_area]
if {$spare_clusters > 0} {
  puts $channel_id [format "spare cells         %.1f um2 in %d clusters" $spare_area $spare_clusters]
  dict for {name count} $spare_counts {
    puts $channel_id [format "  %-30s %5d" $name $count]
  }
}
puts $channel_id [format "utilization         %.1f %%" $utilization]
puts $channel_id ""
puts $channel_id "Static drop at the floorplan, [format %.1f [expr {$cell_power * 1e3}]] mW in cells and [format %.1f [expr {$macro_total * 1e3}]] mW in macros, at $supply V"
puts $channel_id "(shares from the top down: each group's resistance is taken away in turn, M8 and M9 first)"
foreach line $feed_lines {
  puts $channel_id $line
}
foreach line $drop_lines {
  puts $channel_id $line
}
close $channel_id
puts "floorplan: report in $report"
foreach line $drop_lines {
  puts "floorplan: drop $line"
}
