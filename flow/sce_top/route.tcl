set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
set_propagated_clock [all_clocks]

set dbu [$block getDbUnitsPerMicron]
set stage_root [file rootname $::env(STAGE_OUTPUT)]

# GLOBAL ROUTE
# Signals and clocks use M2 to M7 and M1 holds only the cell pins. The
# slices block M1 to M5 over their whole outline, so the wiring across the
# strip runs in the spine and on M6 and M7 over the slices. With a quarter
# of M2 and M3 kept back, the first pass of detailed routing left 10,221
# violations, most on M2 in the spine's dense clusters (run 007); half of
# M2 and M3 is kept back now, as in the stock flow, and a fifth above.
set_global_routing_layer_adjustment M2-M3 0.50
set_global_routing_layer_adjustment M4-M7 0.20

# The router writes its report only when it overflows, so an old report
# must not be left over from an earlier run.
proc overflow_markers {report} {
    if {![file exists $report]} {
        return 0
    }
    set channel [open $report]
    set count [regexp -all {bbox\s*=} [read $channel]]
    close $channel
    return $count
}

# H-TREE WIRES
# The clock tree stage routed the H-tree's nets alone, and the detailed
# router starts from those wires. It may still rip up and reroute parts of
# them in its later passes: in run 049 the root's net ended with 34.8 um of
# M4 and the half branches with about 96 um each (354 um of M6 and no M4
# after the clock tree stage), and the slice clock pins came out 231.4 to
# 243.8 ps at SS, where run 048, without the first routing, gave 201.9 to
# 256.7 ps.
set htree_nets {}
foreach name {clock_trunk clock_half_0 clock_half_1 clock_pair_0 clock_pair_1 clock_pair_2 clock_pair_3} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "H-tree net $name is missing or has no wires"
    }
    lappend htree_nets $net
}

set congestion_report ${stage_root}_congestion.rpt
file delete -force $congestion_report ${stage_root}_congestion_repair.rpt
global_route -congestion_report_file $congestion_report -allow_congestion -verbose
set overflow [overflow_markers $congestion_report]
puts "ROUTE congestion_markers $overflow"

# REPAIR ON GLOBAL ROUTES
read_budgets global_routing
report_stage ROUTE_GLOBAL
# Detailed routing adds to the global routes' capacitance, so the repair
# keeps a margin below the slew and capacitance limits. With 15%, run 043's
# extracted wires still had 75 slice outputs over their 10 fF limit (up to
# 26.3 fF on cfg_rdata) and 48 pins over the 320 ps slew limit (up to
# 339.6 ps, in a merge node); the ECO stage's repair of them moved 125
# cells, its router stopped with DRT-1231, and the full reroute left 44
# violations. The margin is 30%, as in the slice's routing stage since run
# 042, whose global-route estimate read 275 ps where extraction gave 339 ps.
repair_design -slew_margin 30 -cap_margin 30
repair_timing -setup -setup_margin 10
repair_hold 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file ${stage_root}_congestion_repair.rpt
set repair_overflow [overflow_markers ${stage_root}_congestion_repair.rpt]
puts "ROUTE after repair congestion_markers $repair_overflow"
# The detailed router follows the guides of the route after repair, so
# that route alone decides; the first one's count stays in the log.
set overflow $repair_overflow
read_budgets global_routing
report_stage ROUTE_REPAIRED
report_hold_buffers ROUTE_REPAIRED
write_db ${stage_root}_global.odb

# GATE TO DETAILED ROUTING
set_case_analysis 0 [get_ports test_se]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
unset_case_analysis [get_ports test_se]
if {$overflow > 0} {
    error "global route overflows in $overflow places"
}
if {$setup < -20.0 || $hold < -5.0} {
    error [format "timing too far off for detailed routing: setup %.1f ps, hold %.1f ps" $setup $hold]
}

# A trial of an earlier stage is judged on the global route alone.
if {[info exists ::env(SCE_GLOBAL_ONLY)]} {
    puts "ROUTE stopped after global routing"
    exit
}

# DETAILED ROUTE
# The router runs on a pinned thread count, so that a run repeats exactly.
# On stand-in views it reached 43 violations in pass 3 and 41 after the
# guide-tile passes 4 and 5; the stubborn-tile passes that followed took 10
# minutes and 26 GB each and left 39 (run 011), all on M5 between port
# wires and the supply vias of the bottom row (run 012), which routing
# cannot move. The router stops after pass 5.
set_thread_count $::env(ROUTE_THREADS)
#
# The router reads the H-tree's stored wires back without their tapers,
# so it would check the trunk rule at each of their pins; they lose the
# rule while the router runs and get it back after, as in the ECO stage.
# The rule's spacing on M6 and M7 (64 nm) is below what the layers' tables
# ask of a wire that wide (72 nm), so no shape that the router draws next
# to a stored wire depends on it.
set htree_rules {}
foreach net $htree_nets {
    lappend htree_rules $net [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
}
detailed_route -output_drc ${stage_root}_drc.rpt -verbose 1 -droute_end_iter 5
puts "ROUTE drc_violations [detailed_route_num_drvs]"
foreach {net rule} $htree_rules {
    $net setNonDefaultRule $rule
}

# The router prints the wire length by layer at its end. (A loop over the
# nets' dbWire getLength stopped the stage in run 012: OpenROAD's Tcl
# binding returns that length as a pointer, not a number.)

# EXTRACTED TIMING
# Extraction drops the router's patches from the database, so it follows
# the write. The ECO stage reads this SPEF at both corners.
write_db $::env(STAGE_OUTPUT)
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef ${stage_root}.spef
foreach corner {SS FF} {
    read_spef -corner $corner ${stage_root}.spef
}
read_budgets ${stage_root}.spef
report_stage ROUTE
