set ::clock_tree_built 1
set flow_dir [file join [file dirname [info script]] .. flow sce_slice]
source [file join $flow_dir corners.tcl]
set_propagated_clock [all_clocks]

set stage_root [file rootname $::env(STAGE_OUTPUT)]
set dbu [$block getDbUnitsPerMicron]

# EXTRACTED TIMING OF RELEASE 1.0
foreach corner {SS FF} {
    read_spef -corner $corner [file rootname $::env(STAGE_INPUT)].spef
}
report_stage ECO_BEFORE

# Clock arrival at every clock pin of a 1.0 register or clock gate: latest
# at SS, earliest at FF, in ps.
proc clock_arrivals {names} {
    set arrivals {}
    foreach pin [get_pins -hierarchical */CLK] {
        set name [get_full_name $pin]
        if {[llength $names] && ![dict exists $names $name]} {
            continue
        }
        dict set arrivals $name [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
    return $arrivals
}

set arrivals_before [clock_arrivals {}]
puts "ECO_BEFORE clock pins [dict size $arrivals_before], first [lindex $arrivals_before 0] [lindex $arrivals_before 1]"

set old_insts {}
foreach inst [$block getInsts] {
    dict set old_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set old_nets {}
foreach net [$block getNets] {
    dict set old_nets [$net getName] 1
}
puts "ECO_BEFORE instances [dict size $old_insts]"

# Incremental global routing follows every change from here on.
global_route -start_incremental

# QUERIES
# Register names as synthesis wrote them, without the database's escapes.
proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc find_registers {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [plain_name $inst] -> index]} {
            dict set found $index $inst
        }
    }
    return $found
}

proc find_register {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [plain_name $inst]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "register $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "[$inst getName] has no output"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Each flop holds its register's value, and its QN pin gives the complement.
set access_data [find_registers {^u_cfg/access_data\[(\d+)\]\$}]
set access_address [find_registers {^u_cfg/access_address\[(\d+)\]\$}]
set access_valid [find_register {^u_cfg/access_valid\$}]
set access_write [find_register {^u_cfg/access_write\$}]
set read_registers [find_registers {^u_cfg/cfg_rdata\[(\d+)\]\$}]
set mask_head [find_registers {^u_align/head_inverted\[(\d+)\]\$}]
set reset_register [find_register {^u_ctl/reset\$}]
if {[dict size $access_data] != 32 || [dict size $access_address] != 10 || [dict size $read_registers] != 32} {
    error "configuration registers: [dict size $access_data] data, [dict size $access_address] address, [dict size $read_registers] read"
}

# NEW CELLS
set new_insts {}
set new_nets {}
set targets {}

# A net takes the name of its driver with a suffix, because the written
# netlist has one name space for nets and instances (run 037).
proc new_net {name} {
    global new_nets
    set name ${name}_net
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "net $name exists"
    }
    dict set new_nets $name $net
    return $net
}

# Connections are pairs of pin and net.
proc new_cell {master_name name connections} {
    global new_insts
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} {
        error "instance $name exists"
    }
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "$master_name has no pin $pin"
        }
        $iterm connect $net
    }
    dict set new_insts [$inst getName] $inst
    return $inst
}

