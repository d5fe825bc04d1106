# Blustery-DET top, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Register port clock
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [get_clocks clk_reg]
set_clock_uncertainty -hold 10 [get_clocks clk_reg]

# Propagate once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the scan enable low, because shift paths are timed in the shift mode
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs by 10%, because their Liberty has a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_*]

# Samples and position (clk)
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 450 [get_ports {smp_data[*] smp_valid[*]}]
set_input_delay {*}$core -min 0 [get_ports {smp_data[*] smp_valid[*]}]
set_input_delay {*}$core -max 400 [get_ports {pos_word[*] pos_valid}]
set_input_delay {*}$core -min 0 [get_ports {pos_word[*] pos_valid}]

# Stream (clk)
set_input_delay {*}$core -max 500 [get_ports dma_ready]
set_input_delay {*}$core -min 0 [get_ports dma_ready]
set_output_delay {*}$core -max 500 [get_ports {dma_data[*] dma_valid dma_last}]
set_output_delay {*}$core -min 0 [get_ports {dma_data[*] dma_valid dma_last}]

# Scan ports of the core chains (clk)
# The collectors' 24 and the top's own three carry nothing in this mode, since the tester holds
# them while scan_en is low, so they are timed as settled 10 ps after the clock edge. They stand
# beside the keep-out, up to 600 um from the chains that they serve.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 27} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 10 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 10 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# Register port (clk_reg)
set register [at_mean_arrival clk_reg]
set_input_delay {*}$register -max 5000 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register -max 5000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Scan port of the register port chain (clk_reg)
set_input_delay {*}$register -max 5000 [get_ports {scan_in[27]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[27]}]
set_output_delay {*}$register -max 5000 [get_ports {scan_out[27]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[27]}]

# Bound the asynchronous resets to their synchronizers within one core period, so that the
# first stage keeps most of a cycle to resolve. The zero input delay only names their clock
# domain, and hold has no meaning on an asynchronous input.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock clk_reg 0 [get_ports rst_reg_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]

# Bound the register handshake crossings within one core period. The request fields and the
# read data are held for at least two cycles of the receiving clock while their toggle passes
# a two-flop synchronizer, so they are stable when used. The same bound covers each reset's
# copy into the other domain, which also passes a two-flop synchronizer there. Hold does not
# apply across the crossing.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
