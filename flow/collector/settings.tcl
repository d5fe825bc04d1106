# Collector flow settings

set design collector
set build_dir build/collector
set netlist $build_dir/synth/1_synth.v
set sdc_by_mode [dict create \
  func constraints/collector_func.sdc \
  shift constraints/collector_shift.sdc]
set macro_masters {fakeram_256x128}
set thread_count 4

# Floorplan
set utilization 0.53
set block_height 124.0
set macro_halo 2.0
set pin_layer_vertical M5
set clock_ports {clk rst_n}

# Power grid
set supply_pin_layer M6
set rail_pitch 0.54
set strap_pitch 5.4
set m5_strap_offset 0.300
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m6_strap_offset 0.513
set pin_strap_clearance 0.072

# Scan
set scan_chain_count 6
set scan_chain_limit 2000
set synchronizer_first_stage {*first_stage*}

# Placement
set place_density 0.60
set tap_distance 25
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* ICG*}

# Clock tree
# The SRAMs are clocked ahead of their lane registers to meet their input hold at the fast corner.
set clock_wire_layer M5
set clock_buffer BUFx12f_ASAP7_75t_L
set map_clock_buffer BUFx4f_ASAP7_75t_L
set map_clock_lead 40.0
set map_clock_delay 25.0
set map_clock_wire_delay 0.3
set map_clock_tries 3

# Timing repair, in ps
set setup_margin 10.0
set hold_margin 8.0
set hold_cells {HB*_ASAP7_75t_*}

# Routing
set min_routing_layer M2
set min_clock_routing_layer M4
set max_routing_layer M6
set routing_adjustment 0.25
set detail_route_threads 8
set filler_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
