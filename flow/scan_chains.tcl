# CLOCK SOURCE
# Port behind a clock pin, through the tree's buffers and inverters and the
# clock gates' clock inputs.
proc scan_clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master_name [[$driver getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV)} $master_name]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[string match ICG* $master_name]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            break
        }
    }
    error "clock pin of [[$iterm getInst] getName] reaches no clock port"
}

# Instance that drives a net, or the net on a pin, or an empty string.
proc scan_driver_of_net {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
            return [$candidate getInst]
        }
    }
    return ""
}
proc scan_driver {iterm} {
    return [scan_driver_of_net [$iterm getNet]]
}

# A buffer whose output net has lost every load goes, with its net, and
# so does each buffer before it that is left without a load.
proc scan_remove_unloaded {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
            set driver [$iterm getInst]
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            return
        }
        set input_net [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input_net
    }
}

# Flop at each end of a stitched chain, found through any buffers between
# it and its scan pin.
proc scan_chain_head {index} {
    set pending [list [[[ord::get_db_block] findBTerm "test_si\[$index\]"] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $load
            }
            if {[regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
                lappend pending [[$load findITerm Y] getNet]
            }
        }
    }
    error "test_si\[$index\] reaches no scan input"
}
proc scan_chain_tail {index} {
    set net [[[ord::get_db_block] findBTerm "test_so\[$index\]"] getNet]
    while {1} {
        set driver [scan_driver_of_net $net]
        if {$driver eq ""} {
            error "test_so\[$index\] has no driver"
        }
        if {[$driver findITerm SI] ne "NULL"} {
            return $driver
        }
        if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            error "test_so\[$index\] is driven by [$driver getName]"
        }
        set net [[$driver findITerm A] getNet]
    }
}

