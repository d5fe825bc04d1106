# Collector functional mode

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The map SRAMs have a typical view only, so they carry twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Scan shift is timed in its own mode, so the scan enable is held inactive here
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Sample inputs from the north edge
set_input_delay {*}$outside -max 500 [get_ports {smp_data[*] smp_valid[*]}]
set_input_delay {*}$outside -min 0 [get_ports {smp_data[*] smp_valid[*]}]

# Bin index and register bus from top registers
set south_inputs [get_ports {bin_index[*] bin_valid cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max 550 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs

# The core reset comes from a register in the top, so it is timed like the bus
set_input_delay {*}$outside -max 550 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Flags, haze words and register read data to the top
set south_outputs [get_ports {det_flag[*] det_excess[*] haze_valid haze_data[*] haze_updated[*] haze_bin[*] haze_tag[*] cfg_ack cfg_rdata[*]}]
set_output_delay {*}$outside -max 550 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# The chains carry no data in this mode, but once stitched their ports end real paths, so they keep the bus budget
set_input_delay {*}$outside -max 550 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 550 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