proc move_load {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

set complement [dict create]
foreach bit [dict keys $access_data] {
    dict set complement data $bit [output_net [dict get $access_data $bit]]
}
foreach bit [dict keys $access_address] {
    dict set complement address $bit [output_net [dict get $access_address $bit]]
}
set valid_complement [output_net $access_valid]
set write_complement [output_net $access_write]

# RESET AND SCAN ENABLE
# New loads hang on new buffers, each on the 1.0 net of its tree that lies
# nearest the configuration block, so that no 1.0 buffer gets more than one
# new pin.
proc tree_nets {net polarity} {
    set found [list $net $polarity]
    set pending [list $net $polarity]
    while {[llength $pending]} {
        lassign $pending net polarity
        set pending [lrange $pending 2 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set master_name [[$load getMaster] getName]
            if {[regexp {^(BUF|HB)} $master_name]} {
                set next [list [output_net $load] $polarity]
            } elseif {[regexp {^INV} $master_name]} {
                set next [list [output_net $load] [expr {!$polarity}]]
            } else {
                continue
            }
            lappend found {*}$next
            lappend pending {*}$next
        }
    }
    return $found
}

proc nearest_tree_net {nets point wanted} {
    set best ""
    set best_distance 0
    foreach {net polarity} $nets {
        if {$polarity != $wanted} {
            continue
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            continue
        }
        set d [distance [center $driver] $point]
        if {$best eq "" || $d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "no tree net of polarity $wanted"
    }
    return $best
}

# The cells go between the configuration block's access register and the
# compare, whose mask inputs they gate.
set compare_points {}
set config_points {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_compare/* $name]} {
        lappend compare_points [center $inst]
    } elseif {[string match u_cfg/access_* $name]} {
        lappend config_points [center $inst]
    }
}
proc mean_point {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
set compare_center [mean_point $compare_points]
set config_center [mean_point $config_points]
set cluster_center [mean_point [list $compare_center $config_center]]
puts "ECO compare at [lmap v $compare_center {expr {$v / double($dbu)}}], access register at [lmap v $config_center {expr {$v / double($dbu)}}] um"

# The reset register's QN pin gives the complement of reset.
set reset_tree [tree_nets [output_net $reset_register] 0]
set reset_source [nearest_tree_net $reset_tree $cluster_center 0]
set reset_net [new_net u_cfg/change_reset]
new_cell INVx3_ASAP7_75t_R u_cfg/change_reset_inv [list A $reset_source Y $reset_net]

set scan_enable_tree [tree_nets [[$block findBTerm test_se] getNet] 1]
set scan_enable_source [nearest_tree_net $scan_enable_tree $cluster_center 1]
set scan_enable_net [new_net u_cfg/change_test_se]
new_cell BUFx4_ASAP7_75t_R u_cfg/change_test_se_buf [list A $scan_enable_source Y $scan_enable_net]
puts "ECO reset from [$reset_source getName], scan enable from [$scan_enable_source getName]"

# DECODE
# Words 10 and 11 of the control window: address bits 9 to 4 and 2 low,
# bits 3 and 1 high, bit 0 selecting the register.
proc address_complement {bit} {
    global complement
    return [dict get $complement address $bit]
}
foreach name {high_zero high_window high_ones word write_base read_valid read_base low_one
        write_0 write_1 enable_0 enable_1 read_0 read_1} {
    set decode($name) [new_net u_cfg/change_$name]
}
new_cell AND4x1_ASAP7_75t_R u_cfg/change_high_zero [list \
    A [address_complement 9] B [address_complement 8] C [address_complement 7] D [address_complement 6] \
    Y $decode(high_zero)]
new_cell AND3x1_ASAP7_75t_R u_cfg/change_high_window [list \
    A [address_complement 5] B [address_complement 4] C [address_complement 2] Y $decode(high_window)]
new_cell NOR2x1_ASAP7_75t_R u_cfg/change_high_ones [list \
    A [address_complement 3] B [address_complement 1] Y $decode(high_ones)]
new_cell AND3x1_ASAP7_75t_R u_cfg/change_word [list \
    A $decode(high_zero) B $decode(high_window) C $decode(high_ones) Y $decode(word)]
new_cell NOR2x1_ASAP7_75t_R u_cfg/change_write_base [list \
    A $valid_complement B $write_complement Y $decode(write_base)]
new_cell INVx1_ASAP7_75t_R u_cfg/change_read_valid [list A $valid_complement Y $decode(read_valid)]
new_cell AND3x1_ASAP7_75t_R u_cfg/change_read_base [list \
    A $decode(word) B $decode(read_valid) C $write_complement Y $decode(read_base)]
new_cell INVx1_ASAP7_75t_R u_cfg/change_low_one [list A [address_complement 0] Y $decode(low_one)]
new_cell AND3x1_ASAP7_75t_R u_cfg/change_write_0 [list \
    A $decode(word) B $decode(write_base) C [address_complement 0] Y $decode(write_0)]
new_cell AND3x1_ASAP7_75t_R u_cfg/change_write_1 [list \
    A $decode(word) B $decode(write_base) C $decode(low_one) Y $decode(write_1)]
new_cell OR2x2_ASAP7_75t_R u_cfg/change_enable_0 [list A $reset_net B $decode(write_0) Y $decode(enable_0)]
new_cell OR2x2_ASAP7_75t_R u_cfg/change_enable_1 [list A $reset_net B $decode(write_1) Y $decode(enable_1)]
# Each read select fans out to 32 read-back gates across the read data
# flops. From an AND2x2 the routed slew was 333 ps at SS (run 038).
new_cell AND2x6_ASAP7_75t_R u_cfg/change_read_0 [list A $decode(read_base) B [address_complement 0] Y $decode(read_0)]
new_cell AND2x6_ASAP7_75t_R u_cfg/change_read_1 [list A $decode(read_base) B $decode(low_one) Y $decode(read_1)]

# REGISTER DATA
# A flop stores the complement of the gated data word, as the RTL's
# disable_inverted does, so its QN pin gives the disable bit.
for {set bit 0} {$bit < 32} {incr bit} {
    set data_net($bit) [new_net u_cfg/change_data_$bit]
    new_cell OR2x2_ASAP7_75t_R u_cfg/change_data_$bit [list \
        A [dict get $complement data $bit] B $reset_net Y $data_net($bit)]
}

# CLOCKS
# The 1.0 clock gates hang on leaves of the gate tree, and each gated clock
# has a root buffer of its own. The new gates get a new leaf buffer of the
# same cell, driven from the parent of the leaf that feeds the nearest
# configuration gate, and each gated clock gets a root buffer like 1.0's.
set nearest_gate ""
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match u_cfg/* [$inst getName]]} {
        if {$nearest_gate eq "" || [distance [center $inst] $cluster_center] < [distance [center $nearest_gate] $cluster_center]} {
            set nearest_gate $inst
        }
    }
}
set gate_leaf [driver_of [[$nearest_gate findITerm CLK] getNet]]
set leaf_parent [[$gate_leaf findITerm A] getNet]
set leaf_master [[$gate_leaf getMaster] getName]
set gated_net [[$nearest_gate findITerm GCLK] getNet]
set root_master ""
foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set root_master [[[$iterm getInst] getMaster] getName]
    }
}
if {$root_master eq ""} {
    error "gated clock [$gated_net getName] has no root buffer"
}
set gate_clock [new_net u_cfg/change_gate_clk]
new_cell $leaf_master clkbuf_change_u_cfg [list A $leaf_parent Y $gate_clock]
puts "ECO gate leaf [$gate_leaf getName] ($leaf_master) from [$leaf_parent getName], root buffer $root_master"

set disable_net {}
set new_flops {}
for {set half 0} {$half < 2} {incr half} {
    set gated [new_net "u_cfg/g_disable\\\[$half\\\].disable_clk"]
    set rooted [new_net "u_cfg/g_disable\\\[$half\\\].disable_clk_root"]
    # The slashes of a gate's name are escaped, so that the timer finds the
    # gate by its full name in the top module, which holds none of the 1.0
    # gates' wrapper instances (its parasitics went unread in run 037).
    new_cell ICGx1_ASAP7_75t_R "u_cfg\\/g_disable\\\[$half\\\].u_gate\\/u_gate" [list \
        CLK $gate_clock ENA $decode(enable_$half) SE $scan_enable_net GCLK $gated]
    new_cell $root_master "clkbuf_0_u_cfg\\/g_disable\\\[$half\\\].disable_clk" [list A $gated Y $rooted]
    for {set bit 0} {$bit < 32} {incr bit} {
        set chain_bit [expr {32 * $half + $bit}]
        set q [new_net u_cfg/change_disable_$chain_bit]
        dict set disable_net $chain_bit $q
        set flop [new_cell SDFHx1_ASAP7_75t_R "u_cfg/g_disable\\\[$half\\\].disable_inverted\\\[$bit\\\]\$_DFF_P_" [list \
            CLK $rooted D $data_net($bit) SE $scan_enable_net QN $q]]
        lappend new_flops $flop
    }
}

# MASK GATES
# Every load of a mask head flop in the compare (the fail vector and the
# MISR fold) gets its own gate: OR with the disable bit where the load takes
# the true mask, AND with its complement where it takes the inverted one.
# Buffers in between keep the polarity and inverters flip it.
set mask_gates 0
set disable_complement {}
for {set chain 0} {$chain < 64} {incr chain} {
    set head [dict get $mask_head [expr {64 + $chain}]]
    set pending [list [output_net $head] 1]
    while {[llength $pending]} {
        lassign $pending net polarity
        set pending [lrange $pending 2 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
                continue
            }
            set load [$iterm getInst]
            set master_name [[$load getMaster] getName]
            if {[regexp {^(BUF|HB)} $master_name] && ![string match u_compare/* [$load getName]]} {
                lappend pending [output_net $load] $polarity
                continue
            }
            if {![string match u_compare/* [$load getName]]} {
                error "mask head $chain drives [$load getName] outside the compare"
            }
            set gated [new_net u_compare/change_mask_${chain}_$mask_gates]
            if {$polarity} {
                new_cell OR2x2_ASAP7_75t_R u_compare/change_mask_${chain}_$mask_gates [list \
                    A $net B [dict get $disable_net $chain] Y $gated]
            } else {
                if {![dict exists $disable_complement $chain]} {
                    dict set disable_complement $chain [new_net u_compare/change_enable_$chain]
                    new_cell INVx1_ASAP7_75t_R u_compare/change_enable_$chain [list \
                        A [dict get $disable_net $chain] Y [dict get $disable_complement $chain]]
                }
                new_cell AND2x2_ASAP7_75t_R u_compare/change_mask_${chain}_$mask_gates [list \
                    A $net B [dict get $disable_complement $chain] Y $gated]
            }
            move_load $iterm $gated
            incr mask_gates
        }
    }
}
puts "ECO mask gates $mask_gates on 64 mask head flops, [dict size $disable_complement] disable inverters"

# READ-BACK
# Each read data flop samples its next value on D, so the disable word is
# ORed into it. Control words 10 and 11 read zero in 1.0, so the OR adds
# nothing to any other read. Reset comes in at the last gate: the 1.0 reset
# net that the change taps settles about 800 ps after the clock edge at SS,
# and through the read decode it missed setup by 80 ps (run 038).
set reset_complement [new_net u_cfg/change_reset_complement]
new_cell INVx3_ASAP7_75t_R u_cfg/change_reset_complement [list A $reset_net Y $reset_complement]
for {set bit 0} {$bit < 32} {incr bit} {
    set flop [dict get $read_registers $bit]
    set d_pin [$flop findITerm D]
    set old_next [$d_pin getNet]
    set word [new_net u_cfg/change_read_word_$bit]
    set next [new_net u_cfg/change_read_next_$bit]
    new_cell AO22x1_ASAP7_75t_R u_cfg/change_read_word_$bit [list \
        A1 $decode(read_0) A2 [dict get $disable_net $bit] \
        B1 $decode(read_1) B2 [dict get $disable_net [expr {32 + $bit}]] Y $word]
    new_cell AO21x1_ASAP7_75t_R u_cfg/change_read_next_$bit [list \
        A1 $word A2 $reset_complement B $old_next Y $next]
    move_load $d_pin $next
}

# FIRST PLACEMENT
# Each new cell starts at the mean of the cells it connects to. Nets with
# more than eight pins (clocks, reset, scan enable, selects) pull nothing.
# Register locations settle over a few rounds, since the new cells also
# pull on one another.
proc cell_neighbours {inst} {
    set neighbours {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins [$net getITerms]
        if {[llength $pins] > 8} {
            continue
        }
        foreach other $pins {
            if {[$other getInst] ne $inst} {
                lappend neighbours [$other getInst]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend neighbours $bterm
        }
    }
    return $neighbours
}

dict for {name inst} $new_insts {
    dict set targets $name $cluster_center
}
proc target_of {object} {
    global targets
    if {[string match *dbBTerm* $object]} {
        set box [$object getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set name [$object getName]
    if {[dict exists $targets $name]} {
        return [dict get $targets $name]
    }
    return [center $object]
}
for {set round 0} {$round < 20} {incr round} {
    dict for {name inst} $new_insts {
        set points {}
        foreach neighbour [cell_neighbours $inst] {
            lappend points [target_of $neighbour]
        }
        if {[llength $points]} {
            dict set targets $name [mean_point $points]
        }
    }
}

# Clock gates, root buffers and the fan-out buffers sit among their loads.
proc loads_center {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend points [target_of [$iterm getInst]]
        }
    }
    return [mean_point $points]
}
for {set half 0} {$half < 2} {incr half} {
    set root [dict get $new_insts "clkbuf_0_u_cfg\\/g_disable\\\[$half\\\].disable_clk"]
    set center [loads_center [output_net $root]]
    dict set targets [$root getName] $center
    dict set targets "u_cfg\\/g_disable\\\[$half\\\].u_gate\\/u_gate" $center
}
# The new leaf stands beside the 1.0 leaf, so that the parent net, which
# is routed again, grows by one short branch. Placed among its loads 40 um
# away, it moved the arrivals under the 1.0 leaf by up to 25 ps (run 037).
dict set targets clkbuf_change_u_cfg [center $gate_leaf]
dict set targets u_cfg/change_reset_inv [loads_center $reset_net]
dict set targets u_cfg/change_test_se_buf [loads_center $scan_enable_net]

# SCAN CHAINS
# Eight new flops join each chain between the two neighbouring flops of
# that chain nearest to the new registers, in an order that walks from one
# to the other. The flops of a chain are the eight nearest its insertion
# point among those left.
proc chain_flops {index} {
    set flops {}
    set inst [scan_chain_head $index]
    set tail [scan_chain_tail $index]
    while {1} {
        lappend flops $inst
        if {$inst eq $tail} {
            break
        }
        set next {}
        set pending [list [output_net $inst]]
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend next $load
                } elseif {[regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
                    lappend pending [output_net $load]
                }
            }
        }
        if {[llength $next] != 1} {
            error "chain $index has [llength $next] scan inputs after [$inst getName]"
        }
        set inst [lindex $next 0]
        if {[llength $flops] > 5000} {
            error "chain $index does not end"
        }
    }
    return $flops
}

set flop_center [mean_point [lmap flop $new_flops {target_of $flop}]]
set unassigned $new_flops
set chain_lengths_before {}
set chain_lengths_after {}
for {set chain 0} {$chain < 8} {incr chain} {
    set flops [chain_flops $chain]
    dict set chain_lengths_before $chain [llength $flops]

    # Only a direct QN-to-SI link can be cut.
    set best ""
    set best_distance 0
    for {set i 0} {$i < [llength $flops] - 1} {incr i} {
        set first [lindex $flops $i]
        set second [lindex $flops [expr {$i + 1}]]
        if {[[$second findITerm SI] getNet] ne [output_net $first]} {
            continue
        }
        set d [expr {[distance [center $first] $flop_center] + [distance [center $second] $flop_center]}]
        if {$best eq "" || $d < $best_distance} {
            set best $i
            set best_distance $d
        }
    }
    set first [lindex $flops $best]
    set second [lindex $flops [expr {$best + 1}]]
    set point [mean_point [list [center $first] [center $second]]]

    set group [lrange [lsort -command [list apply {{point a b} {
        expr {[distance [target_of $a] $point] - [distance [target_of $b] $point]}
    }} $point] $unassigned] 0 7]
    set unassigned [lrange [lsort -command [list apply {{point a b} {
        expr {[distance [target_of $a] $point] - [distance [target_of $b] $point]}
    }} $point] $unassigned] 8 end]

    set order {}
    set here [center $first]
    set left $group
    while {[llength $left]} {
        set left [lsort -command [list apply {{here a b} {
            expr {[distance [target_of $a] $here] - [distance [target_of $b] $here]}
        }} $here] $left]
        lappend order [lindex $left 0]
        set here [target_of [lindex $left 0]]
        set left [lrange $left 1 end]
    }

    # The new registers' gated clocks arrive up to 48 ps after the 1.0 flop
    # before them (second trial), more than the estimate that repair sees,
    # so each chain enters its new flops through two hold buffers.
    set scan_in [output_net $first]
    for {set stage 0} {$stage < 2} {incr stage} {
        set delayed [new_net u_cfg/change_scan_hold_${chain}_$stage]
        set buffer [new_cell BUFx2_ASAP7_75t_R u_cfg/change_scan_hold_${chain}_$stage [list A $scan_in Y $delayed]]
        dict set targets [$buffer getName] [mean_point [list [center $first] [target_of [lindex $order 0]]]]
        set scan_in $delayed
    }
    foreach flop $order {
        [$flop findITerm SI] connect $scan_in
        set scan_in [output_net $flop]
    }
    move_load [$second findITerm SI] $scan_in
    dict set chain_lengths_after $chain [llength [chain_flops $chain]]
    puts "ECO chain $chain: [dict get $chain_lengths_before $chain] to [dict get $chain_lengths_after $chain] flops, new flops between [$first getName] and [$second getName]"
}

# Place every new cell at its target, to estimate its wires.
dict for {name inst} $new_insts {
    lassign [dict get $targets $name] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# REPAIR WITH NEW CELLS ONLY
# Every 1.0 cell is kept as it is, and every 1.0 net that no new cell
# touches is kept too, so that repair can only size and buffer the change.
# The constraints are read again after the parasitics, as the budgets of
# the ports count from the clock arrivals that the parasitics give.
set touched_old_nets {}
dict for {name inst} $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $old_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
            dict set touched_old_nets [$net getName] $net
        }
    }
}
puts "ECO [dict size $new_insts] new cells, [dict size $new_nets] new nets, [dict size $touched_old_nets] 1.0 nets reconnected"

foreach inst [$block getInsts] {
    if {[dict exists $old_insts [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $old_nets $name] && ![dict exists $touched_old_nets $name] && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
    }
}

estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5

# The new gated clocks' routed wires made them later than the estimate by
# about 16 ps at FF (run 037), so repair sees 25 ps more hold uncertainty
# at the new registers alone.
set new_clock_pins {}
set new_flop_names {}
foreach flop $new_flops {
    dict set new_flop_names [plain_name $flop] 1
}
foreach pin [get_pins -hierarchical */CLK] {
    if {[dict exists $new_flop_names [file dirname [get_full_name $pin]]]} {
        lappend new_clock_pins $pin
    }
}
if {[llength $new_clock_pins] != 64} {
    error "[llength $new_clock_pins] clock pins of new registers found"
}
set_clock_uncertainty -hold [expr {8 + 25}] $new_clock_pins
repair_hold_by_mode 10
unset_clock_uncertainty -hold $new_clock_pins

set repair_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_insts $name] && ![dict exists $new_insts $name]} {
        dict set new_insts $name $inst
        dict set targets $name [center $inst]
        incr repair_cells
    }
}
puts "ECO repair added $repair_cells cells"
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}

