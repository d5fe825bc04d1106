# Final database

set build_dir $::env(BUILD_DIR)
source flow/common/checks.tcl
source flow/common/figures.tcl

read_db $::env(ROUTED)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect the supplies once more
global_connect
check_supplies {VDD VSS}
check_placement -verbose

# Stop on any row that is not filled from end to end
# Every row site must hold a cell, a tap or a filler, because the deck reads empty sites as breaks in the wells.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}
set empty [expr {($row_area - $cell_area) / ($dbu * $dbu)}]
puts [format "Rows %.1f um2, cells, taps and fill %.1f um2" [expr {$row_area / $dbu / $dbu}] [expr {$cell_area / $dbu / $dbu}]]
if {abs($empty) > 0.01} {
  error [format "%.3f um2 of the rows hold no cell" $empty]
}
report_cell_count final

write_db $build_dir/final.odb
write_def $build_dir/final.def
puts "Wrote $build_dir/final.odb and $build_dir/final.def"
