# Top session setup

set_thread_count 4

# Detailed routing runs alone (the Makefile holds a lock around it), so it takes most of the cores
set detail_route_threads 12

set platform $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform/lib/NLDM
source $platform/liberty_suppressions.tcl

# Read the cells of one corner in every flavour, the slow corner unless the caller names another
# Stages from the clock tree on read the slow and fast corners together, each with its own
# collector view.
if {[info exists ::env(TWO_CORNERS)]} {
    set corners {slow fast}
    define_corners {*}$corners
} else {
    set corner [expr {[info exists ::env(LIBRARY_CORNER)] ? $::env(LIBRARY_CORNER) : "SS"}]
    set corners [list [dict get {SS slow TT typical FF fast} $corner]]
}
foreach role $corners {
    set tag [dict get {slow SS typical TT fast FF} $role]
    set options [expr {[info exists ::env(TWO_CORNERS)] ? [list -corner $role] : {}}]
    foreach flavour {LVT RVT SLVT} {
        foreach library [lsort [glob $library_dir/asap7sc7p5t_*_${flavour}_${tag}_nldm_2*.lib*]] {
            read_liberty {*}$options $library
        }
    }

    # Read the SRAMs, which have one view only
    foreach memory {fakeram_256x128 fakeram_256x64} {
        read_liberty {*}$options $library_dir/$memory.lib
    }

    # Read the hardened collector
    if {[info exists ::env(TWO_CORNERS)]} {
        read_liberty {*}$options [file join [file dirname $::env(COLLECTOR_LIB)] collector_$role.lib]
    } elseif {[info exists ::env(COLLECTOR_LIB)]} {
        read_liberty $::env(COLLECTOR_LIB)
    }
}

# Give M8 and M9 the extraction rules' resistance, which the platform leaves at zero
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Read a mode's constraints, and stop on an error or a warning
proc read_constraints {path} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 [list read_sdc $path]} result]
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {$failed} {
        error "constraints: $path failed: $result"
    }
    if {[regexp -nocase {warning|error} $messages]} {
        error "constraints: $path gave warnings"
    }
    puts "constraints: $path read"
}

# Stop on anything that check_setup finds: unconstrained endpoints, unclocked registers, loops
proc check_constraints {mode} {
    sta::redirect_string_begin
    check_setup -verbose
    set findings [sta::redirect_string_end]
    puts -nonewline $findings
    if {[string trim $findings] ne ""} {
        error "constraints: check_setup is not clean in mode $mode"
    }
    puts "constraints: check_setup clean in mode $mode"
}
