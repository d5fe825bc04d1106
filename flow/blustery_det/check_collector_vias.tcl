# Collector supply via check

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc via_layers {box} {
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
        set via [$box getTechVia]
    }
    return "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
}

# Collect the M8 straps and the M6-M7 and M7-M8 cuts of each supply net
foreach net_name {VDD VSS} {
    set m8($net_name) {}
    set lower($net_name) {}
    set upper($net_name) {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {![$box isVia]} {
                if {[[$box getTechLayer] getName] eq "M8"} {
                    lappend m8($net_name) $corners
                }
                continue
            }
            switch [via_layers $box] {
                M6-M7 { lappend lower($net_name) $corners }
                M7-M8 { lappend upper($net_name) $corners }
            }
        }
    }
    puts "check_collector_vias: $net_name has [llength $m8($net_name)] M8 shapes,\
          [llength $lower($net_name)] M6-M7 and [llength $upper($net_name)] M7-M8 vias"
}

proc inside {inner outer} {
    lassign $inner x0 y0 x1 y1
    lassign $outer left bottom right top
    return [expr {$x0 >= $left && $x1 <= $right && $y0 >= $bottom && $y1 <= $top}]
}

proc overlap {first second} {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Check that every M6 supply strap of every collector has an M8 strap on it and a via stack to it
set checked 0
set failures {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "collector"} {
        continue
    }
    if {[$inst getOrient] ne "R0"} {
        lappend failures "[$inst getName] is not placed R0"
        continue
    }
    lassign [$inst getOrigin] origin_x origin_y
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
            continue
        }
        set net_name [$net getName]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[[$geometry getTechLayer] getName] ne "M6" || [$geometry getDX] < [[$inst getMaster] getWidth] / 2} {
                    continue
                }
                set strap [list [expr {$origin_x + [$geometry xMin]}] [expr {$origin_y + [$geometry yMin]}] \
                               [expr {$origin_x + [$geometry xMax]}] [expr {$origin_y + [$geometry yMax]}]]
                lassign $strap strap_left strap_bottom strap_right strap_top
                set where [format "%s %s strap at y %.3f um" [$inst getName] $net_name [expr {$strap_bottom / double($dbu)}]]
                incr checked

                set covered 0
                foreach shape $m8($net_name) {
                    lassign $shape x0 y0 x1 y1
                    if {$y0 == $strap_bottom && $y1 == $strap_top && $x0 <= $strap_left && $x1 >= $strap_right} {
                        set covered 1
                        break
                    }
                }
                if {!$covered} {
                    lappend failures "$where has no M8 strap lying on it"
                }

                set tops {}
                foreach cut $upper($net_name) {
                    if {[inside $cut $strap]} {
                        lappend tops $cut
                    }
                }
                set stacks 0
                foreach cut $lower($net_name) {
                    if {![inside $cut $strap]} {
                        continue
                    }
                    foreach top $tops {
                        if {[overlap $cut $top]} {
                            incr stacks
                            break
                        }
                    }
                }
                if {$stacks == 0} {
                    lappend failures "$where has no via stack from M8"
                }
            }
        }
    }
}

# Write the report
set report [open $::env(REPORT) w]
puts $report "collector supply straps checked: $checked"
puts $report "failures: [llength $failures]"
foreach failure $failures {
    puts $report $failure
}
close $report
puts "check_collector_vias: $checked straps checked, [llength $failures] failures"
foreach failure [lrange $failures 0 19] {
    puts "check_collector_vias: $failure"
}
if {$checked == 0 || [llength $failures] > 0} {
    exit 1
}
