set ::clock_tree_built 1
set flow_dir [file join [file dirname [info script]] .. flow sce_slice]
source [file join $flow_dir corners.tcl]
set_propagated_clock [all_clocks]

set stage_root [file rootname $::env(STAGE_OUTPUT)]

# EXTRACTED TIMING OF THE CHANGE
# The constraints are read again after the parasitics, because the port
# budgets count from the clock arrivals that the parasitics give.
foreach corner {SS FF} {
    read_spef -corner $corner [file rootname $::env(STAGE_INPUT)].spef
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_stage TIMING_BEFORE

# SLVT SWAPS
# Rerouting the neighbours of the new cells adds coupling to 1.0 nets that
# kept their wires, and a 1.0 path into an alignment clock gate lost 28 ps
# in run 038. Every cell, 1.0 or new, on a functional path at SS with less
# than the margin is given its SLVT twin. The three flavours share one
# footprint and one set of pin shapes, so no cell moves and no wire
# changes; only the GDS's implant layers do. Hold at FF is checked after.
set margin_ps 5.0
set swapped {}
set_case_analysis 0 [get_ports test_se]
for {set round 0} {$round < 4} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
        -slack_max [sta::time_ui_sta $margin_ps]]
    set candidates {}
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set instance [get_cells -quiet -of_objects $pin]
            if {$instance ne ""} {
                dict set candidates [get_full_name $instance] $instance
            }
        }
    }
    set count 0
    dict for {name instance} $candidates {
        set master [get_property [get_property $instance liberty_cell] name]
        if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base flavor]} {
            continue
        }
        set twin ${base}SL
        if {$twin in $dont_use_cells || [get_lib_cells -quiet */$twin] eq ""} {
            continue
        }
        replace_cell $instance [lindex [get_lib_cells */$twin] 0]
        dict set swapped $name [list $master $twin]
        incr count
    }
    puts [format "TIMING round %d: %d paths under %.1f ps, %d cells swapped" $round [llength $paths] $margin_ps $count]
    if {$count == 0} {
        break
    }
}
unset_case_analysis [get_ports test_se]
puts "TIMING cells_swapped [dict size $swapped]"
dict for {name change} $swapped {
    puts "TIMING swap $name [lindex $change 0] [lindex $change 1]"
}

# DATABASE, DEF, NETLIST AND PARASITICS
# The wires are those of the change stage, so the parasitics are extracted
# again only to write them beside the new netlist.
write_db $::env(STAGE_OUTPUT)
write_def ${stage_root}.def
write_verilog ${stage_root}.v
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef ${stage_root}.spef
foreach corner {SS FF} {
    read_spef -corner $corner ${stage_root}.spef
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_stage TIMING

set_case_analysis 1 [get_ports test_se]
puts [format "TIMING shift setup_wns_ps %.1f hold_wns_ps %.1f" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
unset_case_analysis [get_ports test_se]
set_case_analysis 0 [get_ports test_se]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > ${stage_root}.paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> ${stage_root}.paths.txt
unset_case_analysis [get_ports test_se]
report_check_types -max_slew -max_capacitance -max_fanout -violators
