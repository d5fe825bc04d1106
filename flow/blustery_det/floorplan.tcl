# Top floorplan

set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the technology, the cells and the macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $::env(COLLECTOR_LEF)

# Link the netlist
read_verilog $build/synth/1_synth.v
link_design blustery_det
source [file dirname [info script]]/setup.tcl
source flow/common/checks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# Find the collectors and the SRAMs
set collectors [instances_of collector]
set records [instances_of fakeram_256x128]
set hazes [instances_of fakeram_256x64]
if {[llength $collectors] != 4 || [llength $records] != 2 || [llength $hazes] != 1} {
    error "floorplan: expected 4 collectors, 2 record SRAMs and 1 haze SRAM, found\
           [llength $collectors], [llength $records] and [llength $hazes]"
}
set collector_master [[ord::get_db] findMaster collector]
set collector_width [expr {[$collector_master getWidth] / double($dbu)}]
set collector_height [expr {[$collector_master getHeight] / double($dbu)}]
puts "floorplan: collector $collector_width x $collector_height um"

# Size the die from the collector outline. The row of collectors sits 4 um in from the
# north, west and east edges with 10 um between them, and a 10 um channel separates it
# from the strip below. The strip must be as tall as the keep-out (2H/5), so the collector
# row with its margin and channel fills 3H/5. The collector pitch is rounded up to
# 0.432 um, a common multiple of the site and the M5 track pitch, so that every copy
# sees the same tracks over its pins.
set edge_margin 4.0
set channel_height 10.0
set track_site_grid 0.432
set first_x [snap_up $edge_margin $track_site_grid]
set collector_pitch [snap_up [expr {$collector_width + 10.0}] $track_site_grid]
set die_width [snap_up [expr {$first_x + 3 * $collector_pitch + $collector_width + $edge_margin}] $site_width]
set die_height [snap_up [expr {($collector_height + $channel_height + $edge_margin) / 0.6}] $row_height]
while 1 {
    set collector_y [snap_down [expr {$die_height - $edge_margin - $collector_height}] $row_height]
    set keepout_x [snap_up [expr {$die_width / 5.0}] $site_width]
    set keepout_y [snap_up [expr {2.0 * $die_height / 5.0}] $row_height]
    set strip_top [expr {$collector_y - $channel_height}]
    if {$strip_top >= $keepout_y - 1e-6} {
        break
    }
    set die_height [expr {$die_height + $row_height}]
}
puts [format "floorplan: die %.3f x %.3f um, keep-out %.3f x %.3f um, strip top %.3f um" \
          $die_width $die_height $keepout_x $keepout_y $strip_top]

# Keep the rows two rows in from the south and north edges, or the outer rails lose their vias
set core_bottom [expr {2 * $row_height}]
set core_top [expr {$die_height - 2 * $row_height}]

# End the core ten sites short of the east edge, so that no supply strap and none of its via
# stacks stands at the edge. There the last M5 strap pair fell on the east pins, and 30 of them
# shorted to its M4 landing pads or broke their spacing in detailed routing.
set core_right [expr {$die_width - 10 * $site_width}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $core_bottom $core_right $core_top] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Place the collectors in one unmirrored row along the north edge
set index 0
foreach name $collectors {
    set x [expr {$first_x + $index * $collector_pitch}]
    place_macro -macro_name $name -location [list $x $collector_y] -orientation R0 -exact
    puts [format "floorplan: %s at (%.3f, %.3f) R0" $name $x $collector_y]
    incr index
}

