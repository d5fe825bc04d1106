# Collector ECO on the routed database

source flow/collector/settings.tcl
source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/common/figures.tcl

read_db $build_dir/6_route.odb
set ::clock_tree_built 1
read_constraints [dict get $sdc_by_mode func]
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Annotate both corners with the routed wires, extracted in a session of their own
# Read once, the parasitics would annotate the slow corner alone and leave the fast one without
# wire load, which makes hold look about 12 ps worse than sign-off finds it.
foreach corner $corners {
  read_spef -corner $corner $build_dir/objects/6_route.spef
}
report_corner_slack "6_eco extracted"

# List the hold endpoints below the margin at the fast corner
# The scan enable is left free, so that the scan links are timed as in the shift mode.
set eco_hold_margin 2.0
unset_case_analysis [get_ports scan_en]
set misses {}
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $eco_hold_margin -group_path_count 1000 \
    -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  set launcher [expr {[get_property $start is_port] ? "" : [[sta::sta_to_db_inst [$start instance]] getName]}]
  lappend misses [list $launcher [get_full_name [get_property $path endpoint]]]
}
puts "6_eco: [llength $misses] hold endpoints below $eco_hold_margin ps"

# Slow down the register that launches each of them
# The flavours of a cell share their layout and differ only in the implant, so a swap to the next
# slower flavour needs no new routing. A register keeps its flavour when the setup slack of the
# paths that it launches is under the reserve.
set setup_reserve 30.0
set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
set swapped 0
# The paths are listed by name first, since a swap invalidates the timer's path objects.
foreach miss $misses {
  lassign $miss launcher endpoint
  if {$launcher eq ""} {
    puts "6_eco: $endpoint is reached from a port and keeps its path"
    continue
  }
  set inst [$block findInst $launcher]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)(_ASAP7_75t_(?:SL|L))$} $master -> base flavour]} {
    puts "6_eco: $endpoint is launched by $master, which has no slower flavour"
    continue
  }
  set output [sta::find_pin "[$inst getName]/QN"]
  if {[get_property $output slack_max] < $setup_reserve} {
    puts "6_eco: [$inst getName] keeps its flavour, because its setup slack is under $setup_reserve ps"
    continue
  }
  set target [[ord::get_db] findMaster $base[dict get $slower $flavour]]
  $inst swapMaster $target
  incr swapped
  puts "6_eco: [$inst getName] from $master to [$target getName] for $endpoint"
}
puts "6_eco: $swapped registers moved to a slower flavour"

# Speed up the drivers of the nets near the slew limit
# Run C7 left eight pins up to 351 ps against 320 at SS once extracted. Pins over 300 ps are
# searched for, to keep some margin to sign-off's own extraction. A driver moves to the SLVT
# flavour of its cell, which needs no new routing either, and moves back when that leaves its
# output under the hold margin.
set_case_analysis 0 [get_ports scan_en]
set_max_transition 300 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set drivers {}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [sta::sta_to_db_pin [sta::find_pin $name]]
  set driver [expr {[$pin isOutputSignal] ? [$pin getInst] : [[[$pin getNet] getFirstOutput] getInst]}]
  dict set drivers [$driver getName] $name
}
set sped 0
dict for {name pin} $drivers {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(?:R|L)$} $master -> base]} {
    puts "6_eco: $name ($master) drives $pin over the slew limit and has no faster flavour"
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  set output [lindex [get_pins -of_objects [get_cells $name] -filter "direction == output"] 0]
  if {[get_property $output slack_min] < $eco_hold_margin} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    puts "6_eco: $name keeps its flavour, because hold at its output would drop under $eco_hold_margin ps"
    continue
  }
  incr sped
  puts "6_eco: $name from $master to ${base}_ASAP7_75t_SL for $pin"
}
puts "6_eco: $sped drivers moved to SLVT for slew"
report_check_types -max_slew -violators

# Read the wires again, since the timer's view of the swapped cells' nets is not kept up to date
foreach corner $corners {
  read_spef -corner $corner $build_dir/objects/6_route.spef
}

# Check the result on the same wires
report_corner_slack "6_eco"
report_cell_count 6_eco
check_placement -verbose
global_connect
check_supplies {VDD VSS}

write_db $build_dir/6_eco.odb
puts "6_eco: wrote $build_dir/6_eco.odb"
