# Collector floorplan

source flow/collector/settings.tcl
source flow/common/platform.tcl
source flow/common/checks.tcl

# Load the netlist
read_verilog $netlist
link_design $design
read_constraints [dict get $sdc_by_mode func]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Sum the cell and SRAM area
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    lappend srams $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $srams] != 4} {
  error "expected four map SRAMs, found [llength $srams]"
}
puts [format "Cells %.1f um2, SRAMs %.1f um2" $cell_area $sram_area]

# Derive the width from the utilization at the fixed height
# Rows sit on the row grid of the block's origin, so the core starts one row up and holds every whole
# row below the top edge. The outer rails then lie inside the outline and reach the straps. The width
# is an even number of sites, so that the centre line falls on the site grid.
set core_bottom $row_height
set row_count [expr {int(($block_height - $core_bottom) / $row_height)}]
set core_height [expr {$row_count * $row_height}]
set width [expr {($cell_area + $sram_area) / ($utilization * $core_height)}]
set width [expr {ceil($width / (2 * $site_width)) * 2 * $site_width}]
puts [format "Core %.3f x %.3f um, utilization %.1f%%" $width $core_height \
  [expr {100.0 * ($cell_area + $sram_area) / ($width * $core_height)}]]

initialize_floorplan -die_area "0 0 $width $block_height" \
  -core_area "0 $core_bottom $width [expr {$core_bottom + $core_height}]" \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Order the SRAMs by lane
# The lane number is the only difference between the instance names, so a dictionary sort gives lanes 0 to 3.
set sram_by_name {}
foreach inst $srams {
  dict set sram_by_name [$inst getName] $inst
}
set srams {}
foreach name [lsort -dictionary [dict keys $sram_by_name]] {
  lappend srams [dict get $sram_by_name $name]
}

# Place the SRAMs in one row
# The SRAM pins are on one edge. Lanes 0 and 2 are mirrored, so that lanes 0 and 1 face the west
# channel and lanes 2 and 3 the east one. The middle two stand back to back at the centre line.
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set middle_row [expr {round(($core_height - $sram_height) / 2 / $row_height)}]

# Put the SRAM pins on M4 tracks
# The pins are 24 nm squares on M4 at the SRAM edge. Off their tracks the detailed router reaches some
# of them only partly and stops (DRT-0255), so the SRAM row is the row nearest the middle at which
# the pin centres fall on the M4 track grid.
set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$track_grid getGridPatternY 0] track_origin track_count track_step
set pin_box [[lindex [[$sram_master findMTerm "rd_out\[0\]"] getMPins] 0] getBBox]
set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set core_bottom_dbu [expr {round($core_bottom * $dbu)}]
set row_height_dbu [expr {round($row_height * $dbu)}]
set sram_y ""
foreach offset {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -7 7 -8 8} {
  set y [expr {$core_bottom_dbu + ($middle_row + $offset) * $row_height_dbu}]
  if {($y + $pin_centre - $track_origin) % $track_step == 0} {
    set sram_y [expr {$y / double($dbu)}]
    break
  }
}
if {$sram_y eq ""} {
  error "no row within eight of the middle puts the SRAM pins on M4 tracks"
}

# Place the row
set centre [expr {$width / 2}]
set sram_x [list 0.0 [expr {$centre - $sram_width}] $centre [expr {$width - $sram_width}]]
set sram_orient {MY R0 MY R0}
foreach inst $srams x $sram_x orient $sram_orient lane {0 1 2 3} {
  place_macro -macro_name [$inst getName] -location "$x $sram_y" -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "Lane %d SRAM %s at (%.3f, %.3f) %s" $lane [$inst getName] $x $sram_y $orient]
}
check_macros

# Find the channels between the SRAMs
set west_channel [list [expr {$sram_width + $macro_halo}] [expr {$centre - $sram_width - $macro_halo}]]
set east_channel [list [expr {$centre + $sram_width + $macro_halo}] [expr {$width - $sram_width - $macro_halo}]]
puts [format "West channel %.3f to %.3f um, east channel %.3f to %.3f um" {*}$west_channel {*}$east_channel]

