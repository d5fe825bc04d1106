# Top session setup

set_thread_count 4

set platform $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform/lib/NLDM
source $platform/liberty_suppressions.tcl

# Read the cells of one corner in every flavour, the slow corner unless the caller names another
set corner [expr {[info exists ::env(LIBRARY_CORNER)] ? $::env(LIBRARY_CORNER) : "SS"}]
foreach flavour {LVT RVT SLVT} {
    foreach library [lsort [glob $library_dir/asap7sc7p5t_*_${flavour}_${corner}_nldm_2*.lib*]] {
        read_liberty $library
    }
}

# Read the SRAMs, which have one view only
foreach memory {fakeram_256x128 fakeram_256x64} {
    read_liberty $library_dir/$memory.lib
}

# Read the hardened collector at the slow corner
if {[info exists ::env(COLLECTOR_LIB)]} {
    read_liberty $::env(COLLECTOR_LIB)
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