# LEGAL PLACEMENT
# The 1.0 slice is filled on every free site. A new cell takes the nearest
# run of filler cells that is wide enough: only those fillers go, the cell
# sits at the run's west end on the run's row, and the rest of the run is
# filled again below. No 1.0 logic cell moves.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows {}
foreach row [$block getRows] {
    dict set rows [[$row getBBox] yMin] [$row getOrient]
}
set runs {}
proc filler_runs {} {
    set by_row {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            continue
        }
        set box [$inst getBBox]
        dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set runs {}
    dict for {y fillers} $by_row {
        set run {}
        set run_end ""
        foreach filler [lsort -integer -index 0 $fillers] {
            lassign $filler x0 x1 inst
            if {$run_end ne "" && $x0 == $run_end} {
                lappend run $inst
            } else {
                if {[llength $run]} {
                    lappend runs [list $y $run_start $run_end $run]
                }
                set run [list $inst]
                set run_start $x0
            }
            set run_end $x1
        }
        if {[llength $run]} {
            lappend runs [list $y $run_start $run_end $run]
        }
    }
    return $runs
}

set removed_fillers 0
set gaps {}
set placed_order [lsort -command [list apply {{a b} {
    global new_insts
    expr {[[[dict get $new_insts $b] getMaster] getWidth] - [[[dict get $new_insts $a] getMaster] getWidth]}
}}] [dict keys $new_insts]]
set runs [filler_runs]
foreach name $placed_order {
    set inst [dict get $new_insts $name]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    lassign [dict get $targets $name] x y
    set best ""
    set best_cost 0
    set index 0
    foreach run $runs {
        lassign $run run_y run_start run_end fillers
        if {$run_end - $run_start >= $width} {
            # The cell's west end may sit at any filler boundary of the run.
            set cell_x [expr {max($run_start, min($run_end - $width, int($x - $width / 2)))}]
            set cell_x [expr {$run_start + (($cell_x - $run_start) / $site_width) * $site_width}]
            set cost [expr {abs($cell_x + $width / 2 - $x) + abs($run_y + $height / 2 - $y)}]
            if {$best eq "" || $cost < $best_cost} {
                set best $index
                set best_cost $cost
                set best_x $cell_x
            }
        }
        incr index
    }
    if {$best eq ""} {
        error "no free run for $name"
    }
    lassign [lindex $runs $best] run_y run_start run_end fillers
    set flavor R
    foreach filler $fillers {
        if {[[$filler getBBox] xMax] > $best_x} {
            regexp {_ASAP7_75t_([A-Z]+)$} [[$filler getMaster] getName] -> flavor
            break
        }
    }
    set kept_west {}
    set kept_east {}
    foreach filler $fillers {
        set box [$filler getBBox]
        if {[$box xMax] <= $best_x} {
            lappend kept_west $filler
        } elseif {[$box xMin] >= $best_x + $width} {
            lappend kept_east $filler
        } else {
            odb::dbInst_destroy $filler
            incr removed_fillers
        }
    }
    $inst setOrient [dict get $rows $run_y]
    $inst setLocation $best_x $run_y
    $inst setPlacementStatus PLACED
    set runs [lreplace $runs $best $best]
    # What is left of the run, with any filler that now overlaps the cell's
    # ends taken out, stays available to the next cells.
    set west_end $run_start
    if {[llength $kept_west]} {
        set west_end [[[lindex $kept_west end] getBBox] xMax]
        lappend runs [list $run_y $run_start $west_end $kept_west]
    }
    set east_start $run_end
    if {[llength $kept_east]} {
        set east_start [[[lindex $kept_east 0] getBBox] xMin]
        lappend runs [list $run_y $east_start $run_end $kept_east]
    }
    lappend gaps [list $run_y $west_end $best_x $flavor] [list $run_y [expr {$best_x + $width}] $east_start $flavor]
}
puts "ECO placed [dict size $new_insts] new cells on fill, removing $removed_fillers fillers"

