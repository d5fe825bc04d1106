# Keep-out and blockage view of a routed level

proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

proc rectangles {list} {
    return "[llength $list] [expr {[llength $list] == 1 ? "rectangle" : "rectangles"}]"
}

proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc area_um2 {rectangles} {
    set area 0.0
    foreach rect $rectangles {
        lassign $rect x0 y0 x1 y1
        set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
    }
    return [format %.1f [expr {$area / $::dbu / $::dbu}]]
}

# Print the view as both sessions see it, so that the two can be compared line by line
proc report_view {outline placement layer_rectangles regions} {
    lassign $outline x0 y0 x1 y1
    puts "keep_out view: outline [um [expr {$x1 - $x0}]] x [um [expr {$y1 - $y0}]] um"
    puts "keep_out view: placement blocked [area_um2 $placement] um2 in [rectangles $placement]"
    foreach rect [lsort $placement] {
        puts "keep_out view: placement rectangle [lmap corner $rect { um $corner }]"
    }
    dict for {layer rectangles} $layer_rectangles {
        puts "keep_out view: $layer blocked [area_um2 $rectangles] um2 in [rectangles $rectangles]"
        foreach rect [lsort $rectangles] {
            puts "keep_out view: $layer rectangle [lmap corner $rect { um $corner }]"
        }
    }
    foreach {name rect} $regions {
        lassign $rect x0 y0 x1 y1
        puts "keep_out view: region $name x [um $x0] to [um $x1], y [um $y0] to [um $y1] um"
    }
}

# Read the view back
# The technology alone is read, so every shape that comes back is the view's own.
if {[info exists ::env(READ_BACK)]} {
    puts "keep_out: reading $::env(READ_BACK) on $::env(TECH_LEF)"
    read_lef $::env(TECH_LEF)
    read_def $::env(READ_BACK)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    set placement {}
    foreach blockage [$block getBlockages] {
        lappend placement [corners [$blockage getBBox]]
    }
    set layer_rectangles [dict create]
    foreach layer [[ord::get_db_tech] getLayers] {
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] eq [$layer getName]} {
                dict lappend layer_rectangles [$layer getName] [corners $box]
            }
        }
    }
    set regions {}
    foreach region [$block getRegions] {
        foreach boundary [$region getBoundaries] {
            lappend regions [$region getName] [corners $boundary]
        }
    }
    report_view [corners [$block getDieArea]] $placement $layer_rectangles $regions
    puts "keep_out: read back [llength [$block getObstructions]] routing and [llength $placement] placement blockages"
    exit
}

set database $::env(DATABASE)
set output $::env(KEEP_OUT)
puts "keep_out: reading $database"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Collect the level's own keep-outs by layer
set keep_out_layers [dict create]
foreach obstruction [$block getObstructions] {
    if {[$obstruction getInstance] ne "NULL" || [$obstruction isFillObstruction]} {
        continue
    }
    set box [$obstruction getBBox]
    dict lappend keep_out_layers [[$box getTechLayer] getName] \
        [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set keep_out_placement {}
foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] ne "NULL" || [$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    lappend keep_out_placement [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "keep_out: [llength $keep_out_placement] placement keep-outs, routing keep-outs on\
    [expr {[dict size $keep_out_layers] ? [dict keys $keep_out_layers] : "no layer"}]"

# Find the routing layers that the level draws on
# A via counts on the layers below and above it.
set drawn [dict create]
proc mark_layer {layer} {
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        dict incr ::drawn [$layer getName]
    }
}
proc mark_via {via} {
    mark_layer [$via getBottomLayer]
    mark_layer [$via getTopLayer]
}

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                mark_layer [$box getTechLayer]
            }
        }
    }
    foreach box [$master getObstructions] {
        mark_layer [$box getTechLayer]
    }
}
puts "keep_out: layers of [dict size $masters] masters: [lsort -dictionary [dict keys $drawn]]"

set decoder [odb::dbWireDecoder]
set wire_count 0
foreach net [$block getNets] {
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            if {[$box isVia]} {
                mark_via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            } else {
                mark_layer [$box getTechLayer]
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr wire_count
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
                || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_RECT} {
            mark_layer [$decoder getLayer]
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            mark_via [$decoder getTechVia]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            mark_via [$decoder getVia]
        }
    }
}
foreach fill [$block getFills] {
    mark_layer [$fill getTechLayer]
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            mark_layer [$box getTechLayer]
        }
    }
}
puts "keep_out: $wire_count routed nets, layers drawn: [lsort -dictionary [dict keys $drawn]]"

# Block the outline less the keep-out on every layer drawn
set outline [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
proc outline_less {outline sets} {
    set result $outline
    foreach keep_out $sets {
        set result [odb::subtractSet $result $keep_out]
    }
    return [lmap rect [odb::getRectangles $result] { corners $rect }]
}
set placement [outline_less $outline $keep_out_placement]
set layer_rectangles [dict create]
foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {[dict exists $drawn $name]} {
        set sets [expr {[dict exists $keep_out_layers $name] ? [dict get $keep_out_layers $name] : {}}]
        dict set layer_rectangles $name [outline_less $outline $sets]
    }
}

# Name the keep-out regions
# A region is where the level keeps out cells and every layer that its own database blocks there.
set all_keep_outs [odb::newSetFromRect 0 0 0 0]
foreach keep_out [concat $keep_out_placement {*}[dict values $keep_out_layers]] {
    set all_keep_outs [odb::orSet $all_keep_outs $keep_out]
}
set regions {}
set index 0
foreach rect [odb::getRectangles $all_keep_outs] {
    lappend regions keep_out_$index [corners $rect]
    incr index
}

# Write the view
set channel [open $output w]
puts $channel "VERSION 5.8 ;"
puts $channel "DIVIDERCHAR \"/\" ;"
puts $channel "BUSBITCHARS \"\[\]\" ;"
puts $channel "DESIGN [$block getName] ;"
puts $channel "UNITS DISTANCE MICRONS $dbu ;"
puts $channel "DIEAREA ( [$die xMin] [$die yMin] ) ( [$die xMax] [$die yMax] ) ;"
puts $channel ""
if {[llength $regions]} {
    set keep_out_names [lsort [dict keys $keep_out_layers]]
    puts $channel "# Keep-out: no cells[expr {[llength $keep_out_names] ? " and no shapes on [join $keep_out_names {, }]" : ""}]"
    puts $channel "REGIONS [expr {[llength $regions] / 2}] ;"
    foreach {name rect} $regions {
        lassign $rect x0 y0 x1 y1
        puts $channel "- $name ( $x0 $y0 ) ( $x1 $y1 ) ;"
    }
    puts $channel "END REGIONS"
    puts $channel ""
}
set count [llength $placement]
dict for {name rectangles} $layer_rectangles {
    incr count [llength $rectangles]
}
puts $channel "# Blocked for cells and on every layer that the level draws on, outside its keep-out"
puts $channel "BLOCKAGES $count ;"
foreach rect $placement {
    lassign $rect x0 y0 x1 y1
    puts $channel "- PLACEMENT RECT ( $x0 $y0 ) ( $x1 $y1 ) ;"
}
dict for {name rectangles} $layer_rectangles {
    foreach rect $rectangles {
        lassign $rect x0 y0 x1 y1
        puts $channel "- LAYER $name RECT ( $x0 $y0 ) ( $x1 $y1 ) ;"
    }
}
puts $channel "END BLOCKAGES"
puts $channel ""
puts $channel "END DESIGN"
close $channel

report_view [corners $die] $placement $layer_rectangles $regions
puts "keep_out: wrote $output"