# Place the SRAMs flush with the south core edge near the east end of the strip. The record
# pair stands back to back: the west one faces the fusion logic and the east one faces
# the stream logic, which also faces the haze SRAM. An east column keeps room for the
# register port and the port registers beside the east pins.
set memory_width [expr {[[[ord::get_db] findMaster fakeram_256x128] getWidth] / double($dbu)}]
set east_column 10.0
set stream_width 40.0
set haze_x [snap_down [expr {$die_width - $east_column - $memory_width}] $site_width]
set record_east_x [snap_down [expr {$haze_x - $stream_width - $memory_width}] $site_width]
set record_west_x [expr {$record_east_x - $memory_width}]
set sram_places [list \
    [lindex $records 0] $record_west_x R0 \
    [lindex $records 1] $record_east_x MY \
    [lindex $hazes 0] $haze_x R0]
# Stand the SRAMs on a multiple of the M4 track pitch, as in the collector, where the same pins
# route cleanly. On the core's edge the clock pin of the haze SRAM fell between two tracks, and
# the router found no path to it (DRT-0255).
set sram_y [snap_up $core_bottom 0.048]
foreach {name x orientation} $sram_places {
    place_macro -macro_name $name -location [list $x $sram_y] -orientation $orientation -exact
    puts [format "floorplan: %s at (%.3f, %.3f) %s" $name $x $sram_y $orientation]
}

# Keep the PLL corner free of cells and of metal on every layer
create_blockage -region [list 0 0 $keepout_x $keepout_y]
set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] > 0} {
        odb::dbObstruction_create $block $layer 0 0 \
            [expr {round($keepout_x * $dbu)}] [expr {round($keepout_y * $dbu)}]
    }
}

# Remove the rows under the macros and the short rows beside the collectors, which would
# get no taps, then cut every row back to the east edge of the keep-out. The row that sits
# on the keep-out's north edge goes too, because its rail would touch the blockage.
cut_rows -halo_width_x 2 -halo_width_y 2 -row_min_width 14
set keepout_east [expr {round($keepout_x * $dbu)}]
set keepout_north [expr {round(($keepout_y + $row_height) * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $keepout_east || [$box yMin] >= $keepout_north} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orientation [$row getOrient]
    set row_end [$box xMax]
    set row_y [$box yMin]
    odb::dbRow_destroy $row
    set site_count [expr {($row_end - $keepout_east) / [$site getWidth]}]
    if {$site_count > 0} {
        odb::dbRow_create $block $name $site $keepout_east $row_y $orientation HORIZONTAL \
            $site_count [$site getWidth]
    }
}

# Put each sample pin on the north edge straight above the collector pin that it feeds
set pin_length 0.192
foreach name $collectors {
    foreach iterm [[$block findInst $name] getITerms] {
        if {![string match smp_* [[$iterm getMTerm] getName]]} {
            continue
        }
        set ports [[$iterm getNet] getBTerms]
        if {[llength $ports] != 1} {
            error "floorplan: [$iterm getName] is not driven straight from a top port"
        }
        set x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2.0 / $dbu}]
        place_pin -pin_name [[lindex $ports 0] getName] -layer M5 \
            -location [list $x [expr {$die_height - $pin_length / 2}]] -pin_size [list 0.024 $pin_length]
    }
}

# Place the other pins by side
set channel_bottom $strip_top
set channel_top $collector_y
set south_first [expr {$keepout_x + 2.0}]
set south_last [expr {$keepout_x + 42.0}]
set_io_pin_constraint -pin_names [get_ports {pos_*}] -region left:$channel_bottom-$channel_top
set_io_pin_constraint -pin_names [get_ports {dma_* reg_* clk_reg rst_reg_n}] -region right:0-$strip_top
set_io_pin_constraint -pin_names [get_ports {clk rst_n scan_*}] -region bottom:$south_first-$south_last
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.144 -corner_avoidance 1.0

# Insert taps and end caps
# The master is the collector's, because sign-off's well check counts as taps only the master that
# the top itself uses, and it flagged all 1,568 of the collectors' n-wells when the two differed.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2

# Check the macros and report the floorplan
check_macros
set core_area [expr {$core_right * ($core_top - $core_bottom)}]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
          $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

write_db $build/2_floorplan.odb
puts "floorplan: wrote $build/2_floorplan.odb"