# The sites left between a new cell and the fillers beside it get fillers
# of the flavour that was there, two sites or one at a time.
set added_fillers 0
foreach gap $gaps {
    lassign $gap y x0 x1 flavor
    set x $x0
    while {$x < $x1} {
        if {$x1 - $x >= 2 * $site_width} {
            set master [$db findMaster FILLER_ASAP7_75t_$flavor]
        } else {
            set master [$db findMaster FILLERxp5_ASAP7_75t_$flavor]
        }
        set filler [odb::dbInst_create $block $master FILLER_CHANGE_$added_fillers]
        $filler setOrient [dict get $rows $y]
        $filler setLocation $x $y
        $filler setPlacementStatus PLACED
        incr added_fillers
        set x [expr {$x + [$master getWidth]}]
    }
}
check_placement -verbose
global_connect

set moved 0
dict for {name before} $old_insts {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {![string match FILLER* [lindex $before 0]]} {
            error "1.0 instance $name was removed"
        }
        continue
    }
    if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $before} {
        incr moved
        puts "ECO 1.0 instance $name moved or changed"
    }
}
puts "ECO 1.0 cells moved or resized $moved, fillers removed $removed_fillers, fillers added $added_fillers"
if {$moved} {
    error "$moved 1.0 cells moved"
}

