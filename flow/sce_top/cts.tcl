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

# H-TREE FIRST
# The H-tree's nets are routed alone here, so that they take the trunk
# corridor's clean tracks before any signal wire can, and the routing
# stage starts from these wires. Routed together with every other net in
# trial run 048, the corridor's M6 tracks filled with signal wires, the
# root's west branch ran 81 um on M2 and 78 um on M4, and the slice clock
# pins of the two halves came out about 44 ps apart at SS. Routed alone on
# that database, the root's net took 354 um of M6 and 17 vias. Meanwhile
# every other net is marked special, which both routers leave alone, and it
# is unmarked after. This runs at the end of its own stage, because the
# global router keeps what it read in its first run for the incremental
# runs of the same session: done at the start of the routing stage, in the
# first try of run 049, the detailed router stopped on guides that missed
# the moved cells' pins (DRT-0218).
set htree_names {clock_trunk clock_half_0 clock_half_1 clock_pair_0 clock_pair_1 clock_pair_2 clock_pair_3}
foreach name $htree_names {
    if {[$block findNet $name] eq "NULL"} {
        error "H-tree net $name is not in the database"
    }
}
set set_aside {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getName] in $htree_names} {
        continue
    }
    $net setSpecial
    lappend set_aside $net
}
global_route -verbose
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc ${stage_root}_htree_drc.rpt -verbose 1 -droute_end_iter 5
set htree_violations [detailed_route_num_drvs]
foreach net $set_aside {
    $net clearSpecial
}
if {$htree_violations > 0} {
    error "the H-tree's nets alone left $htree_violations routing violations"
}
puts "CTS H-tree: [llength $htree_names] nets routed alone, 0 violations"

write_db $::env(STAGE_OUTPUT)
write_verilog ${stage_root}.v
