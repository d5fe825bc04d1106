# Placed collector netlist for simulation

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