# A run with SCE_CHANGE_STOP=placement ends here, with the netlist, so
# that the change's logic can be judged before routing.
if {[info exists ::env(SCE_CHANGE_STOP)] && $::env(SCE_CHANGE_STOP) eq "placement"} {
    write_db $::env(STAGE_OUTPUT)
    write_verilog ${stage_root}.v
    puts "ECO stopped after placement"
    exit
}

# ROUTING
# Every net on a new cell is routed again, with the 1.0 nets that the
# change reconnected. The new cells sit on sites that 1.0 wires pass over,
# and the router can rip up only nets whose pins it has access points for,
# which it finds only for the nets that it routes: a first trial of this
# stage stopped with DRT-1231 on a scan pin beside the new cells in its
# third pass. So the signal nets of every 1.0 cell within 3 um of a new
# cell are routed again too. Every net of the clock network keeps its
# wires, but for the parent that the new leaf buffer joins: in a second
# trial, rerouting the clock port's net and the nets of the gate tree near
# the new cells moved 1.0 clock arrivals by up to 27 ps.
set clock_nets {}
set pending {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend pending [[$block findBTerm [get_full_name $source]] getNet]
    }
}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $clock_nets [$net getName]]} {
        continue
    }
    dict set clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        set master_name [[$load getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV)} $master_name]
                || ([string match ICG* $master_name] && [[$iterm getMTerm] getName] eq "CLK")} {
            lappend pending [output_net $load]
        }
    }
}
puts "ECO [dict size $clock_nets] clock network nets keep their wires"
set touched {}
dict for {name inst} $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
set reach [expr {3 * $dbu}]
set boxes {}
dict for {name inst} $new_insts {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set neighbours 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $new_insts [$inst getName]] || [$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    set near 0
    foreach area $boxes {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
            set near 1
            break
        }
    }
    if {!$near} {
        continue
    }
    incr neighbours
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $touched [$net getName]]} {
            continue
        }
        if {[$net getSigType] ni {POWER GROUND CLOCK} && ![dict exists $clock_nets [$net getName]]} {
            dict set touched [$net getName] $net
        }
    }
}
puts "ECO $neighbours 1.0 cells within 3 um of a new cell"
puts "ECO rerouting [dict size $touched] nets"
dict for {name net} $touched {
    $net setDoNotTouch 0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
global_route -end_incremental -congestion_report_file ${stage_root}_congestion.rpt
set_thread_count $::env(ROUTE_THREADS)

# The router reads stored wires back without their tapers, so nets that
# keep their wires lose their spacing rule while it runs (see the 1.0 ECO
# stage).
set kept_rules {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
        lappend kept_rules $net $rule
        $net setNonDefaultRule NULL
    }
}
puts "ECO [expr {[llength $kept_rules] / 2}] routed nets keep their wires without their spacing rule"

