set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
set_propagated_clock [all_clocks]

set stage_root [file rootname $::env(STAGE_OUTPUT)]

# GLOBAL ROUTE
# Signals and clocks use M2 to M5, and M1 holds only the cell pins. With a
# quarter of M2 and M3 kept back, the global router put 46% and 60% of
# those layers to use and left M4 and M5 at 14%, and the detailed router
# had not finished its first pass after 53 minutes (run 008). Keeping
# about half of M2 and M3 back moves the longer wires up to M4 and M5,
# where most tracks were free; at 0.50 on M2 the first global route
# overflowed by one track in 46 places on M2 (run 009), so M2 keeps 0.45.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.50
# The lane pins on the north edge above the FIFO column escape sideways on
# M4 in the 1 um strip between the SRAMs' top edge and the die edge. With a
# fifth of M4 kept back, the global router overflowed there by one track in
# 40 places and pushed lane nets across the SRAMs (run 009), so M4 and M5
# keep a tenth back, as in run 008. A region adjustment for the strip alone
# underflowed the capacity of the gcells that the SRAMs block (GRT-0114).
set_global_routing_layer_adjustment M4-M5 0.10

# The router writes its report only when it overflows, so an old report
# must not be left over from an earlier run.
set congestion_report ${stage_root}_congestion.rpt
file delete -force $congestion_report ${stage_root}_congestion_repair.rpt
global_route -congestion_report_file $congestion_report -allow_congestion -verbose

# CONGESTION AT THE SRAM PINS
# Every SRAM pin is on the macro's core-facing edge. The strip of 6 um
# beside that edge carries all of its escapes, so overflow there is counted
# apart from the rest.
set dbu [$block getDbUnitsPerMicron]
set pin_strips {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set strip [expr {round(6.0 * $dbu)}]
    if {[$inst getOrient] eq "MY"} {
        lappend pin_strips [list [$box xMax] [$box yMin] [expr {[$box xMax] + $strip}] [$box yMax]]
    } else {
        lappend pin_strips [list [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax]]
    }
}

proc count_overflow {report strips} {
    set total 0
    set at_pins 0
    if {![file exists $report]} {
        return [list 0 0]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        if {![regexp {bbox\s*=\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} \
                $line -> x0 y0 x1 y1]} {
            continue
        }
        incr total
        set x [expr {($x0 + $x1) / 2.0 * $dbu}]
        set y [expr {($y0 + $y1) / 2.0 * $dbu}]
        foreach strip $strips {
            lassign $strip left bottom right top
            if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
                incr at_pins
                break
            }
        }
    }
    close $channel
    return [list $total $at_pins]
}

lassign [count_overflow $congestion_report $pin_strips] overflow_total overflow_at_pins
puts "ROUTE congestion_markers $overflow_total at_sram_pins $overflow_at_pins"

# REPAIR ON GLOBAL ROUTES
# Extracted wires gave 23% more slew than these estimates on the long select
# nets of the step table's read-out (275 ps here, 339 ps extracted, against
# the 320 ps limit, run 041), so slew is repaired with a margin of 30%.
# On run 041's global routes that buffers 30 nets.
estimate_parasitics -global_routing
read_budgets global_routing
report_stage ROUTE_GLOBAL
repair_design -slew_margin 30
repair_timing -setup -setup_margin 10
repair_hold_by_mode 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file ${stage_root}_congestion_repair.rpt
lassign [count_overflow ${stage_root}_congestion_repair.rpt $pin_strips] repair_total repair_at_pins
puts "ROUTE after repair congestion_markers $repair_total at_sram_pins $repair_at_pins"
# The detailed router follows the guides of the route after repair, so
# that route alone decides; the first one's count stays in the log.
set overflow_total $repair_total
set overflow_at_pins $repair_at_pins
estimate_parasitics -global_routing
read_budgets global_routing
report_stage ROUTE_REPAIRED
report_hold_buffers ROUTE_REPAIRED
write_db ${stage_root}_global.odb

# GATE TO DETAILED ROUTING
# Detailed routing takes most of the run, so it starts only on a clean
# global route with timing within a few picoseconds.
set_case_analysis 0 [get_ports test_se]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
unset_case_analysis [get_ports test_se]
if {$overflow_total > 0} {
    error "global route overflows in $overflow_total places, $overflow_at_pins of them beside SRAM pins"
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
# In run 010 passes 0 to 5 left 11,072, 1,364, 976, 130, 106 and 101
# violations, pass 8 left 96 and pass 9 (stubborn tiles) 12. Passes 10 and
# later were not run, so the router stops after pass 9 and the ECO stage
# takes what is left.
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc ${stage_root}_drc.rpt -verbose 1 -droute_end_iter 9
set violations [detailed_route_num_drvs]
puts "ROUTE drc_violations $violations"

# ASAP7 has no antenna rules, so this only confirms that none are read.
check_antennas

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
