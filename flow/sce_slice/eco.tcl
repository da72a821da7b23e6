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
puts "ECO_BEFORE route_violations $route_violations"

# Every input but the clock and the scan enable meets a buffer at its pin.
# Hold repair can leave an input that meets a flop directly (cfg_addr[1] in
# run 021), which the sign-off rejects at a block's ports. The scan enable
# is held constant in each mode and drives 18 flops and two buffers, which
# one more buffer at its pin would slow.
set skipped_ports {test_se}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend skipped_ports [get_full_name $source]
    }
}
set unbuffered {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $skipped_ports || $net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend unbuffered [$bterm getName]
            break
        }
    }
}
puts "ECO_BEFORE unbuffered_inputs [llength $unbuffered] $unbuffered"

# The earlier stages repair slew on estimated wires. On the extracted ones
# the long select nets of the step table's read-out and of a decompressor
# reached 339 ps at pins whose limit is 320 (run 041), so slew is checked
# here too, over both corners.
set slew_violations [sta::max_slew_violation_count]
puts "ECO_BEFORE slew_violations $slew_violations"

# With timing met, no violation left and every input buffered, the routed
# database stands as it is. A detailed-routing pass on it reroutes every
# tile: in run 010 it stood at 327 new violations a third of the way
# through its first pass after 10 minutes.
# An ECO can also ask for cells of other sizes (SCE_ECO_RESIZE, instance
# and cell name in pairs), which a trial of the stage uses.
set requested {}
if {[info exists ::env(SCE_ECO_RESIZE)]} {
    set requested $::env(SCE_ECO_RESIZE)
}
if {$setup >= 0 && $hold >= 0 && $route_violations == 0 && $slew_violations == 0 \
        && [llength $unbuffered] == 0 && ![llength $requested]} {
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

global_route -start_incremental
set dbu [$block getDbUnitsPerMicron]
foreach port $unbuffered {
    set box [[$block findBTerm $port] getBBox]
    set name [regsub -all {[][]} $port _]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [[[$block findBTerm $port] getNet] getName]] \
        -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
        -buffer_name input_$name -net_name ${name}_buffered
}
foreach {name cell} $requested {
    set insts [get_cells $name]
    if {[llength $insts] != 1} {
        error "ECO request $name names [llength $insts] cells"
    }
    replace_cell $insts [lindex [get_lib_cells */$cell] 0]
    puts "ECO [get_full_name $insts] resized to $cell"
}
repair_design -slew_margin 10
repair_timing -setup -setup_margin 5
repair_hold_by_mode 10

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
# again from fresh guides.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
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
# (run 011), so an ECO stops after six passes and reports what is left.
set_thread_count $::env(ROUTE_THREADS)

# CLOCK SPACING RULES ON KEPT WIRES
# The clock tree stage puts the top nets of each tree, one tree per clock
# gate, on a rule of default width and double spacing, which the router
# tapers to the default rule at their pins. The router reads stored wires
# back without their tapers, so it checks double spacing at every pin of
# an untouched clock net, and its first three passes on a routed database
# never rip such a net up. In run 021 that left 671 spacing markers on M1
# and M2 through every pass that ran. Nets that keep their wires therefore
# lose their rule while the router runs and get it back after it, which
# changes no shape since the widths are the default ones.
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
# of the nets it has to route, and a later pass that rips up an untouched
# net stops with DRT-1231 on that net's pin (run 017, third pass). Every
# signal net then loses its wires and is routed again from its guides, with
# as many passes as the routing stage allows.
if {[catch {detailed_route -output_drc ${stage_root}_drc.rpt -verbose 1 -droute_end_iter 6} message]} {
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
