# Scan chain tracing, shared by the floorplan check and the chain length writer

# Trace each chain through buffers and inverters
# The loads of a net are searched for SI pins; a buffer or inverter on the way is passed through.
proc next_scan_inputs {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set master_name [[$iterm getMTerm] getMaster]
      set master_name [$master_name getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master_name]} {
        lappend found [$iterm getInst]
      } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}
proc reaches_port {net port} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return 0
}

# Follow chain k from scan_in[k] while each step finds one SI pin, for at most limit flops
# Returns the length, the first and the last flop, and the SI pins after the last flop, which
# are none at a chain's end and more than one where it branches.
proc trace_chain {block chain limit} {
  set length 0
  set first ""
  set last ""
  set flops [next_scan_inputs [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  while {[llength $flops] == 1 && $length <= $limit} {
    set last [lindex $flops 0]
    if {$first eq ""} {
      set first $last
    }
    incr length
    set flops [next_scan_inputs [[$last findITerm QN] getNet]]
  }
  return [list $length $first $last $flops]
}
