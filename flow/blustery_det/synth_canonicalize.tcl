# Collector instance parameters

# Unset every parameter that slang copies onto the collector black box, so that the netlist
# instantiates the block as the RTL does, with no override
set names {}
foreach line [split [tee -q -s result.string dump t:collector] "\n"] {
    if {[regexp {^\s*parameter\s+\\(\S+)} $line -> name]} {
        dict set names $name 1
    }
}
foreach name [dict keys $names] {
    setparam -unset $name t:collector
}
puts "synth_canonicalize: unset [dict keys $names] on the collector instances"
