# Scan chain lengths of a collector database, traced from each scan_in port to its scan_out port
# The stitching stage writes the lengths of the chains that it builds. A stage that adds scan flops
# afterwards, as the tail threshold ECO does, changes them, so the scan shift simulations read the
# lengths that this script traces from that stage's database. The lines take the stitching log's
# form, with the chain's first and last flops as the database names them. The script fails, and writes no file, when a chain
# branches, does not end at its scan_out port, or when not every scan flop is on a chain.

read_db $::env(DATABASE)
set block [ord::get_db_block]
set out $::env(CHAIN_LENGTHS)
file delete -force $out
source scripts/scan_trace.tcl

set scan_flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flop_count
  }
}

set lines {}
set errors {}
set chained 0
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    lappend ports $chain
  }
}
foreach chain [lsort -integer $ports] {
  lassign [trace_chain $block $chain $scan_flop_count] length first last flops
  if {[llength $flops] > 1} {
    lappend errors "chain $chain branches after [expr {$last eq {} ? {the port} : [$last getName]}]"
  } elseif {$last eq "" || ![reaches_port [[$last findITerm QN] getNet] "scan_out\[$chain\]"]} {
    lappend errors "chain $chain: $length flops, does not end at scan_out\[$chain\]"
  } else {
    lappend lines "Chain $chain: $length flops, [$first getName] to [$last getName]"
  }
  incr chained $length
}
if {[llength $ports] == 0} {
  lappend errors "no scan_in port"
}
if {$chained != $scan_flop_count} {
  lappend errors "$chained of $scan_flop_count scan flops are on a chain"
}

foreach line $lines {
  puts "scan_chain_lengths: $line"
}
if {[llength $errors] > 0} {
  foreach error $errors {
    puts "scan_chain_lengths: FAIL $error"
  }
  exit 1
}
set file [open $out w]
puts $file [join $lines \n]
close $file
puts "scan_chain_lengths: wrote [llength $lines] chains, $chained scan flops, to $out"
