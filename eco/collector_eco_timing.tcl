# Collector tail threshold ECO, timing on extracted wires

source flow/collector/settings.tcl
source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/common/figures.tcl

set eco_dir $::env(ECO_DIR)
read_db $eco_dir/6_route.odb
set block [ord::get_db_block]

# Write every name with plain slashes, as sign-off reads it
# The flat database keeps the names that the tree builder escaped under a module, and the extracted
# wires of those nets would find no net.
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
    incr renamed
  }
}
puts "collector_eco: $renamed names written with plain slashes"

set ::clock_tree_built 1
read_constraints [dict get $sdc_by_mode func]
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# Annotate both corners with the extracted wires
# Every flat name holds a slash, so the parasitics carry another divider and are read with it. With
# the slash as divider, 53,000 drivers were left without wires and setup looked 150 ps better.
proc read_extracted_wires {} {
  sta::set_path_divider |
  foreach corner $::corners {
    read_spef -corner $corner $::eco_dir/objects/6_route.spef
  }
  sta::set_path_divider /
  report_parasitic_annotation
}
read_extracted_wires
report_corner_slack "eco extracted"

# Swap a cell to another flavour of the same layout, which needs no new routing
proc swap_flavour {inst flavour} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)(_ASAP7_75t_(?:SL|L|R))$} $master -> base old]} {
    return ""
  }
  if {$old eq $flavour} {
    return ""
  }
  set target [[ord::get_db] findMaster $base$flavour]
  if {$target eq "NULL"} {
    return ""
  }
  $inst swapMaster $target
  return $master
}

# Speed up the cells of the failing setup paths at the slow corner
# Only cells on paths below the margin are moved to SLVT, and each move is undone if it leaves a hold
# miss at its output.
set eco_hold_margin 2.0
set sped 0
for {set pass 0} {$pass < 4} {incr pass} {
  set names {}
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin -group_path_count 400 \
      -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        dict set names [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  }
  if {[dict size $names] == 0} break
  set changed 0
  dict for {name unused} $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [string match SDF* [[$inst getMaster] getName]]} continue
    set old [swap_flavour $inst _ASAP7_75t_SL]
    if {$old eq ""} continue
    set output [lindex [get_pins -of_objects [get_cells $name] -filter "direction == output"] 0]
    if {[get_property $output slack_min] < $eco_hold_margin} {
      $inst swapMaster [[ord::get_db] findMaster $old]
      continue
    }
    incr changed
    puts "collector_eco: $name from $old to SLVT for setup"
  }
  incr sped $changed
  if {$changed == 0} break
}
puts "collector_eco: $sped cells moved to SLVT for setup"

# Slow down the registers that launch hold misses at the fast corner
# The scan enable is left free, so that the scan links are timed as in the shift mode.
unset_case_analysis [get_ports scan_en]
set misses {}
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $eco_hold_margin -group_path_count 1000 \
    -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  set launcher [expr {[get_property $start is_port] ? "" : [[sta::sta_to_db_inst [$start instance]] getName]}]
  lappend misses [list $launcher [get_full_name [get_property $path endpoint]]]
}
puts "collector_eco: [llength $misses] hold endpoints below $eco_hold_margin ps"
set setup_reserve 30.0
set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
set slowed 0
foreach miss $misses {
  lassign $miss launcher endpoint
  if {$launcher eq ""} {
    puts "collector_eco: $endpoint is reached from a port and keeps its path"
    continue
  }
  set inst [$block findInst $launcher]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)(_ASAP7_75t_(?:SL|L))$} $master -> base flavour]} {
    puts "collector_eco: $endpoint is launched by $master, which has no slower flavour"
    continue
  }
  set output [sta::find_pin "[$inst getName]/QN"]
  if {$output eq "" || [get_property $output slack_max] < $setup_reserve} {
    puts "collector_eco: [$inst getName] keeps its flavour, because its setup slack is under $setup_reserve ps"
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster $base[dict get $slower $flavour]]
  incr slowed
  puts "collector_eco: [$inst getName] from $master for $endpoint"
}
puts "collector_eco: $slowed registers moved to a slower flavour"
set_case_analysis 0 [get_ports scan_en]

# Speed up the drivers of the nets near the slew limit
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
dict for {name pin} $drivers {
  set inst [$block findInst $name]
  set old [swap_flavour $inst _ASAP7_75t_SL]
  if {$old ne ""} {
    puts "collector_eco: $name from $old to SLVT for the slew at $pin"
  }
}

# Check the result on the same wires
read_extracted_wires
report_corner_slack "eco final"
report_check_types -max_slew -max_capacitance -violators
report_cell_count eco
check_placement -verbose
global_connect
check_supplies {VDD VSS}

write_db $eco_dir/6_eco.odb
puts "collector_eco: wrote $eco_dir/6_eco.odb"
