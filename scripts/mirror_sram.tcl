# Mirror lane 1's SRAM

read_db build/collector/4_place.odb
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set srams [$inst getName] $inst
  }
}
set lane1 [dict get $srams [lindex [lsort -dictionary [dict keys $srams]] 1]]
$lane1 setPlacementStatus PLACED
$lane1 setOrient MY
$lane1 setPlacementStatus FIRM
puts "[$lane1 getName] is now [$lane1 getOrient]"
write_db build/collector/checks/4_place.odb
