# CLOCKS

create_clock -name core_clk -period 10000 [get_ports core_clk]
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

# Shift mode holds the scan enable high, so every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports test_se]

# DRIVERS AND LOADS

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# North, south and scan chains 0 to 70 on core_clk
set core_inputs [get_ports {pat_valid[*] pat_stream[*] pat_data[*] pat_source_ready fail_ready run_start fmt_unload[*] fmt_unload_valid[*]}]
set core_outputs [get_ports {pat_credit[*] pat_engine_ready fail_valid fail_data[*] run_busy run_halted fmt_load[*] fmt_shift[*] fmt_se[*] fmt_capture[*]}]
for {set chain 0} {$chain < 71} {incr chain} {
    lappend core_inputs [get_ports [format {test_si[%d]} $chain]]
    lappend core_outputs [get_ports [format {test_so[%d]} $chain]]
}
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# West: APB4 and scan chain 71 on apb_clk
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*] test_si[71]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr test_so[71]}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# RESETS

# Both resets are asynchronous at their pins and enter two-flop synchronizers. Each is bounded to one functional core_clk period
# up to the first stages instead of a budget, and has no hold check because it has no edge relation. The zero
# input delay only gives the path a start in its own clock.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock apb_clk 0 [get_ports apb_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# APB HANDSHAKE

# The clocks stay unrelated in shift mode, so the functional crossings keep the same bound. Scan chains never
# cross, because each clock has its own.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
