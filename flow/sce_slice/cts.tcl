# BUDGETS ON THE BUILT TREE
# Port delays count from the mean arrival at the registers, which exists
# only now.
set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_stage CTS_TREE

# TIMING REPAIR AT SS AND FF
# Functional hold is repaired with a margin for the flat timing of the top
# and for the routed parasitics.
repair_design
repair_timing -setup -setup_margin 10
repair_hold_by_mode 15

# PORT BUFFERS
# An input that meets logic directly fails the sign-off at a block's ports
# (cfg_req and fmt_unload_valid in run 013, cfg_addr[1] in run 021). Hold
# repair puts a buffer on most inputs, and every input that it left gets
# one at its pin. The clock has its tree, and the scan enable, held
# constant in each mode, drives 18 flops and two buffers directly. An ECO
# cannot add these later, since the router does not converge on the routed
# slice (run 021).
set dbu [$block getDbUnitsPerMicron]
set skipped_ports {test_se}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend skipped_ports [get_full_name $source]
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $skipped_ports || $net eq "NULL"} {
        continue
    }
    set direct 0
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set direct 1
        }
    }
    if {!$direct} {
        continue
    }
    set port [$bterm getName]
    set box [$bterm getBBox]
    set name [regsub -all {[][]} $port _]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
        -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
        -buffer_name input_$name -net_name ${name}_buffered
    puts "CTS port buffer on $port"
}
# Added after repair, the buffers left one input path 41.9 ps short of
# setup (run 024), so setup and hold are repaired once more.
repair_timing -setup -setup_margin 10
repair_hold_by_mode 15

# LEGALIZATION
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage CTS
report_hold_buffers CTS

write_db $::env(STAGE_OUTPUT)
write_verilog [file rootname $::env(STAGE_OUTPUT)].v