# Cut rows around the SRAMs and insert taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Place pins on the free M5 tracks of a span, spread evenly in the given order
# The M5 supply straps run to the block edges, so a pin on a track beside a strap pair breaks spacing
# to it or shorts to it. Those tracks are skipped.
set track_pitch 0.048
set track_offset 0.012
proc place_pin_group {ports edge span} {
  global track_pitch track_offset pin_layer_vertical block_height
  global strap_pitch m5_strap_offset m5_strap_width m5_strap_spacing pin_strap_clearance
  set count [llength $ports]
  if {$count == 0} return
  lassign $span start end

  # List the free tracks
  set strap_start [expr {$m5_strap_offset - $m5_strap_width / 2 - $pin_strap_clearance}]
  set strap_end [expr {$m5_strap_offset + 1.5 * $m5_strap_width + $m5_strap_spacing + $pin_strap_clearance}]
  set tracks {}
  set first [expr {int(ceil(($start - $track_offset) / $track_pitch))}]
  set last [expr {int(floor(($end - $track_offset) / $track_pitch))}]
  for {set track $first} {$track <= $last} {incr track} {
    set x [expr {$track_offset + $track * $track_pitch}]
    set phase [expr {fmod($x, $strap_pitch)}]
    if {$phase < $strap_start || $phase > $strap_end} {
      lappend tracks $x
    }
  }
  if {[llength $tracks] < 2 * $count} {
    error "$count pins do not fit between $start and $end um"
  }

  # Spread the pins over them
  set step [expr {double([llength $tracks]) / $count}]
  set y [expr {$edge eq "north" ? $block_height : 0}]
  for {set index 0} {$index < $count} {incr index} {
    set x [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
    place_pin -pin_name [lindex $ports $index] -layer $pin_layer_vertical -location "$x $y" -force_to_die_boundary -placed_status
  }
  puts [format "%d pins on the %s edge between %.3f and %.3f um, on %d free tracks" $count $edge $start $end [llength $tracks]]
}

# Expand a bus into bit names, lowest bit first
proc bits {name from to} {
  set names {}
  for {set bit $from} {$bit <= $to} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Put the sample pins above each lane's half of its channel
foreach lane {0 1 2 3} {
  set lane_ports [concat [bits smp_data [expr {16 * $lane}] [expr {16 * $lane + 15}]] [list "smp_valid\[$lane\]"]]
  lassign [expr {$lane < 2 ? $west_channel : $east_channel}] start end
  set middle [expr {($start + $end) / 2}]
  set span [expr {$lane % 2 == 0 ? [list $start $middle] : [list $middle $end]}]
  place_pin_group $lane_ports north $span
}

# Collect a lane's outputs
proc lane_outputs {lane} {
  return [concat [list "det_flag\[$lane\]"] \
    [bits det_excess [expr {16 * $lane}] [expr {16 * $lane + 15}]] \
    [list "haze_updated\[$lane\]"] \
    [bits haze_data [expr {16 * $lane}] [expr {16 * $lane + 15}]]]
}

# Put lanes 0 and 1, the bin broadcast, the scan enable and three scan chains under the west channel
set west_ports [concat [lane_outputs 0] [lane_outputs 1] \
  [bits bin_index 0 8] [list bin_valid scan_en] \
  [bits scan_in 0 2] [bits scan_out 0 2]]
place_pin_group $west_ports south $west_channel

# Put lanes 2 and 3, the haze words, the register bus and three scan chains under the east channel
set east_ports [concat [lane_outputs 2] [lane_outputs 3] \
  [list haze_valid] [bits haze_bin 0 8] [bits haze_tag 0 7] \
  [list cfg_req cfg_we cfg_ack] [bits cfg_addr 0 12] [bits cfg_wdata 0 31] [bits cfg_rdata 0 31] \
  [bits scan_in 3 5] [bits scan_out 3 5]]
place_pin_group $east_ports south $east_channel

# Put the clock and reset at the middle of the south edge
place_pin_group $clock_ports south [list [expr {$centre - 1.0}] [expr {$centre + 1.0}]]

# Stop on a port without a pin
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: $unplaced"
}

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supplies {}

write_db $build_dir/2_floorplan.odb
puts "Wrote $build_dir/2_floorplan.odb"