# Without the rule, the router packs the rerouted nets on the tracks next to
# the clock trunks. In run 038 that raised the core_clk port net's
# capacitance by 32% and moved every 1.0 clock arrival by 10 to 25 ps. So
# while the router runs, the track on either side of each trunk wire on M3
# to M5 is blocked, which keeps the double spacing of the rule. The ends of
# each wire, where the rule tapers to its pins and vias, stay open.
set spacing_blocks {}
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set end_margin [expr {int(0.3 * $dbu)}]
foreach {net rule} $kept_rules {
    $path_iterator begin [$net getWire]
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set layer [$path_shape cget -layer]
            if {[$shape isVia] || [$layer getName] ni {M3 M4 M5}} {
                continue
            }
            set box [$shape getBox]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            set width [$layer getWidth]
            set space [expr {[$layer getPitch] - $width}]
            if {[$layer getDirection] eq "VERTICAL"} {
                if {$y1 - $y0 < 2 * $end_margin + $dbu} {
                    continue
                }
                foreach edge [list [expr {$x1 + $space + 1}] [expr {$x0 - $space - $width + 1}]] {
                    lappend spacing_blocks [odb::dbObstruction_create $block $layer \
                        $edge [expr {$y0 + $end_margin}] [expr {$edge + $width - 2}] [expr {$y1 - $end_margin}]]
                }
            } else {
                if {$x1 - $x0 < 2 * $end_margin + $dbu} {
                    continue
                }
                foreach edge [list [expr {$y1 + $space + 1}] [expr {$y0 - $space - $width + 1}]] {
                    lappend spacing_blocks [odb::dbObstruction_create $block $layer \
                        [expr {$x0 + $end_margin}] $edge [expr {$x1 - $end_margin}] [expr {$edge + $width - 2}]]
                }
            }
        }
    }
}
puts "ECO [llength $spacing_blocks] blockages beside clock trunk wires"
proc remove_spacing_blocks {} {
    global spacing_blocks
    foreach obstruction $spacing_blocks {
        odb::dbObstruction_destroy $obstruction
    }
    set spacing_blocks {}
}

