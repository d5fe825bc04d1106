# Pin order of a routed level

set database $::env(DATABASE)
set output $::env(PIN_ORDER)
puts "pin_order: reading $database"
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
    global dbu
    return [format %.3f [expr {$value / double($dbu)}]]
}

# Take each signal pin's shape and the die edge nearest to it
set rows {}
set supply_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        incr supply_count
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
        error "pin_order: [$bterm getName] has [llength $bpins] pins, where one shape is expected"
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
        north [expr {[$die yMax] - $y}] \
        east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] \
        west [expr {$x - [$die xMin]}]]
    set edge north
    foreach {side distance} $distances {
        if {$distance < [dict get $distances $edge]} {
            set edge $side
        }
    }
    set along [expr {$edge in {north south} ? $x : $y}]
    lappend rows [list $edge $along [$bterm getName] [[$box getTechLayer] getName] \
        [um $x] [um $y] [um [$box getDX]] [um [$box getDY]]]
}
puts "pin_order: [llength $rows] signal pins, $supply_count supply ports left out"

# Number the pins along each edge
# North and south count from west to east, east and west from south to north.
set channel [open $output w]
puts $channel "# [$block getName] pin order of $database"
puts $channel "pin,edge,order,layer,x_um,y_um,width_um,height_um"
foreach edge {north east south west} {
    set edge_rows [lsearch -all -inline -index 0 $rows $edge]
    set order 0
    foreach row [lsort -real -index 1 $edge_rows] {
        lassign $row side along name layer x y width height
        incr order
        puts $channel [join [list $name $edge $order $layer $x $y $width $height] ,]
    }
    puts "pin_order: $edge edge $order pins"
}
close $channel
puts "pin_order: wrote $output"
