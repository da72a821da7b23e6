# CLOCKS

create_clock -name core_clk -period 1000 [get_ports core_clk]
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

# The flow leaves the scan enable free (SCE_SCAN_FREE), so that repair also fixes hold on the shift paths
# and the slice's timing model keeps its scan arcs.
if {![info exists ::env(SCE_SCAN_FREE)]} {
    # Functional mode holds the scan enable low, which also leaves every clock gate to its enable.
    set_case_analysis 0 [get_ports test_se]
}

# DRIVERS AND LOADS

# The timing model is written without a driver (SCE_TIMING_MODEL), because write_timing_model would count
# its delay into every arc.
if {![info exists ::env(SCE_TIMING_MODEL)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Lane port and credit registers in the spine straight above
set lane_inputs [get_ports {lane_valid lane_stream[*] lane_data[*]}]
set_input_delay {*}$core -max 300 $lane_inputs
set_input_delay {*}$core -min 0 $lane_inputs
set_output_delay {*}$core -max 300 [get_ports {lane_credit[*]}]
set_output_delay {*}$core -min 0 [get_ports {lane_credit[*]}]

# Configuration stage and merge node at the slice pair
set pair_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] rec_ready}]
set pair_outputs [get_ports {cfg_rdata[*] rec_valid rec_data[*]}]
set_input_delay {*}$core -max 400 $pair_inputs
set_input_delay {*}$core -min 0 $pair_inputs
set_output_delay {*}$core -max 400 $pair_outputs
set_output_delay {*}$core -min 0 $pair_outputs

# Run control, advance and reset registers at the centre of the spine
set centre_inputs [get_ports {ctl_rst_n ctl_start ctl_flush ctl_advance ctl_source_ready}]
set centre_outputs [get_ports {ctl_ready ctl_halt_req ctl_idle ctl_busy ctl_link_up}]
set_input_delay {*}$core -max 650 $centre_inputs
set_input_delay {*}$core -min 0 $centre_inputs
set_output_delay {*}$core -max 650 $centre_outputs
set_output_delay {*}$core -min 0 $centre_outputs

# Formatter, straight through the top's port buffers
set unload_inputs [get_ports {fmt_unload[*] fmt_unload_valid}]
set load_outputs [get_ports {fmt_load[*] fmt_shift fmt_se fmt_capture[*]}]
set_input_delay {*}$core -max 500 $unload_inputs
set_input_delay {*}$core -min 0 $unload_inputs
set_output_delay {*}$core -max 450 $load_outputs
set_output_delay {*}$core -min 0 $load_outputs

# Scan chains, straight through the top's port buffers
set_input_delay {*}$core -max 450 [get_ports {test_si[*]}]
set_input_delay {*}$core -min 0 [get_ports {test_si[*]}]
set_output_delay {*}$core -max 450 [get_ports {test_so[*]}]
set_output_delay {*}$core -min 0 [get_ports {test_so[*]}]
