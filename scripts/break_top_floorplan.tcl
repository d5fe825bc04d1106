# Damage a copy of the placed top

read_db $::env(DATABASE)
set block [ord::get_db_block]

switch $::env(DAMAGE) {
  mirror_collector {
    # Mirror the third collector from the west in place
    set collectors {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "collector"} {
        lappend collectors [list $inst [[$inst getBBox] xMin]]
      }
    }
    set collector [lindex [lsort -integer -index 1 $collectors] 2 0]
    set box [$collector getBBox]
    set corner [list [$box xMin] [$box yMin]]
    $collector setPlacementStatus PLACED
    $collector setOrient MY
    $collector setLocation {*}$corner
    $collector setPlacementStatus LOCKED
    puts "[$collector getName] is now [$collector getOrient] at [$collector getLocation]"
  }
  cell_in_keepout {
    # Move the first placed logic cell into the middle of the keep-out
    set moved ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} {
        set moved $inst
        break
      }
    }
    if {$moved eq ""} {
      error "break_top_floorplan: no placed logic cell to move"
    }
    set die [$block getDieArea]
    $moved setLocation [expr {[$die dx] / 10}] [expr {[$die dy] / 5}]
    puts "[$moved getName] is now at [$moved getLocation]"
  }
  default {
    error "break_top_floorplan: unknown damage $::env(DAMAGE)"
  }
}

write_db $::env(DAMAGED_DATABASE)
