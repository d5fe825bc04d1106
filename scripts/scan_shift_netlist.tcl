# Netlist for the scan shift simulations

read_db $::env(DATABASE)

# Leave out the cells without logic
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}

# Rename each net that shares its name with an instance
# Verilog allows one name per scope, and the clock tree stage names some buffers after their
# output nets. A net on a port keeps the port's name, so its instance is renamed instead.
set block [ord::get_db_block]
set instance_names [dict create]
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] $inst
}
set renamed_nets 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $instance_names $name]} continue
  set kind [expr {[llength [$net getBTerms]] > 0 ? "inst" : "net"}]
  set suffix 0
  while {[$block findNet ${name}_$kind$suffix] ne "NULL" || [dict exists $instance_names ${name}_$kind$suffix]} {
    incr suffix
  }
  if {$kind eq "inst"} {
    [dict get $instance_names $name] rename ${name}_$kind$suffix
  } else {
    $net rename ${name}_$kind$suffix
  }
  incr renamed_nets
}
if {$renamed_nets > 0} {
  puts "Renamed $renamed_nets nets or instances that shared a name"
}

write_verilog -remove_cells $physical_cells $::env(NETLIST)

# Name every cell by its RVT twin
# The kit has simulation models for the RVT cells only. The L and SL cells have the same function.
set handle [open $::env(NETLIST) r]
set text [read $handle]
close $handle
set renamed [regsub -all {_ASAP7_75t_(L|SL) } $text {_ASAP7_75t_R } text]
set handle [open $::env(NETLIST) w]
puts -nonewline $handle $text
close $handle
puts "Wrote $::env(NETLIST), $renamed cells renamed to RVT"
