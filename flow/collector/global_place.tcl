# Collector global placement

source flow/collector/settings.tcl
source flow/common/platform.tcl
source flow/common/checks.tcl

read_db $build_dir/3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Swap every flop for its scan twin
# SDFH has the same clock, data and inverted output pins, and adds SE and SI. SI takes the data net
# until the chains are stitched, so that no input is left open. The instance keeps its name, so that
# flops still carry their RTL names.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets D]
  incr swapped
}
puts "Swapped $swapped flops for scan flops"

# Stop on any flop or latch left without a scan twin
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    error "[$inst getName] ($master_name) has no scan twin"
  }
}

global_connect
read_constraints [dict get $sdc_by_mode func]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Place
# Synthesis buffers are removed first, because the timing-driven placer otherwise takes them out and
# puts them back at each of its repair passes, at three times the run time.
remove_buffers
global_placement -timing_driven -density $place_density

report_design_area
report_worst_slack -max
report_tns
check_constraints func

write_db $build_dir/4_1_global_place.odb
puts "Wrote $build_dir/4_1_global_place.odb"
