set start_time [clock seconds]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set sdc_file $::env(FLAT_SDC)
set report_dir $::env(FLAT_REPORT_DIR)
set estimate [expr {[info exists ::env(FLAT_TIMING_ESTIMATE)] && $::env(FLAT_TIMING_ESTIMATE) eq "1"}]
set result_file [file join $report_dir result.txt]
file delete $result_file

proc fail {message} {
    puts "FLAT_TIMING $::mode $::corner FAIL: $message"
    exit 1
}

# Every error below stops the session with a failure, never with a figure.
proc step {label script} {
    if {[catch {uplevel 1 $script} message]} {
        fail "$label: $message"
    }
}

# No path gives an infinite slack. A delay calculation that diverged gives
# a negative one far beyond any clock period.
proc picoseconds {seconds {limit 1e-3}} {
    if {$seconds > $limit} {
        return none
    }
    if {$seconds < -$limit} {
        fail "delay calculation diverged (slack $seconds s), see worst_paths.txt"
    }
    return [format %.1f [sta::time_sta_ui $seconds]]
}

# INPUTS
set liberty_files $::env(FLAT_LIBERTY)
set netlists [list $::env(SLICE_NETLIST) $::env(TOP_NETLIST)]
set slice_spef $::env(SLICE_SPEF)
set top_spef $::env(TOP_SPEF)
if {![llength $liberty_files]} {
    fail "no Liberty files for $corner"
}
foreach path [concat $liberty_files $netlists [list $sdc_file]] {
    if {![file readable $path]} {
        fail "missing input $path"
    }
}

# A missing SPEF fails the run. An estimate goes on without it and says so.
set parasitics {}
set missing {}
foreach {level path} [list sce_top $top_spef sce_slice $slice_spef] {
    if {[file readable $path]} {
        lappend parasitics $level
    } else {
        lappend missing "$level ($path)"
    }
}
if {[llength $missing] && !$estimate} {
    fail "missing SPEF of [join $missing {, }]: route the level to its final stage, or set FLAT_TIMING_ESTIMATE=1 for an estimate"
}

# LIBRARIES AND NETLISTS
suppress_msg 1212
step "read_liberty" {
    foreach path $liberty_files {
        read_liberty $path
    }
}
step "read_verilog" {
    foreach path $netlists {
        read_verilog $path
    }
}
step "link_design" {
    link_design sce_top
}

# A cell or module that no file defines becomes an empty black box at link.
# Taps and fillers have no Liberty either, but they connect to no net.
set black_boxes {}
set leaf_count 0
set instances [sta::leaf_instance_iterator]
while {[$instances has_next]} {
    set instance [$instances next]
    if {[[$instance cell] liberty_cell] ne "NULL"} {
        incr leaf_count
        continue
    }
    set connected 0
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
        if {[[$pins next] net] ne "NULL"} {
            set connected 1
        }
    }
    $pins finish
    if {$connected} {
        lappend black_boxes "[get_full_name $instance] ([get_name [$instance cell]])"
    }
}
$instances finish
if {[llength $black_boxes]} {
    fail "link left [llength $black_boxes] instances with no Liberty cell or module, first [lrange $black_boxes 0 4]"
}

# A net that a netlist writes under its port's name joins two nets, and the
# buffer between them then closes a loop that no SDC names.
with_output_to_variable loops {
    check_setup -verbose -loops
}
if {[regexp {There are (\d+) combinational loops} $loops -> loop_count]} {
    set channel [open [file join $report_dir loops.txt] w]
    puts $channel $loops
    close $channel
    fail "$loop_count combinational loops (loops.txt)"
}

set slices [get_cells -quiet -filter "ref_name == sce_slice" *]
if {![llength $slices]} {
    fail "no instance of sce_slice in the top's netlist"
}
set slice_names [lsort [lmap slice $slices {get_full_name $slice}]]

# PARASITICS
# ASAP7 has one extraction rule set, so the SS session's max RC and the FF
# session's min RC come from the same SPEF unless each corner gets its own.
# The top goes first, because reading it replaces the whole network of
# every top net, and a slice read with -path adds its side of each
# boundary net to the network of the top net.
proc read_parasitics {} {
    if {"sce_top" in $::parasitics} {
        read_spef $::top_spef
    }
    if {"sce_slice" in $::parasitics} {
        foreach name $::slice_names {
            read_spef -path $name $::slice_spef
        }
    }
}
step "read_spef" {
    read_parasitics
}

# CONSTRAINTS
# The estimate keeps clocks ideal, because the top has no clock tree before
# its own CTS stage. FLAT_TIMING_CLOCKS=propagated takes the trees as they
# are once both levels have one.
set propagated [expr {!$estimate || ([info exists ::env(FLAT_TIMING_CLOCKS)] && $::env(FLAT_TIMING_CLOCKS) eq "propagated")}]
set ::clock_tree_built $propagated
step "read_sdc" {
    read_sdc $sdc_file
    if {$propagated} {
        set_propagated_clock [all_clocks]
    }
}

# The slice's own constraints are not read here, so its SRAM derate is set
# again. The SRAM has a typical view only and gets 10% each way.
step "SRAM derate" {
    set sram_cells [get_lib_cells -quiet */fakeregfile_128x64]
    if {[llength $sram_cells]} {
        set_timing_derate -early 0.90 -cell_delay $sram_cells
        set_timing_derate -late 1.10 -cell_delay $sram_cells
    }
}

