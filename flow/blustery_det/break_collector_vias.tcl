# Collector supply via check, broken input

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Remove the M7-M8 cuts that stand on the lowest VDD strap of the first collector
set victim ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "collector" && ($victim eq "" || [[$inst getBBox] xMin] < [[$victim getBBox] xMin])} {
        set victim $inst
    }
}
set lowest ""
foreach mpin [[[$victim getMaster] findMTerm VDD] getMPins] {
    foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] eq "M6" && ($lowest eq "" || [$geometry yMin] < [$lowest yMin])} {
            set lowest $geometry
        }
    }
}
lassign [$victim getOrigin] origin_x origin_y
set bottom [expr {$origin_y + [$lowest yMin]}]
set top [expr {$origin_y + [$lowest yMax]}]
set removed 0
foreach wire [[$block findNet VDD] getSWires] {
    foreach box [$wire getWires] {
        if {![$box isVia] || [$box yMin] < $bottom || [$box yMax] > $top} {
            continue
        }
        if {[$box xMin] < [[$victim getBBox] xMin] || [$box xMax] > [[$victim getBBox] xMax]} {
            continue
        }
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getTopLayer] getName] eq "M8"} {
            odb::dbSBox_destroy $box
            incr removed
        }
    }
}
puts "break_collector_vias: removed $removed M7-M8 vias from [$victim getName] VDD at y [expr {$bottom / 1000.0}] um"
write_db $::env(BROKEN_DATABASE)
