# Collector power grid

source flow/collector/settings.tcl
source flow/common/platform.tcl
source flow/common/checks.tcl

read_db $build_dir/2_floorplan.odb

# Connect the supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, M5 straps and the M6 straps that are the block's supply pins
# The straps run to the block edges, past the core's margins, so that the outer rails get their vias.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $strap_pitch \
  -offset $m5_strap_offset \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset $m6_strap_offset \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins on M4, joined by the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
  -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Report the M6 straps for the top level
# The top's M8 straps must lie on these, at the same pitch and offset from the block's origin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rows {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $supply_pin_layer} continue
      lappend rows [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
    }
  }
  set rows [lsort -real -unique $rows]
  if {[llength $rows] < 2} {
    error "$net_name has fewer than two $supply_pin_layer straps"
  }
  puts [format "%s straps on %s: %d, first centre at y = %.3f um, pitch %.3f um" \
    $net_name $supply_pin_layer [llength $rows] [lindex $rows 0] [expr {[lindex $rows 1] - [lindex $rows 0]}]]
}

check_supplies {VDD VSS}

write_db $build_dir/3_pdn.odb
puts "Wrote $build_dir/3_pdn.odb"
