set start_time [clock seconds]
set kind $::env(MODEL_CHECK_KIND)
set mode $::env(MODEL_CHECK_MODE)
set corner $::env(MODEL_CHECK_CORNER)
set sdc_file $::env(MODEL_CHECK_SDC)
set report_dir $::env(MODEL_CHECK_REPORT_DIR)
set result_file [file join $report_dir result.txt]
file delete $result_file

proc fail {message} {
    puts "MODEL_CHECK $::kind $::mode $::corner FAIL: $message"
    exit 1
}

proc step {label script} {
    if {[catch {uplevel 1 $script} message]} {
        fail "$label: $message"
    }
}

proc picoseconds {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

# INPUTS
# The model session reads the top's netlist and SPEF with the slice's view of
# this corner. The flat session reads both netlists and both SPEFs.
set liberty_files $::env(MODEL_CHECK_LIBERTY)
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set inputs [list $top_netlist $top_spef $sdc_file]
if {$kind eq "model"} {
    set slice_view $::env(SLICE_VIEW)
    lappend liberty_files $slice_view
    set netlists [list $top_netlist]
} elseif {$kind eq "flat"} {
    set slice_netlist $::env(SLICE_NETLIST)
    set slice_spef $::env(SLICE_SPEF)
    lappend inputs $slice_netlist $slice_spef
    set netlists [list $slice_netlist $top_netlist]
} else {
    fail "unknown session kind $kind"
}
if {![llength $liberty_files]} {
    fail "no Liberty files for $corner"
}
foreach path [concat $liberty_files $inputs] {
    if {![file readable $path]} {
        fail "missing input $path"
    }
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
set instances [sta::leaf_instance_iterator]
while {[$instances has_next]} {
    set instance [$instances next]
    if {[[$instance cell] liberty_cell] ne "NULL"} {
        continue
    }
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
        if {[[$pins next] net] ne "NULL"} {
            lappend black_boxes [get_full_name $instance]
            break
        }
    }
    $pins finish
}
$instances finish
if {[llength $black_boxes]} {
    fail "link left [llength $black_boxes] instances without a Liberty cell or module, first [lrange $black_boxes 0 4]"
}

set slices [get_cells -quiet -filter "ref_name == sce_slice" *]
if {![llength $slices]} {
    fail "no instance of sce_slice in the top's netlist"
}
set slice_names [lsort [lmap slice $slices {get_full_name $slice}]]
if {$kind eq "model"} {
    foreach name $slice_names {
        if {[get_property [get_cells $name] is_hierarchical]} {
            fail "$name is not the slice's timing model"
        }
    }
}

# PARASITICS
# The same order as flat timing: the top first, then each slice under its
# instance path, and again once the SDC has found its reference registers.
proc read_parasitics {} {
    read_spef $::top_spef
    if {$::kind eq "flat"} {
        foreach name $::slice_names {
            read_spef -path $name $::slice_spef
        }
    }
}
step "read_spef" {
    read_parasitics
}

# CONSTRAINTS
set ::clock_tree_built 1
step "read_sdc" {
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
}

# The slice's own constraints are not read in the flat session, so its SRAM
# derate is set again. The model session has no SRAM.
step "SRAM derate" {
    set sram_cells [get_lib_cells -quiet */fakeregfile_128x64]
    if {[llength $sram_cells]} {
        set_timing_derate -early 0.90 -cell_delay $sram_cells
        set_timing_derate -late 1.10 -cell_delay $sram_cells
    }
}

step "read_spef again" {
    read_parasitics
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

with_output_to_variable listing {
    report_parasitic_annotation -report_unannotated
}
set section none
set unannotated 0
set partial 0
foreach line [split $listing \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
        set section unannotated
    } elseif {[regexp {^Found \d+ partially} $line]} {
        set section partial
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name] && [has_loads $name]} {
        incr unannotated
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line]} {
        incr partial
    }
}
if {$section ne "partial"} {
    fail "report_parasitic_annotation gave no counts"
}
if {$unannotated + $partial > 0} {
    fail "$unannotated loaded drivers without parasitics and $partial partially annotated"
}

# WHOLE DESIGN
step "timing" {
    set setup_wns [sta::worst_slack_cmd max]
    set hold_wns [sta::worst_slack_cmd min]
}
puts "MODEL_CHECK timed in [expr {[clock seconds] - $start_time}] s"

# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks among this session's registers. The flat session also
# counts the slices' registers, so its reference can differ.
set reference {}
foreach key [lsort [array names ::clock_arrival::chosen core_clk,*]] {
    set pin $::clock_arrival::chosen($key)
    lappend reference [get_full_name $pin] \
        [format %.1f [get_property $pin arrival_min_rise]] \
        [format %.1f [get_property $pin arrival_max_rise]]
}

# PORT GROUPS
# Every slice port falls in exactly one group. A group with pins of both
# directions gives one row for each.
set group_patterns {
    lane {lane_valid lane_stream lane_data lane_credit}
    cfg {cfg_req cfg_we cfg_addr cfg_wdata cfg_rdata}
    rec {rec_ready rec_valid rec_data}
    ctl {ctl_rst_n ctl_start ctl_flush ctl_advance ctl_source_ready ctl_ready ctl_halt_req ctl_idle ctl_busy ctl_link_up}
    fmt_unload {fmt_unload}
    fmt_unload_valid {fmt_unload_valid}
    fmt_load {fmt_load fmt_shift fmt_se fmt_capture}
    test_si {test_si}
    test_so {test_so}
    test_se {test_se}
}
set unchecked {core_clk VDD VSS}

set first_slice [lindex $slice_names 0]
set grouped {}
foreach pin [get_pins $first_slice/*] {
    set port [regsub {\[\d+\]$} [get_name $pin] {}]
    set owners [dict keys [dict filter $group_patterns script {group ports} {expr {$port in $ports}}]]
    if {$port in $unchecked} {
        continue
    }
    if {[llength $owners] != 1} {
        fail "slice port $port is in [llength $owners] port groups"
    }
    dict lappend grouped [lindex $owners 0] [get_name $pin]
}

# The pin where a path enters or leaves the slice. The flat session names
# the slice's own net there, which carries the port's name.
proc crossing {end prefix direction} {
    set pins [lreverse [[$end path] pins]]
    set start [lsearch -exact $pins [get_property $end startpoint]]
    set pins [lrange $pins [expr {max($start, 0)}] end]
    set found ""
    set previous ""
    foreach pin $pins {
        set inside [string match $prefix/* [get_full_name $pin]]
        if {$direction eq "input" && $inside && $previous ne "" && ![string match $prefix/* [get_full_name $previous]]} {
            set found $pin
            break
        }
        if {$direction eq "output" && !$inside && $previous ne "" && [string match $prefix/* [get_full_name $previous]]} {
            set found $previous
        }
        set previous $pin
    }
    if {$found eq ""} {
        return -
    }
    if {$::kind eq "model"} {
        return [get_full_name $found]
    }
    return [get_full_name [get_nets -of_objects $found]]
}

# The leaf pins that stand for a group's slice pins in the flat session: the
# loads inside the slice on an input's net and the loads outside it on an
# output's net. Paths through them cross the slice pin. OpenSTA 3.1 stops
# with a segmentation fault on -through a hierarchical pin of these
# netlists, so the hierarchical pins themselves are not used.
proc through_pins {pins prefix direction} {
    if {$::kind eq "model"} {
        return $pins
    }
    set found {}
    foreach pin $pins {
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
            set other [$connected next]
            if {!([$other is_leaf] || [$other is_top_level_port]) || ![$other is_load]} {
                continue
            }
            set inside [string match $prefix/* [get_full_name $other]]
            if {$inside == ($direction eq "input")} {
                lappend found $other
            }
        }
        $connected finish
    }
    return [lsort -unique $found]
}

proc path_name {pin} {
    return [string map {" " _} [get_full_name $pin]]
}

# SLACK AT THE SLICE PORTS
# The worst setup and hold path through each port group of each slice, on
# paths that end at its inputs or start at its outputs.
#
# A path that starts at a top input or ends at a top output counts its port
# budget from the SDC's reference register, the one nearest the mean clock
# arrival of the session's registers. The model session has only the top's
# registers and the flat one every register of the slices too, so the two
# references differ, and in shift mode more than in func, since the slices'
# clock gates hold their non-scan registers there. So that the comparison
# measures the slice's model and not the choice of reference, each row also
# gives the slack with the launch or capture at the reference taken out
# (budget_ps): plus the launch clock's latency at an input port's start,
# minus the capture clock's delay at an output port's end (the other way
# round for hold). Both sessions then count those budgets from the clock
# source. The raw slacks stay in the rows, and a flat violation that the
# model passes is found on them. OpenSTA reports the capture delay of an
# output budget (target_clk_delay) but not the launch latency of an input
# budget (source_clk_latency reads 0 there), so an input's launch is taken
# as the reference register's late arrival for setup and early arrival for
# hold, the side on which OpenSTA times a reference pin.
# The arrivals are read before any path is searched: a pin's arrival read
# while path ends are held makes OpenSTA drop them (a segmentation fault).
set reference_arrival {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set found [lmap key [array names ::clock_arrival::chosen $name,*] {set ::clock_arrival::chosen($key)}]
    if {[llength $found] > 1} {
        fail "[llength $found] reference registers for $name"
    }
    if {[llength $found] == 1} {
        set pin [lindex $found 0]
        dict set reference_arrival $name [dict create \
            max [get_property $pin arrival_max_rise] min [get_property $pin arrival_min_rise]]
    }
}

proc budget_slack {end side} {
    set offset 0.0
    set start [get_property $end startpoint]
    if {[$start is_top_level_port]} {
        if {![dict exists $::clock_arrival::referenced $start]} {
            fail "[get_full_name $start] starts a path through a slice port without a reference register"
        }
        set clocks [dict keys [dict get $::clock_arrival::referenced $start]]
        if {[llength $clocks] != 1} {
            fail "[get_full_name $start] has input delays on [llength $clocks] clocks"
        }
        set clock [sta::get_name [lindex [split [lindex $clocks 0] ,] 0]]
        if {![dict exists $::reference_arrival $clock]} {
            fail "no reference register for $clock"
        }
        set latency [dict get $::reference_arrival $clock $side]
        set offset [expr {$side eq "max" ? $offset + $latency : $offset - $latency}]
    }
    if {[$end is_output_delay]} {
        set delay [sta::time_sta_ui [$end target_clk_delay]]
        set offset [expr {$side eq "max" ? $offset - $delay : $offset + $delay}]
    }
    return [format %.1f [expr {[sta::time_sta_ui [$end slack]] + $offset}]]
}

set rows_file [file join $report_dir ports.txt]
set rows [open $rows_file w]
puts $rows [format "%-10s %-16s %-6s %-5s %9s %-40s %-40s %s %s" slice group dir check slack_ps crossing startpoint endpoint budget_ps]
step "port paths" {
    foreach name $slice_names {
        dict for {group ports} $grouped {
            foreach direction {input output} {
                set pins [get_pins -quiet -filter "direction == $direction" [lmap port $ports {string cat $name / $port}]]
                if {![llength $pins]} {
                    continue
                }
                set pins [through_pins $pins $name $direction]
                if {![llength $pins]} {
                    fail "no leaf pins on the nets of $name $group $direction pins"
                }
                foreach {side check} {max setup min hold} {
                    set ends [sta::find_timing_paths -path_delay $side -through $pins -group_path_count 1 -sort_by_slack]
                    if {![llength $ends]} {
                        puts $rows [format "%-10s %-16s %-6s %-5s %9s %-40s %-40s %s %s" $name $group $direction $check none - - - none]
                        continue
                    }
                    set end [lindex $ends 0]
                    puts $rows [format "%-10s %-16s %-6s %-5s %9s %-40s %-40s %s %s" $name $group $direction $check \
                        [picoseconds [$end slack]] [crossing $end $name $direction] \
                        [path_name [get_property $end startpoint]] [path_name [get_property $end endpoint]] \
                        [budget_slack $end $side]]
                }
            }
        }
        puts "MODEL_CHECK $name done at [expr {[clock seconds] - $start_time}] s"
    }
}
close $rows

# The worst path of each group and check over every slice, in full.
set paths_file [file join $report_dir paths.txt]
close [open $paths_file w]
step "worst paths" {
    dict for {group ports} $grouped {
        foreach direction {input output} {
            set pins {}
            foreach name $slice_names {
                set slice_pins [get_pins -quiet -filter "direction == $direction" [lmap port $ports {string cat $name / $port}]]
                lappend pins {*}[through_pins $slice_pins $name $direction]
            }
            if {![llength $pins]} {
                continue
            }
            foreach side {max min} {
                set heading "$group $direction [expr {$side eq "max" ? "setup" : "hold"}]"
                set channel [open $paths_file a]
                puts $channel "\n==== $heading\n"
                close $channel
                report_checks -path_delay $side -through $pins -format full_clock_expanded \
                    -fields {slew cap input_pins} -digits 1 >> $paths_file
            }
        }
    }
}

# CLOCK INSERTION
# The model's clock tree path arcs against the arrival at the slice's own
# registers. Clock gates are no sinks of the tree and are left out. Pin
# arrivals come in picoseconds, unlike path slacks, which are in seconds.
proc register_clock_pins {prefix} {
    set found {}
    foreach pin [all_registers -clock_pins] {
        if {[string match $prefix/* [get_full_name $pin]]
            && ![string match ICG* [[[$pin instance] cell] name]]} {
            lappend found $pin
        }
    }
    return $found
}

proc tree_path {liberty side} {
    set channel [open $liberty]
    set text [read $channel]
    close $channel
    set arc [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)} $side]
    if {![regexp {pin\("core_clk"\) \{(.*?)\n    \}} $text -> block] || ![regexp $arc $block -> value]} {
        fail "no ${side}_clock_tree_path rise arc on core_clk in $liberty"
    }
    return [format %.1f $value]
}

set clock_file [file join $report_dir clock.txt]
set clock_rows [open $clock_file w]
step "clock insertion" {
    if {$kind eq "model"} {
        set tree_min [tree_path $slice_view min]
        set tree_max [tree_path $slice_view max]
        puts $clock_rows [format "%-10s %9s %9s %9s %9s %9s %9s" slice pin_early pin_late tree_min tree_max reg_early reg_late]
        foreach name $slice_names {
            set pin [get_pins $name/core_clk]
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            puts $clock_rows [format "%-10s %9.1f %9.1f %9s %9s %9.1f %9.1f" $name $early $late $tree_min $tree_max \
                [expr {$early + $tree_min}] [expr {$late + $tree_max}]]
        }
    } else {
        puts $clock_rows [format "%-10s %11s %11s %11s %11s %9s %9s %s" slice entry_early entry_late after_entry after_entry reg_early reg_late entry]
        foreach name $slice_names {
            set registers [register_clock_pins $name]
            if {![llength $registers]} {
                fail "no register clock pins under $name"
            }
            set earliest {}
            set latest {}
            foreach pin $registers {
                set early [get_property $pin arrival_min_rise]
                set late [get_property $pin arrival_max_rise]
                if {$earliest eq "" || $early < $earliest} {
                    set earliest $early
                }
                if {$latest eq "" || $late > $latest} {
                    set latest $late
                    set latest_pin $pin
                }
            }

            # The slice's clock entry is the first pin under the instance on
            # the latest register's clock path. Its arrival already holds the
            # wire from the slice pin, so only the register arrivals compare
            # with the model.
            set entry ""
            set paths [[lindex [$latest_pin vertices] 0] path_iterator rise max]
            while {$entry eq "" && [$paths has_next]} {
                foreach pin [lreverse [[$paths next] pins]] {
                    if {[string match $name/* [get_full_name $pin]]} {
                        set entry $pin
                        break
                    }
                }
            }
            $paths finish
            if {$entry eq ""} {
                fail "no clock entry pin under $name"
            }
            set entry_early [get_property $entry arrival_min_rise]
            set entry_late [get_property $entry arrival_max_rise]
            puts $clock_rows [format "%-10s %11.1f %11.1f %11.1f %11.1f %9.1f %9.1f %s" $name \
                $entry_early $entry_late [expr {$earliest - $entry_early}] [expr {$latest - $entry_late}] \
                $earliest $latest [get_full_name $entry]]
        }
    }
}
close $clock_rows

# RESULT
set elapsed [expr {[clock seconds] - $start_time}]
set channel [open $result_file w]
puts $channel "$kind $mode $corner setup_wns_ps [picoseconds $setup_wns] hold_wns_ps [picoseconds $hold_wns] slices [llength $slice_names] reference {$reference} elapsed_s $elapsed"
close $channel
puts "MODEL_CHECK $kind $mode $corner done in $elapsed s"
exit 0
