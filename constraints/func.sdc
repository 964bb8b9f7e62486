# Jackdaw-PRC functional mode

# Times in ps and loads in fF, the units of the ASAP7 cell libraries

# Clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold scan off in functional mode
set_case_analysis 0 [get_ports scan_en]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Drivers and loads outside the block
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Page-in, west
set page_in_inputs [get_ports {in_valid in_data[*] in_page[*] in_last}]
set_input_delay {*}$core_outside -max 500 $page_in_inputs
set_input_delay {*}$core_outside -min 0 $page_in_inputs
set_output_delay {*}$core_outside -max 500 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]

# Write notices, north
set notice_inputs [get_ports {wn_valid wn_page[*]}]
set_input_delay {*}$core_outside -max 610 $notice_inputs
set_input_delay {*}$core_outside -min 0 $notice_inputs

# Page-out, east
set page_out_outputs [get_ports {out_valid out_data[*] out_last out_abort}]
set_output_delay {*}$core_outside -max 450 $page_out_outputs
set_output_delay {*}$core_outside -min 0 $page_out_outputs
set_input_delay {*}$core_outside -max 450 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]

# Core reset
set_input_delay {*}$core_outside -max 500 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]

# APB
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*] presetn}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan ports, 40% of the period of their chain's clock
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 444 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 444 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[7]}]

# Crossings between clk and pclk
# The two clocks are asynchronous and meet only at two-flop synchronizers and at the counter snapshot,
# which the APB side samples two pclk cycles after its toggle. Bound each crossing to one clk period
# so that the data never lags its synchronized qualifier, and drop hold because no phase relation exists.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
