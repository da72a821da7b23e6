set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
set_propagated_clock [all_clocks]

set stage_root [file rootname $::env(STAGE_OUTPUT)]

# EXTRACTED TIMING
# The routing stage extracted its database after writing it. The kit has
# one set of extraction rules, read at both corners.
foreach corner {SS FF} {
    read_spef -corner $corner [file rootname $::env(STAGE_INPUT)].spef
}
read_budgets [file rootname $::env(STAGE_INPUT)].spef
report_stage ECO_BEFORE

set_case_analysis 0 [get_ports test_se]
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
    > ${stage_root}_before.paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
    >> ${stage_root}_before.paths.txt
unset_case_analysis [get_ports test_se]
set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]

# The routing stage's report names the nets of every violation it left.
set route_violations 0
set violation_nets {}
set report_channel [open [file rootname $::env(STAGE_INPUT)]_drc.rpt]
foreach line [split [read $report_channel] \n] {
    if {[string match "violation type:*" $line]} {
        incr route_violations
    }
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        if {$name ni {VDD VSS}} {
            dict set violation_nets $name 1
        }
    }
}
close $report_channel
puts "ECO_BEFORE slew_violations $slew_violations capacitance_violations $capacitance_violations\
    route_violations $route_violations"

if {$setup >= 0 && $hold >= 0 && $slew_violations == 0 && $capacitance_violations == 0 \
        && $route_violations == 0} {
    puts "ECO nothing to repair"
    write_db $::env(STAGE_OUTPUT)
    exit
}

# REPAIR ON EXTRACTED PARASITICS
# Cells that stay as they are keep their place. Only repair buffers and
# resized cells may move in legalization.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# DRIVERS NEAR THE SLEW LIMIT
# repair_design works on the global route's parasitics, which give some
# long spine nets less load than extraction does. In run 026 it left a
# BUFx2 with a 220 um net at 328 ps extracted, against the 0.32 ns limit. A
# driver within 10% of the limit on extracted parasitics is therefore given
# the next stronger approved cell of its kind first, at least twice its drive
# where there is one.
set slew_ceiling_ps 288.0
set upsized 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(.+)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base drive fast flavor]} {
        continue
    }
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne ""} {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    if {$worst <= $slew_ceiling_ps} {
        continue
    }
    set stronger {}
    foreach cell [get_lib_cells -quiet "*/${base}x*_ASAP7_75t_$flavor"] {
        set name [get_name $cell]
        if {[regexp "^${base}x(\\d+)f?_ASAP7_75t_${flavor}\$" $name -> other]
                && $other > $drive && $name ni $dont_use_cells} {
            lappend stronger [list $other $name]
        }
    }
    set stronger [lsort -integer -index 0 [lsort -unique $stronger]]
    set choice [lindex $stronger end 1]
    foreach candidate $stronger {
        if {[lindex $candidate 0] >= 2 * $drive} {
            set choice [lindex $candidate 1]
            break
        }
    }
    if {$choice eq ""} {
        puts "ECO no stronger cell for [$inst getName] ([$master getName]) at [format %.1f $worst] ps"
        continue
    }
    puts "ECO upsized [$inst getName] from [$master getName] to $choice at [format %.1f $worst] ps"
    $inst swapMaster [$db findMaster $choice]
    incr upsized
}
puts "ECO upsized $upsized drivers"

global_route -start_incremental

# SLICE OUTPUTS NEAR THEIR LIMIT
# Each slice output may drive its own capacitance (the view's pin
# capacitance) plus the slice's output budget of 10 fF (the views script's
# output load). An output whose wire and loads in the top come within 10% of
# that budget on the extracted wires gets a buffer next to its pin, which
# then drives the net's loads. repair_design found 16 slice outputs over
# their limit in run 050's ECO stage but buffered none, and three were still
# over at the top's sign-off (ctl_ready of slice 0 at 22.9 fF against
# 18.6 fF). Buffered only where they were over, the ECO stage's rerouting
# left another 0.5 fF over at sign-off (cfg_rdata[2] of slice 5, 26.99 fF
# against 26.47 fF), hence the margin.
set output_budget_ff 10.0
set budget_margin 0.9
proc external_load_ff {pin} {
    set net [get_nets -of_objects $pin]
    set own [[$pin liberty_port] capacitance NULL max]
    set worst 0.0
    foreach scene {SS FF} {
        set total [$net capacitance [sta::find_scene $scene] max]
        set worst [expr {max($worst, ($total - $own) * 1e15)}]
    }
    return $worst
}
set slice_outputs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sce_slice"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[external_load_ff $pin] > $budget_margin * $output_budget_ff} {
            lappend slice_outputs $iterm
        }
    }
}
set dbu [$block getDbUnitsPerMicron]
set buffered 0
foreach iterm $slice_outputs {
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set load [external_load_ff [get_pins $pin_name]]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {[$box yMax] / double($dbu) + 1.0}]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [get_nets [[$iterm getNet] getName]] \
        -location [list $x $y] -buffer_name slice_output_buffer_$buffered -net_name slice_output_$buffered
    puts [format "ECO buffered %s at its pin (%.2f fF beyond its own)" $pin_name $load]
    incr buffered
}
puts "ECO $buffered slice outputs within 10% of their output budget buffered at the pin"

