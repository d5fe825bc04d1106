# Damage a copy of the collector

read_db $::env(DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]

# Take the first box of a pin away, and return its layer and size
proc lift_pin {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set shape [list [$box getTechLayer] [$box xMin] [$box yMin] [$box getDX] [$box getDY]]
  odb::dbBox_destroy $box
  return [list $pin {*}$shape]
}

switch $::env(DAMAGE) {
  smp_pin_moved {
    # Shift a sample pin 1 um east along the north edge
    lassign [lift_pin {smp_data[0]}] pin layer x y width height
    odb::dbBox_create $pin $layer [expr {$x + 1000}] $y [expr {$x + 1000 + $width}] [expr {$y + $height}]
    puts "smp_data\[0\] moved from [expr {$x / 1000.0}] um to [expr {($x + 1000) / 1000.0}] um"
  }
  smp_pin_on_south_edge {
    # Put a sample pin on the south edge, below its old place
    lassign [lift_pin {smp_data[0]}] pin layer x y width height
    odb::dbBox_create $pin $layer $x [$die yMin] [expr {$x + $width}] [expr {[$die yMin] + $height}]
    puts "smp_data\[0\] moved to the south edge at [expr {$x / 1000.0}] um"
  }
  pin_outside_groups {
    # Add an output pin that belongs to no port group, beside clk
    set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
    set net [odb::dbNet_create $block spare_flag]
    set bterm [odb::dbBTerm_create $net spare_flag]
    $bterm setIoType OUTPUT
    set pin [odb::dbBPin_create $bterm]
    set x [expr {[$clock_box xMin] + 4000}]
    odb::dbBox_create $pin [$clock_box getTechLayer] $x [$clock_box yMin] [expr {$x + [$clock_box getDX]}] [$clock_box yMax]
    $pin setPlacementStatus FIRM
    puts "spare_flag added on the south edge at [expr {$x / 1000.0}] um"
  }
  slvt_share {
    # Swap logic cells for their SLVT twins until a third of them are SLVT
    set cells {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE" && ![[$inst getMaster] isBlock]} {
        lappend cells $inst
      }
    }
    set wanted [expr {[llength $cells] / 3}]
    set swapped 0
    foreach inst $cells {
      set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] _ASAP7_75t_SL]]
      if {$twin ne "NULL" && $twin ne [$inst getMaster]} {
        $inst swapMaster $twin
        incr swapped
      }
      if {$swapped >= $wanted} break
    }
    puts "slvt_share: $swapped of [llength $cells] cells swapped to SLVT"
  }
  default {
    error "check_floorplan_break: unknown damage $::env(DAMAGE)"
  }
}

write_db $::env(DAMAGED_DATABASE)