# The SDC needs parasitics for the clock arrivals that its budgets count
# from, but its output load only counts once the SPEF is read again.
if {[llength $parasitics]} {
    step "read_spef again" {
        read_parasitics
    }
}

# ANNOTATION
# A driver without loads (the tree's dummy loads) has no wire to extract.
proc has_loads {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        return 1
    }
    set loaded 0
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
            set loaded 1
            break
        }
    }
    $pins finish
    return $loaded
}

set unannotated 0
set partial 0
set unloaded 0
if {[llength $parasitics]} {
    with_output_to_variable listing {
        report_parasitic_annotation -report_unannotated
    }
    set section none
    set channel [open [file join $report_dir unannotated.txt] w]
    foreach line [split $listing \n] {
        if {[regexp {^Found \d+ unannotated} $line]} {
            set section unannotated
        } elseif {[regexp {^Found \d+ partially} $line]} {
            set section partial
            puts $channel $line
        } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
            if {[has_loads $name]} {
                incr unannotated
                puts $channel $line
            } else {
                incr unloaded
            }
        } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line]} {
            incr partial
            puts $channel $line
        } elseif {$section eq "partial"} {
            puts $channel $line
        }
    }
    close $channel
    if {$section ne "partial"} {
        fail "report_parasitic_annotation gave no counts"
    }
} else {
    with_output_to_variable listing {
        report_parasitic_annotation
    }
    if {![regexp {Found (\d+) unannotated drivers} $listing -> unannotated]} {
        fail "report_parasitic_annotation gave no count"
    }
}
if {!$estimate && $unannotated + $partial > 0} {
    fail "$unannotated loaded drivers without parasitics and $partial partially annotated (unannotated.txt)"
}

# WHOLE DESIGN
step "timing" {
    set setup_wns [sta::worst_slack_cmd max]
    set setup_tns [sta::total_negative_slack_cmd max]
    set hold_wns [sta::worst_slack_cmd min]
    set hold_tns [sta::total_negative_slack_cmd min]
}

step "worst paths" {
    set report [file join $report_dir worst_paths.txt]
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $report
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
}

# ACROSS THE SLICE BOUNDARY
# The worst setup and hold path through each group of slice pins, named as
# in the slice budgets and split by direction. A path between two slices
# passes the outputs of one and the inputs of the other.
set crossing [dict create setup 1.0 hold 1.0]
set table_file [file join $report_dir boundary.txt]
set paths_file [file join $report_dir boundary_paths.txt]
close [open $paths_file w]
set table [open $table_file w]
puts $table [format "%-14s %6s %10s %10s" pins count setup_ps hold_ps]
step "boundary paths" {
    foreach prefix {lane cfg rec ctl fmt test} {
        foreach direction {input output} {
            set patterns [lmap name $slice_names {string cat $name / $prefix _*}]
            set pins [get_pins -quiet -filter "direction == $direction" $patterns]
            if {![llength $pins]} {
                continue
            }
            set row [format "%-14s %6d" ${prefix}_$direction [llength $pins]]
            foreach {side label} {max setup min hold} {
                set slack 1.0
                set ends [sta::find_timing_paths -path_delay $side -through $pins -group_path_count 1 -sort_by_slack]
                if {[llength $ends]} {
                    set slack [[lindex $ends 0] slack]
                    report_checks -path_delay $side -through $pins -format full_clock_expanded \
                        -fields {slew cap input_pins} -digits 1 >> $paths_file
                }
                dict set crossing $label [expr {min($slack, [dict get $crossing $label])}]
                append row [format " %10s" [picoseconds $slack]]
            }
            puts $table $row
            puts "FLAT_TIMING boundary $row"
        }
    }
}
close $table

# RESULT
puts "FLAT_TIMING elapsed [expr {[clock seconds] - $start_time}] s"
set figures [list \
    setup_wns_ps [picoseconds $setup_wns] \
    setup_tns_ps [picoseconds $setup_tns 1.0] \
    hold_wns_ps [picoseconds $hold_wns] \
    hold_tns_ps [picoseconds $hold_tns 1.0] \
    boundary_setup_ps [picoseconds [dict get $crossing setup]] \
    boundary_hold_ps [picoseconds [dict get $crossing hold]] \
    slices [llength $slice_names] \
    cells $leaf_count \
    unannotated $unannotated \
    partially_annotated $partial \
    unloaded_drivers $unloaded]
set negative [expr {$setup_wns < 0 || $hold_wns < 0}]
if {$estimate} {
    set unread [lmap level {sce_top sce_slice} {
        if {$level in $parasitics} continue
        set level
    }]
    if {[llength $unread] == 2} {
        set status "estimate, no parasitics"
    } elseif {[llength $unread]} {
        set status "estimate, no parasitics for $unread"
    } else {
        set status "estimate, annotation not checked"
    }
    if {!$propagated} {
        append status ", ideal clocks"
    }
    if {$negative} {
        set status "FAIL ($status)"
    }
} elseif {$negative} {
    set status FAIL
} else {
    set status PASS
}
set channel [open $result_file w]
puts $channel "$mode $corner $figures $status"
close $channel
puts "FLAT_TIMING $mode $corner $figures $status"
exit [expr {$negative ? 1 : 0}]
