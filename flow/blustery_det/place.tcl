# Top placement

set build $::env(BUILD_DIR)
read_db $build/3_pdn.odb
source [file dirname [info script]]/setup.tcl
read_constraints constraints/blustery_det_func.sdc
check_constraints func

set block [ord::get_db_block]

# Set the routing layers and the platform's global route adjustment
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Keep to the cells that synthesis may use, and to flops that have a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Buffer the ports, which gives every sample its one buffer to the collector
puts "place: buffering ports"
buffer_ports

# Place globally for timing alone. Routability mode counts the keep-out, where no layer has
# any capacity, as overflow that no placement can remove, and iterates to its limit. The
# channel's congestion is judged by global routing with the pictures instead.
puts "place: global placement"
set start [clock seconds]
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
puts "place: global placement took [expr {[clock seconds] - $start}] s"
estimate_parasitics -placement

# Repair slew, capacitance and fanout. Free the scan enable first, because the resizer leaves
# a net under case analysis alone, and this one reaches every collector and clock gate.
puts "place: repairing the design"
unset_case_analysis [get_ports scan_en]
repair_design

# Legalize
puts "place: detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Count the cells by flavour
set counts [dict create SLVT 0 LVT 0 RVT 0 other 0]
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    incr cells
    switch -glob [$master getName] {
        *_ASAP7_75t_SL { dict incr counts SLVT }
        *_ASAP7_75t_L { dict incr counts LVT }
        *_ASAP7_75t_R { dict incr counts RVT }
        default { dict incr counts other }
    }
}
puts "place: $cells cells, flavours $counts"
set slvt_share [expr {$cells ? 100.0 * [dict get $counts SLVT] / $cells : 0.0}]
puts [format "place: SLVT share %.1f%% of cells, limit 28%%" $slvt_share]
report_design_area

write_db $build/4_place.odb
puts "place: wrote $build/4_place.odb"
