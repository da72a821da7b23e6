set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
set_propagated_clock [all_clocks]

set stage_root [file rootname $::env(STAGE_OUTPUT)]

read_budgets placement
report_clock_skew -setup -include_internal_latency
report_clock_skew -hold -include_internal_latency
report_stage CTS_TREE

# TIMING REPAIR AT SS AND FF
# Hold is repaired with a margin for the routed parasitics.
repair_design
repair_timing -setup -setup_margin 10
repair_hold 15

# LEGALIZATION
detailed_placement
check_placement -verbose
read_budgets placement

# CLOCK AT THE SLICE PINS
# The tree cells and taps are found by the names that the tree stage gave
# them, and each register by the tap above its tree.
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[string match clock_tree_* [$inst getName]]} {
        puts [format "CTS %s input arrival %.1f ps" [$inst getName] [get_property [get_pins [$inst getName]/A] arrival_max_rise]]
    }
}
for {set k 0} {$k < 8} {incr k} {
    set pin [get_pins u_slice_$k/core_clk]
    puts [format "CTS slice %d clock pin arrival %.1f ps" $k [get_property $pin arrival_max_rise]]
}
set tap_arrivals [dict create]
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || ![[$inst getMaster] isSequential]} {
        continue
    }
    set net [$clock_pin getNet]
    set tap ""
    while {$net ne "NULL" && $tap eq ""} {
        set driver [scan_driver_of_net $net]
        if {$driver eq ""} {
            break
        }
        if {[regexp {^clock_tap_([0-9])$} [$driver getName] -> tap]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$tap ne ""} {
        dict lappend tap_arrivals $tap [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
}
foreach k [lsort -integer [dict keys $tap_arrivals]] {
    set arrivals [dict get $tap_arrivals $k]
    puts [format "CTS tap %d register mean arrival %.1f ps" $k [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}
report_clock_skew -setup -include_internal_latency
report_clock_skew -hold -include_internal_latency
report_stage CTS
report_hold_buffers CTS

write_db $::env(STAGE_OUTPUT)
write_verilog ${stage_root}.v
