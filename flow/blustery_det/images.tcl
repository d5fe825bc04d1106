# Top congestion picture at placement

# Run the steps below under catch, because the GUI would wait for a user after an error
if {![info exists ::images_started]} {
    set ::images_started 1
    if {[catch {source [info script]} message]} {
        puts "images: $message"
        exit 1
    }
    exit
}

set build $::env(BUILD_DIR)
set image_dir $::env(IMAGE_DIR)
read_db $build/4_place.odb
source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the channel above the keep-out, between the keep-out blockage and the collectors
set keepout ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] == 0 && [$box yMin] == 0} {
        set keepout $box
    }
}
if {$keepout eq ""} {
    error "images: no keep-out blockage found at the south-west corner"
}
set collector_bottom ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "collector"} {
        set bottom [[$inst getBBox] yMin]
        if {$collector_bottom eq "" || $bottom < $collector_bottom} {
            set collector_bottom $bottom
        }
    }
}
set channel [list 0 [expr {[$keepout yMax] / double($dbu)}] \
                 [expr {[$keepout xMax] / double($dbu)}] [expr {$collector_bottom / double($dbu)}]]
puts [format "images: channel above the keep-out (%.1f, %.1f) to (%.1f, %.1f) um" {*}$channel]

# Route globally for the congestion map
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $image_dir/congestion.rpt

# Measure the channel's congestion from the heat map, tile by tile
gui::set_heatmap Routing ShowLegend 1
gui::dump_heatmap Routing $image_dir/routing_congestion.csv
lassign $channel left bottom right top
set tiles 0
set total 0.0
set worst 0.0
set source [open $image_dir/routing_congestion.csv]
gets $source
while {[gets $source line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 value
    if {$x0 >= $left && $x1 <= $right && $y0 >= $bottom && $y1 <= $top} {
        incr tiles
        set total [expr {$total + $value}]
        set worst [expr {max($worst, $value)}]
    }
}
close $source
if {$tiles == 0} {
    error "images: no congestion tiles inside the channel"
}
puts [format "images: channel congestion over %d tiles, mean %.1f%%, worst %.1f%%" \
          $tiles [expr {$total / $tiles}] $worst]

# Draw the congestion of the channel above the keep-out
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
set margin 10.0
save_image -area [list [expr {$left}] [expr {$bottom - $margin}] [expr {$right + $margin}] [expr {$top + $margin}]] \
    -width 1600 $image_dir/channel_congestion.png
puts "images: wrote $image_dir/channel_congestion.png"