# Slew repair on the routed wires first: run 015 left 28 pins in one merge
# node up to 0.332 ns against the 0.32 ns limit at SS.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5
repair_hold 10

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" \
            && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# NETS TO REROUTE
# Every net on a new, resized or moved cell loses its wires and is routed
# again from fresh guides. So does every net on a cell within 0.5 um of
# one: a hold buffer placed beside an unchanged flop took its scan input's
# only access point, and the router stopped with DRT-1231 on that pin
# (run 014, on the top).
set dbu [$block getDbUnitsPerMicron]
set changed {}
set buckets {}
set bucket_size [expr {5.0 * $dbu}]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {!([dict exists $before $name] && [dict get $before $name] eq $now)} {
        lappend changed $inst
    }
    set box [$inst getBBox]
    dict lappend buckets "[expr {int([$box xMin] / $bucket_size)}],[expr {int([$box yMin] / $bucket_size)}]" $inst
}
set reach [expr {round(0.5 * $dbu)}]
set reroute {}
foreach inst $changed {
    dict set reroute [$inst getName] $inst
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set bx [expr {int($x0 / $bucket_size) - 1}]} {$bx <= int($x1 / $bucket_size)} {incr bx} {
        for {set by [expr {int($y0 / $bucket_size) - 1}]} {$by <= int($y1 / $bucket_size)} {incr by} {
            if {![dict exists $buckets "$bx,$by"]} {
                continue
            }
            foreach other [dict get $buckets "$bx,$by"] {
                set near [$other getBBox]
                if {[$near xMax] >= $x0 && [$near xMin] <= $x1 && [$near yMax] >= $y0 && [$near yMin] <= $y1} {
                    dict set reroute [$other getName] $other
                }
            }
        }
    }
}
set touched {}
dict for {name inst} $reroute {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
# The nets of the routing stage's violations are routed again too.
foreach name [dict keys $violation_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
        error "violation net $name is not in the database"
    }
    dict set touched [$net getName] $net
}
puts "ECO [llength $changed] cells new, resized or moved, [dict size $reroute] with their neighbours"
puts "ECO rerouting [dict size $touched] nets"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file ${stage_root}_congestion.rpt
# The router runs on a pinned thread count, so that a run repeats exactly.
# Its stubborn-tile passes took 10 minutes each without a change on the top
# (run 011), so an ECO stops after twelve passes and reports what is left.
# With six, run 041 kept 6 violations: the M6 clock trunk, which steps
# between the supply vias of the spine's straps, spaced too close to
# itself and to VSS at four of its steps, and one M2 short beside it. The
# same stage with more passes on that database reached 0 in its seventh,
# the first stubborn-tile pass, in 2 min 13 s.
set_thread_count $::env(ROUTE_THREADS)

# CLOCK SPACING RULES ON KEPT WIRES
# The clock tree builder puts the top nets of its trees on a rule of default
# width and double spacing, which the router tapers to the default rule at
# their pins. The router reads stored wires back without their tapers, so it
# checks double spacing at every pin of an untouched clock net, and its
# first three passes on a routed database never rip such a net up. Nets
# that keep their wires therefore lose their rule while the router runs and
# get it back after it, which changes no shape since the widths are the
# default ones (run 029).
set kept_rules {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
        lappend kept_rules $net $rule
        $net setNonDefaultRule NULL
    }
}
puts "ECO [expr {[llength $kept_rules] / 2}] routed nets keep their wires without their spacing rule"

# On a routed database the router computes access points only for the pins
# of the nets it has to route. When a later pass rips up an untouched net
# next to a violation, it stops with DRT-1231 on that net's pin (run 018,
# third pass, on a flop's scan input; run 017 on the slice). Every signal
# net then loses its wires and is routed again from its guides, with as
# many passes as the routing stage allows.
if {[catch {detailed_route -output_drc ${stage_root}_drc.rpt -verbose 1 -droute_end_iter 12} message]} {
    if {![string match *DRT-1231* $message]} {
        error $message
    }
    puts "ECO routing every signal net again after $message"
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    foreach {net rule} $kept_rules {
        $net setNonDefaultRule $rule
    }
    detailed_route -output_drc ${stage_root}_drc.rpt -verbose 1
}
puts "ECO drc_violations [detailed_route_num_drvs]"
foreach {net rule} $kept_rules {
    $net setNonDefaultRule $rule
}

# Extraction drops the router's patches, so it follows the write.
write_db $::env(STAGE_OUTPUT)
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef ${stage_root}.spef
foreach corner {SS FF} {
    read_spef -corner $corner ${stage_root}.spef
}
read_budgets ${stage_root}.spef
report_stage ECO
set over_budget 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sce_slice"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
                && [external_load_ff [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]] > $output_budget_ff} {
            incr over_budget
        }
    }
}
puts "ECO slice_outputs_over_budget $over_budget slew_violations [sta::max_slew_violation_count]"