# A pass that rips up an untouched net whose pins have no access points
# stops with DRT-1231. Every signal net then loses its wires and is routed
# again from its guides.
if {[catch {detailed_route -output_drc ${stage_root}_drc.rpt -verbose 1 -droute_end_iter 9} message]} {
    if {![string match *DRT-1231* $message]} {
        error $message
    }
    puts "ECO routing every signal net again after $message"
    remove_spacing_blocks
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
    set kept_rules {}
    detailed_route -output_drc ${stage_root}_drc.rpt -verbose 1
}
puts "ECO drc_violations [detailed_route_num_drvs]"
remove_spacing_blocks

# Every net of the change and every net routed again has its wires.
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {([dict exists $touched [$net getName]] || ![dict exists $old_nets [$net getName]]) && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    error "[llength $unrouted] changed nets have no wires: [lrange $unrouted 0 9]"
}
foreach {net rule} $kept_rules {
    $net setNonDefaultRule $rule
}

# DATABASE, DEF, NETLIST AND PARASITICS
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
report_stage ECO

# REPORT
set arrivals_after [clock_arrivals $arrivals_before]
set worst_late 0.0
set worst_early 0.0
set worst_name ""
dict for {name before} $arrivals_before {
    lassign $before late early
    lassign [dict get $arrivals_after $name] late_after early_after
    set change [expr {max(abs($late_after - $late), abs($early_after - $early))}]
    if {$change > max($worst_late, $worst_early)} {
        set worst_name $name
    }
    set worst_late [expr {max($worst_late, abs($late_after - $late))}]
    set worst_early [expr {max($worst_early, abs($early_after - $early))}]
}
set channel [open ${stage_root}_new_cells.txt w]
puts $channel [join [lsort [dict keys $new_insts]] \n]
close $channel

puts [format "ECO clock_arrival_change_ps late %.2f early %.2f worst %s" \
    $worst_late $worst_early $worst_name]
puts "ECO cells_added [dict size $new_insts] repair_cells $repair_cells fillers_removed $removed_fillers fillers_added $added_fillers"
puts "ECO chains_before [dict values $chain_lengths_before]"
puts "ECO chains_after [dict values $chain_lengths_after]"
puts "ECO longest_chain_before [tcl::mathfunc::max {*}[dict values $chain_lengths_before]] after [tcl::mathfunc::max {*}[dict values $chain_lengths_after]]"

set_case_analysis 0 [get_ports test_se]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > ${stage_root}.paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> ${stage_root}.paths.txt
unset_case_analysis [get_ports test_se]
set_case_analysis 1 [get_ports test_se]
puts [format "ECO shift setup_wns_ps %.1f hold_wns_ps %.1f" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
unset_case_analysis [get_ports test_se]
report_check_types -max_slew -max_capacitance -max_fanout -violators
