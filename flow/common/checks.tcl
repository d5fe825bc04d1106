# Stage checks

# Read an SDC and stop on any name that matches nothing
proc read_constraints {file} {
  puts "Reading $file"
  tee -variable messages -quiet [list read_sdc $file]
  puts -nonewline $messages
  if {[regexp {WARNING STA|ERROR} $messages]} {
    error "$file: a constraint matches nothing or does not apply"
  }
}

# Stop on unconstrained endpoints, unclocked registers and loops
proc check_constraints {mode} {
  tee -variable messages -quiet {check_setup -verbose}
  if {[string trim $messages] ne ""} {
    puts $messages
    error "$mode: check_setup is not clean"
  }
  puts "$mode: every endpoint is constrained"
}

# Stop on a macro that is unplaced, outside the core or overlapping another
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![$inst isPlaced]} {
      error "macro $name is not placed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macro $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  puts "[llength $macros] macros placed legally"
}

# Stop on a supply pin without a net, or a supply net that is not in one piece
proc check_supplies {nets} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        if {$open < 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are unconnected"
  }
  foreach net $nets {
    check_power_grid -net $net
  }
  puts "every supply pin is connected"
}
