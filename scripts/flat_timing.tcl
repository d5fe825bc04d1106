# Flat timing of one mode and corner

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
puts "flat_timing: $mode $corner, reading Liberty"

# Read the cells of the corner and the SRAMs
define_corners $corner
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
    read_liberty $library_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    read_liberty $library_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $::env(FLAT_LIBERTY)/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
read_liberty $library_dir/fakeram_256x128.lib
read_liberty $library_dir/fakeram_256x64.lib

# Link the collector netlist under the top
puts "flat_timing: $mode $corner, linking"
read_verilog $::env(FLAT_COLLECTOR_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -no_black_boxes blustery_det
set collectors {u_collector0 u_collector1 u_collector2 u_collector3}
foreach collector $collectors {
    if {![get_property [get_cells $collector] is_hierarchical]} {
        error "$collector is not linked to the collector netlist"
    }
}

# Read the parasitics of both levels
puts "flat_timing: $mode $corner, reading parasitics"
read_spef $::env(FLAT_TOP_SPEF)
foreach collector $collectors {
    read_spef -path $collector $::env(FLAT_COLLECTOR_SPEF)
}

# Count unannotated drivers that have a load
# A driver without a load (the tree's dummy loads, unused SRAM outputs) has no wire to extract.
# Its pin has no wire edge in the timing graph.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set partial [string first "partially unannotated" $annotation]
foreach line [split [string range $annotation 0 $partial] \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set edges [[lindex [[get_pins $name] vertices] 0] out_edge_iterator]
    if {[$edges has_next]} {
        lappend unannotated $name
    }
    $edges finish
}
puts [lindex [split $annotation \n] 0]
puts "flat_timing: unannotated loaded drivers [llength $unannotated]"
foreach name [lrange $unannotated 0 19] {
    puts "  $name"
}
puts "flat_timing: partially annotated drivers [expr {[regexp {Found (\d+) partially} $annotation -> count] ? $count : "none"}]"
puts [lindex [regexp -inline {Found \d+ partially.*} $annotation] 0]

# Read the constraints on the built tree
puts "flat_timing: $mode $corner, reading $::env(FLAT_SDC)"
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Count registers without a clock
sta::redirect_string_begin
check_setup -verbose -no_clock
set unclocked [sta::redirect_string_end]
puts -nonewline $unclocked
puts "flat_timing: unclocked register pins [expr {[regexp {There (?:is|are) (\d+) unclocked} $unclocked -> count] ? $count : 0}]"

# Report slack
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_tns -max -digits 2
report_tns -min -digits 2
puts "flat_timing: violating endpoints setup [sta::endpoint_violation_count max] hold [sta::endpoint_violation_count min]"
report_checks -path_delay max -format full_clock_expanded -digits 2
report_checks -path_delay min -format full_clock_expanded -digits 2

# Report paths across the collector boundary
foreach {group ports} {
    flags {det_*}
    bins {bin_*}
    configuration {cfg_*}
    haze {haze_*}
    samples {smp_*}
    reset {rst_n}
    scan {scan_*}
} {
    set pins [get_pins [lmap collector $collectors { string cat $collector / $ports }]]
    report_checks -path_delay max -through $pins -format full_clock_expanded -digits 2
    sta::redirect_string_begin
    report_checks -path_delay min -through $pins -format full_clock_expanded -digits 2
    set hold_report [sta::redirect_string_end]
    puts -nonewline $hold_report
    set slack {}
    foreach side {max min} {
        set path [lindex [find_timing_paths -path_delay $side -through $pins] 0]
        lappend slack [expr {$path eq "" ? "none" : [format %.2f [get_property $path slack]]}]
    }
    puts "flat_timing: boundary $group setup [lindex $slack 0] hold [lindex $slack 1]"

    # Estimate the non-common clock delay of the worst hold path from its report
    # The clock pins' lines give the launch and capture arrivals. With derates of 5% early and
    # late, the reconvergence credit is a tenth of the common delay.
    set clock_times {}
    foreach {all time} [regexp -all -inline {([-\d.]+) [\^v] \S+/(?:CLK|clk) \(} $hold_report] {
        lappend clock_times $time
    }
    if {[lindex $slack 1] eq "none"} {
        continue
    }
    if {![regexp {([-\d.]+)\s+[-\d.]+\s+clock reconvergence pessimism} $hold_report -> credit]} {
        error "no reconvergence line in the $group hold report"
    }
    if {[regexp {Startpoint: \S+ \(input port} $hold_report] || [llength $clock_times] < 2} {
        puts "flat_timing: boundary $group hold path starts at a port, so it has no launch clock"
        continue
    }
    set launch [lindex $clock_times 0]
    set capture [lindex $clock_times end]
    set common [expr {abs($credit) / 0.10}]
    puts [format "flat_timing: boundary %s hold path clock %.2f launch, %.2f capture, about %.2f common, %.2f non-common" \
        $group $launch $capture $common [expr {$launch + $capture - 2.0 * $common}]]
}

# Measure the clock arrival at both levels' registers
# The latencies come from the procedure that the SDC sources, so each register counts as the port
# budgets count it, midway between its early and late arrival.
set arrivals {collectors {} top {}}
dict for {pin latency} [dict get [::clock_arrival::latencies {fakeram_256x128 fakeram_256x64}] clk] {
    set level [expr {[string match u_collector* [get_full_name $pin]] ? "collectors" : "top"}]
    dict lappend arrivals $level [sta::time_sta_ui [dict get $latency $corner]]
}
foreach level {collectors top} {
    set times [dict get $arrivals $level]
    if {![llength $times]} {
        error "no register of the $level is clocked by clk"
    }
    set mean($level) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "flat_timing: clock arrival %s mean %.2f min %.2f max %.2f over %d registers" $level \
        $mean($level) [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}
puts [format "flat_timing: clock arrival difference %.2f" [expr {$mean(collectors) - $mean(top)}]]

puts "flat_timing: session finished"
