# CLOCKS

create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# VARIATION

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays get 10% each way instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# MODE

# Shift mode holds the scan enable high, so every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports test_se]

# DRIVERS AND LOADS

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Ports toward the top's registers
set inner_inputs [get_ports {ctl_rst_n lane_valid lane_stream[*] lane_data[*] cfg_req cfg_we cfg_addr[*] cfg_wdata[*] rec_ready ctl_start ctl_flush ctl_advance ctl_source_ready}]
set inner_outputs [get_ports {lane_credit[*] cfg_rdata[*] rec_valid rec_data[*] ctl_ready ctl_halt_req ctl_idle ctl_busy ctl_link_up}]
set_input_delay {*}$core -max 4000 $inner_inputs
set_input_delay {*}$core -min 0 $inner_inputs
set_output_delay {*}$core -max 4000 $inner_outputs
set_output_delay {*}$core -min 0 $inner_outputs

# Formatter and scan chains, straight through the top's port buffers
set outer_inputs [get_ports {fmt_unload[*] fmt_unload_valid test_si[*]}]
set outer_outputs [get_ports {fmt_load[*] fmt_shift fmt_se fmt_capture[*] test_so[*]}]
set_input_delay {*}$core -max 4050 $outer_inputs
set_input_delay {*}$core -min 0 $outer_inputs
set_output_delay {*}$core -max 4050 $outer_outputs
set_output_delay {*}$core -min 0 $outer_outputs
