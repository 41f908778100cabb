# the 1.2 GHz grade: release 1.0's lane constraints at 833 ps (plan, "Clocking"); only the period differs
# clock
set period 833
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the table macros have a single timing view for every corner, so they carry twice the cells' derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x28]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x28]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.50 * $period}]

# pixel input
set pixel_in [get_ports {pix_in_valid pix_in_data[*] pix_in_sof pix_in_eol pix_in_sol pix_in_comp pix_in_zero pix_in_slot}]
set_input_delay {*}$outside -max $budget $pixel_in
set_input_delay {*}$outside -min 0 $pixel_in

# pixel output
set pixel_out [get_ports {pix_out_valid pix_out_data[*] pix_out_sof pix_out_eol}]
set_output_delay {*}$outside -max $budget $pixel_out
set_output_delay {*}$outside -min 0 $pixel_out

# state read
set read_request [get_ports {rd_valid rd_slot rd_group[*]}]
set_output_delay {*}$outside -max $budget $read_request
set_output_delay {*}$outside -min 0 $read_request
set_input_delay {*}$outside -max $budget [get_ports {rd_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rd_data[*]}]

# state write-back
set write_back [get_ports {wr_valid wr_slot wr_group[*] wr_data[*]}]
set_output_delay {*}$outside -max $budget $write_back
set_output_delay {*}$outside -min 0 $write_back

# configuration
set config [get_ports {cfg_valid cfg_addr[*] cfg_data[*]}]
set_input_delay {*}$outside -max $budget $config
set_input_delay {*}$outside -min 0 $config

# reset and scan
set test_in [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max $budget $test_in
set_input_delay {*}$outside -min 0 $test_in
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