proc scan_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CHAINS BY CLOCK LEAF
# A shift path between flops on one leaf of the clock tree has almost no
# skew, while one between two leaves needs hold buffers. The chains of one
# clock domain are stitched again on the built tree: flops are grouped by
# the cell that drives their clock pin, the groups are ordered from west to
# east and cut into chains of equal length (within one flop), and each
# chain runs out along one half of its strip and back along the other, so
# that both ends lie near its scan pins. Ports on the south edge give
# strips by x that run north and back; ports on the west edge give the
# same strips, run east along the north half and back west along the
# south half. A pair of flops that must stay neighbours (a synchronizer's
# two stages) is passed as one unit and kept in its order. The flops at
# both ends of each chain stay where they were, because placement drew
# them to the scan pins: a chain of the top's east end that ended on its
# own strip needed 600 um of wire to its pin on the west edge (run 028).
proc scan_restitch {ports clock edge {pairs {}}} {
    set block [ord::get_db_block]

    # Flops of the domain
    set flops {}
    foreach inst [$block getInsts] {
        set si [$inst findITerm SI]
        if {$si eq "NULL" || ![[$inst getMaster] isSequential]} {
            continue
        }
        if {[scan_clock_source [$inst findITerm CLK]] eq $clock} {
            lappend flops $inst
        }
    }
    set total [llength $flops]
    set chain_count [llength $ports]
    if {$total < $chain_count} {
        error "$clock has $total flops for $chain_count chains"
    }

    # Chain ends
    set ends [dict create]
    foreach index $ports {
        dict set ends $index [list [scan_chain_head $index] [scan_chain_tail $index]]
    }

    # Old links
    set old_hops 0
    foreach inst $flops {
        set previous [scan_driver [$inst findITerm SI]]
        if {$previous eq "" || [$previous findITerm CLK] eq "NULL"} {
            continue
        }
        if {[scan_driver [$inst findITerm CLK]] ne [scan_driver [$previous findITerm CLK]]} {
            incr old_hops
        }
    }
    # The ends keep their wiring to the pins, with any buffers that
    # placement put on it.
    set heads {}
    foreach pair [dict values $ends] {
        lappend heads [lindex $pair 0]
    }
    foreach inst $flops {
        if {$inst in $heads} {
            continue
        }
        set iterm [$inst findITerm SI]
        set net [$iterm getNet]
        $iterm disconnect
        scan_remove_unloaded $net
    }

    # Units and leaf groups
    set second_of [dict create]
    foreach pair $pairs {
        dict set second_of [lindex $pair 0] [lindex $pair 1]
    }
    set first_of [dict create]
    foreach pair $pairs {
        lassign $pair first second
        if {($first in $flops) != ($second in $flops)} {
            error "[$first getName] and [$second getName] are not on one clock"
        }
        dict set first_of $second $first
    }
    set end_units [dict create]
    set end_flops {}
    dict for {index pair} $ends {
        set units {}
        foreach inst $pair {
            if {[dict exists $first_of $inst]} {
                set inst [dict get $first_of $inst]
            }
            set unit [list $inst]
            if {[dict exists $second_of $inst]} {
                lappend unit [dict get $second_of $inst]
            }
            lappend units $unit
            lappend end_flops {*}$unit
        }
        if {[lindex $units 0] eq [lindex $units 1]} {
            error "chain $index starts and ends on one flop"
        }
        dict set end_units $index $units
    }
    set groups [dict create]
    foreach inst $flops {
        if {[dict exists $first_of $inst] || $inst in $end_flops} {
            continue
        }
        set unit [list $inst]
        if {[dict exists $second_of $inst]} {
            lappend unit [dict get $second_of $inst]
        }
        dict lappend groups [scan_driver [$inst findITerm CLK]] $unit
    }
    set group_list {}
    dict for {leaf units} $groups {
        set sum_x 0
        set sum_y 0
        foreach unit $units {
            lassign [scan_location [lindex $unit 0]] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $units]
        lappend group_list [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $units]
    }

    # West to east, then cut
    set ordered_units {}
    foreach group [lsort -integer -index 0 $group_list] {
        lappend ordered_units {*}[lsort -command scan_by_x [lindex $group 2]]
    }
    set chains {}
    set taken 0
    for {set k 0} {$k < $chain_count} {incr k} {
        set size [expr {($k + 1) * $total / $chain_count - $k * $total / $chain_count}]
        set chain {}
        set length [llength [concat {*}[dict get $end_units [lindex $ports $k]]]]
        while {$length < $size} {
            if {![llength $ordered_units]} {
                error "ran out of flops in chain $k"
            }
            set position 0
            if {$length + [llength [lindex $ordered_units 0]] > $size} {
                set position -1
                for {set i 1} {$i < [llength $ordered_units]} {incr i} {
                    if {[llength [lindex $ordered_units $i]] == 1} {
                        set position $i
                        break
                    }
                }
                if {$position < 0} {
                    error "no single flop left to end chain $k"
                }
            }
            set unit [lindex $ordered_units $position]
            set ordered_units [lreplace $ordered_units $position $position]
            lappend chain $unit
            incr length [llength $unit]
        }
        lappend chains $chain
        incr taken $length
    }
    if {$taken != $total || [llength $ordered_units]} {
        error "$taken of $total flops on chains"
    }

    # Out and back within each chain
    set new_hops 0
    foreach index $ports units $chains {
        set chain_groups [dict create]
        foreach unit $units {
            dict lappend chain_groups [scan_driver [[lindex $unit 0] findITerm CLK]] $unit
        }
        set centres {}
        dict for {leaf group_units} $chain_groups {
            set sum_x 0
            set sum_y 0
            foreach unit $group_units {
                lassign [scan_location [lindex $unit 0]] x y
                incr sum_x $x
                incr sum_y $y
            }
            set count [llength $group_units]
            lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $group_units]
        }
        if {$edge eq "south"} {
            set split_axis 0
            set run_axis 1
        } else {
            set split_axis 1
            set run_axis 0
        }
        set split_values [lsort -integer [lmap centre $centres {lindex $centre $split_axis}]]
        set middle [lindex $split_values [expr {[llength $split_values] / 2}]]
        set out_leg {}
        set back_leg {}
        foreach centre $centres {
            set near [expr {[lindex $centre $split_axis] < $middle}]
            if {$edge ne "south"} {
                set near [expr {!$near}]
            }
            if {$near} {
                lappend out_leg $centre
            } else {
                lappend back_leg $centre
            }
        }
        set by_axis [expr {$run_axis ? "scan_by_y" : "scan_by_x"}]
        set order {}
        foreach centre [lsort -integer -index $run_axis $out_leg] {
            lappend order {*}[lsort -command $by_axis [lindex $centre 2]]
        }
        foreach centre [lsort -integer -decreasing -index $run_axis $back_leg] {
            lappend order {*}[lreverse [lsort -command $by_axis [lindex $centre 2]]]
        }
        lassign [dict get $end_units $index] head_unit tail_unit
        set order [concat [list $head_unit] $order [list $tail_unit]]

        set previous_net ""
        set previous_leaf ""
        set length 0
        foreach unit $order {
            foreach inst $unit {
                if {$previous_net ne ""} {
                    [$inst findITerm SI] connect $previous_net
                }
                set leaf [scan_driver [$inst findITerm CLK]]
                if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
                    incr new_hops
                }
                set previous_leaf $leaf
                set qn [$inst findITerm QN]
                set previous_net [$qn getNet]
                if {$previous_net eq "NULL"} {
                    set previous_net [odb::dbNet_create $block "[$inst getName]_QN"]
                    $qn connect $previous_net
                }
                incr length
            }
        }
        if {[scan_chain_head $index] ne [lindex $order 0 0] || [scan_chain_tail $index] ne [lindex $order end end]} {
            error "chain $index lost one of its ends"
        }
        puts "SCAN chain $index: $length flops on [dict size $chain_groups] clock leaves, test_si\[$index\] to test_so\[$index\]"
    }
    puts "SCAN $clock: $total flops on $chain_count chains, shift paths across two leaves $old_hops before and $new_hops after"
}

