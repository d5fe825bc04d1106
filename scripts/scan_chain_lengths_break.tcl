# Damage a copy of a collector database for the chain length writer
# The SI pin of chain 2's first flop is disconnected, which cuts the whole chain off its scan_in port.

read_db $::env(DATABASE)
set block [ord::get_db_block]
source scripts/scan_trace.tcl
set flops [next_scan_inputs [[$block findBTerm {scan_in[2]}] getNet]]
if {[llength $flops] != 1} {
  puts "scan_chain_lengths_break: scan_in\[2\] feeds [llength $flops] SI pins, expected 1"
  exit 1
}
set flop [lindex $flops 0]
[$flop findITerm SI] disconnect
puts "scan_chain_lengths_break: disconnected the SI pin of [$flop getName]"
write_db $::env(DAMAGED_DATABASE)
