# CLOCKS

create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# VARIATION

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE

# The flow leaves the scan enable free (SCE_SCAN_FREE), so that repair also fixes hold on the shift paths.
if {![info exists ::env(SCE_SCAN_FREE)]} {
    # Functional mode holds the scan enable low, which also leaves every clock gate to its enable.
    set_case_analysis 0 [get_ports test_se]
}

# DRIVERS AND LOADS

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# North: pattern ingress, fail egress and run control
set north_inputs [get_ports {pat_valid[*] pat_stream[*] pat_data[*] pat_source_ready fail_ready run_start}]
set north_outputs [get_ports {pat_credit[*] pat_engine_ready fail_valid fail_data[*] run_busy run_halted}]
set_input_delay {*}$core -max 350 $north_inputs
set_input_delay {*}$core -min 0 $north_inputs
set_output_delay {*}$core -max 350 $north_outputs
set_output_delay {*}$core -min 0 $north_outputs

# South: formatter
set unload_inputs [get_ports {fmt_unload[*] fmt_unload_valid[*]}]
set load_outputs [get_ports {fmt_load[*] fmt_shift[*] fmt_se[*] fmt_capture[*]}]
set_input_delay {*}$core -max 450 $unload_inputs
set_input_delay {*}$core -min 0 $unload_inputs
set_output_delay {*}$core -max 400 $load_outputs
set_output_delay {*}$core -min 0 $load_outputs

# West: APB4
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan chains: 0 to 70 on core_clk, 71 on apb_clk
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 71} {incr chain} {
    lappend core_scan_inputs [get_ports [format {test_si[%d]} $chain]]
    lappend core_scan_outputs [get_ports [format {test_so[%d]} $chain]]
}
set_input_delay {*}$core -max 400 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 400 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$apb -max 4000 [get_ports {test_si[71]}]
set_input_delay {*}$apb -min 0 [get_ports {test_si[71]}]
set_output_delay {*}$apb -max 4000 [get_ports {test_so[71]}]
set_output_delay {*}$apb -min 0 [get_ports {test_so[71]}]

# RESETS

# Both resets are asynchronous at their pins and enter two-flop synchronizers. Each is bounded to one core_clk period
# up to the first stages instead of a budget, and has no hold check because it has no edge relation. The zero
# input delay only gives the path a start in its own clock.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock apb_clk 0 [get_ports apb_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# APB HANDSHAKE

# The request and acknowledge cross through two-flop synchronizers, and the address, write data and read data
# behind them are held until the far side has seen the handshake. Bounding every path between the clocks to one
# core_clk period lets the held data settle before the synchronized flag is used. There is no hold check,
# because the clocks have no edge relation.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