proc scan_by_x {first second} {
    expr {[lindex [scan_location [lindex $first 0]] 0] - [lindex [scan_location [lindex $second 0]] 0]}
}
proc scan_by_y {first second} {
    expr {[lindex [scan_location [lindex $first 0]] 1] - [lindex [scan_location [lindex $second 0]] 1]}
}

# HOLD REPAIR BY MODE
# Functional paths keep a margin for routing and for the flat timing of
# the top. Shift paths are repaired to their own requirement (the clock's
# hold uncertainty) and no further: each extra picosecond there costs a
# buffer on thousands of scan inputs. The scan flop's hold checks depend
# on the scan enable, so each mode sees only its own paths.
proc repair_hold_by_mode {margin} {
    set_case_analysis 0 [get_ports test_se]
    repair_timing -hold -hold_margin $margin
    unset_case_analysis [get_ports test_se]
    set_case_analysis 1 [get_ports test_se]
    repair_timing -hold -hold_margin 0
    unset_case_analysis [get_ports test_se]
}

# HOLD BUFFER REPORT
# Each hold buffer is counted by the pin at the end of its run of hold
# buffers (scan input, data input or other), with the worst hold slack at
# FF in each mode.
proc report_hold_buffers {stage} {
    set counts [dict create si 0 d 0 other 0]
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match hold* [$inst getName]]} {
            continue
        }
        incr total
        set kind other
        set pending [list [[$inst findITerm Y] getNet]]
        set seen 0
        while {[llength $pending] && $seen < 64} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            incr seen
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                if {[string match hold* [$load getName]]} {
                    lappend pending [[$load findITerm Y] getNet]
                } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                    set kind si
                } elseif {[[$iterm getMTerm] getName] eq "D" && $kind ne "si"} {
                    set kind d
                }
            }
        }
        dict incr counts $kind
    }
    set slacks {}
    foreach value {0 1} {
        set_case_analysis $value [get_ports test_se]
        lappend slacks [worst_slack -min -corner FF]
        unset_case_analysis [get_ports test_se]
    }
    puts [format "%s hold_buffers %d si %d d %d other %d hold_ff_ps func %.1f shift %.1f" $stage $total \
        [dict get $counts si] [dict get $counts d] [dict get $counts other] {*}$slacks]
}
