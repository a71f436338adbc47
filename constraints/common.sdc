# Galena-IME ports and resets

# Uncertainty and on-chip variation
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM models have a typical view only, so their cells take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_*]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# Channel-estimate stream
set ce_inputs [get_ports {ce_tdata[*] ce_tvalid ce_tlast ce_tuser[*]}]
set_input_delay {*}$core_edge -max 376 $ce_inputs
set_input_delay {*}$core_edge -min 0 $ce_inputs
set_output_delay {*}$core_edge -max 376 [get_ports ce_tready]
set_output_delay {*}$core_edge -min 0 [get_ports ce_tready]

# Residual-covariance stream
set cim_inputs [get_ports {cim_tdata[*] cim_tvalid cim_tlast cim_tuser[*]}]
set_input_delay {*}$core_edge -max 424 $cim_inputs
set_input_delay {*}$core_edge -min 0 $cim_inputs
set_output_delay {*}$core_edge -max 424 [get_ports cim_tready]
set_output_delay {*}$core_edge -min 0 [get_ports cim_tready]

# Result records
set rec_outputs [get_ports {rec_tdata[*] rec_tvalid rec_tlast}]
set_output_delay {*}$core_edge -max 470 $rec_outputs
set_output_delay {*}$core_edge -min 0 $rec_outputs
set_input_delay {*}$core_edge -max 470 [get_ports rec_tready]
set_input_delay {*}$core_edge -min 0 [get_ports rec_tready]

# Register ring
set ring_inputs [get_ports {ring_in ring_shift ring_update ring_capture}]
set_input_delay {*}$ring_edge -max 5000 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 5000 [get_ports ring_out]
set_output_delay {*}$ring_edge -min 0 [get_ports ring_out]

# Scan ports take half the clk period
set scan_delay [expr {0.5 * [get_property [get_clocks clk] period]}]
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_edge -max $scan_delay $scan_inputs
set_input_delay {*}$core_edge -min 0 $scan_inputs
set_output_delay {*}$core_edge -max $scan_delay [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# Resets
# rst_n is asynchronous and enters a synchronizer, so it is bounded by one clk period and has no removal check.
set_max_delay [get_property [get_clocks clk] period] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is asynchronous and enters a synchronizer, so it is bounded by one ring_clk period and has no removal check.
set_max_delay [get_property [get_clocks ring_clk] period] -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
