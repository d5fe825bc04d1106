# Hand-off constraints of one mode

read_db $::env(DATABASE)
source flow/blustery_det/setup.tcl

# Read the mode's constraints against the built tree, and write them out resolved
# The written file holds the port delays as numbers, so it needs none of the procedures
# that the committed constraints source.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(OUT_SDC)
puts "handoff_sdc: wrote $::env(OUT_SDC)"
