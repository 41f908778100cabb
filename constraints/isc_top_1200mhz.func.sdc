# the 1.2 GHz grade: release 1.0's top constraints at 833 ps (plan, "Clocking"); the neighbours keep release 1.0's
# shares of the period, 420, 470 and 515 of 940 ps, which are 372, 417 and 456 of 833 ps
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

# the state buffer macros have a single timing view for every corner, so they carry twice the cells' derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# pixel input, from the scaler
set pixel_in [get_ports {pix_in_valid pix_in_data[*] pix_in_sof pix_in_eol}]
set_input_delay {*}$outside -max 372 $pixel_in
set_input_delay {*}$outside -min 0 $pixel_in
set_output_delay {*}$outside -max 372 [get_ports pix_in_ready]
set_output_delay {*}$outside -min 0 [get_ports pix_in_ready]

# pixel output, to the timing controller
set pixel_out [get_ports {pix_out_valid pix_out_data[*] pix_out_sof pix_out_eol}]
set_output_delay {*}$outside -max 417 $pixel_out
set_output_delay {*}$outside -min 0 $pixel_out
set_input_delay {*}$outside -max 417 [get_ports pix_out_ready]
set_input_delay {*}$outside -min 0 [get_ports pix_out_ready]

# fill stream, from the memory fabric
set fill_in [get_ports {fill_valid fill_data[*] fill_sof}]
set_input_delay {*}$outside -max 456 $fill_in
set_input_delay {*}$outside -min 0 $fill_in
set_output_delay {*}$outside -max 456 [get_ports fill_credit]
set_output_delay {*}$outside -min 0 [get_ports fill_credit]

# drain stream, to the memory fabric
set drain_out [get_ports {drain_valid drain_data[*] drain_sof}]
set_output_delay {*}$outside -max 456 $drain_out
set_output_delay {*}$outside -min 0 $drain_out
set_input_delay {*}$outside -max 456 [get_ports drain_credit]
set_input_delay {*}$outside -min 0 [get_ports drain_credit]

# reset and scan
set budget [expr {0.50 * $period}]
set test_in [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max $budget $test_in
set_input_delay {*}$outside -min 0 $test_in
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
