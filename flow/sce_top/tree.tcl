source [file join [file dirname [info script]] corners.tcl]

set dbu [$block getDbUnitsPerMicron]
set stage_root [file rootname $::env(STAGE_OUTPUT)]

# A net never takes the name of an instance, because a Verilog module
# cannot hold both: Verilator stopped on the net clock_tree_level2_1 of the
# written netlist (run 028).
proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc place_buffer {master_name name x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# SINKS OF CORE_CLK
# The slices are found by master and ordered by the index in their names.
set clock_net [[$block findBTerm core_clk] getNet]
set slice_pins [dict create]
set register_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] eq "sce_slice"} {
        regexp {^u_slice_([0-9]+)$} [$inst getName] -> index
        dict set slice_pins $index $iterm
    } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend register_pins $iterm
    } else {
        error "core_clk reaches [$inst getName]/[[$iterm getMTerm] getName], which is neither a slice nor a register"
    }
}
if {[lsort -integer [dict keys $slice_pins]] ne {0 1 2 3 4 5 6 7}} {
    error "core_clk reaches slices [lsort -integer [dict keys $slice_pins]]"
}
puts "CTS core_clk: 8 slice pins and [llength $register_pins] registers"

# SPINE
set spine_bottom 0
foreach iterm [dict values $slice_pins] {
    set spine_bottom [expr {max($spine_bottom, [[[$iterm getInst] getBBox] yMax])}]
}
set spine_bottom [expr {double($spine_bottom) / $dbu}]
set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]
# The trunk's buffers stand in the row under the floorplan's trunk
# corridor, and its wires run in the corridor.
source [file join [file dirname [info script]] trunk.tcl]
set row_height 0.27
lassign [trunk_corridor $spine_bottom $die_top $row_height] corridor_low corridor_high
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > round($corridor_low * $dbu) && [$box yMin] < round($corridor_high * $dbu)} {
        error "row [$row getName] lies in the clock trunk corridor from $corridor_low to $corridor_high um"
    }
}
set trunk_row_y [expr {$corridor_low - $row_height}]
set leaf_y [expr {$spine_bottom + 1.0}]
set slice_x {}
for {set k 0} {$k < 8} {incr k} {
    lappend slice_x [lindex [pin_centre [dict get $slice_pins $k]] 0]
}
set clock_pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_x [expr {([$clock_pin_box xMin] + [$clock_pin_box xMax]) / 2.0 / $dbu}]

# H-TREE
# The root sits under the clock pin at the north centre. Its trunk runs
# along the middle of the spine to one buffer between slices 1 and 2 and
# one between slices 5 and 6, each of those to one buffer between the
# slices of each pair, and each of those to a leaf buffer straight above
# each of its two slice clock pins. The slices stand on one pitch, so every
# branch of a level has the same length, and every leaf drives the same
# load: its slice pin and the tap of the registers above that slice.
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
}
set trunk_cell BUFx16f_ASAP7_75t_L
set branch_cell BUFx12f_ASAP7_75t_L
set tree_cells {}

set root [place_buffer $trunk_cell clock_tree_root $root_x $trunk_row_y]
[$root findITerm A] connect $clock_net
set level1_net [new_clock_net clock_trunk]
[$root findITerm Y] connect $level1_net
lappend tree_cells $root
set trunk_nets [list $level1_net]

set leaf_nets {}
foreach half {0 1} {
    set first [expr {4 * $half}]
    set level1_x [expr {([lindex $slice_x [expr {$first + 1}]] + [lindex $slice_x [expr {$first + 2}]]) / 2}]
    set level1 [place_buffer $trunk_cell clock_tree_level1_$half $level1_x $trunk_row_y]
    [$level1 findITerm A] connect $level1_net
    set level2_net [new_clock_net clock_half_$half]
    [$level1 findITerm Y] connect $level2_net
    lappend trunk_nets $level2_net
    lappend tree_cells $level1
    foreach pair {0 1} {
        set left [expr {$first + 2 * $pair}]
        set level2_x [expr {([lindex $slice_x $left] + [lindex $slice_x [expr {$left + 1}]]) / 2}]
        set level2 [place_buffer $branch_cell clock_tree_level2_[expr {$left / 2}] $level2_x $trunk_row_y]
        [$level2 findITerm A] connect $level2_net
        set level3_net [new_clock_net clock_pair_[expr {$left / 2}]]
        [$level2 findITerm Y] connect $level3_net
        lappend trunk_nets $level3_net
        lappend tree_cells $level2
        foreach k [list $left [expr {$left + 1}]] {
            set leaf [place_buffer $branch_cell clock_tree_leaf_$k [lindex $slice_x $k] $leaf_y]
            [$leaf findITerm A] connect $level3_net
            set leaf_net [new_clock_net clock_slice_$k]
            [$leaf findITerm Y] connect $leaf_net
            [dict get $slice_pins $k] connect $leaf_net
            lappend tree_cells $leaf
            lappend leaf_nets $leaf_net
        }
    }
}

# TRUNK RULE
# The H-tree's nets get three times the width and twice the spacing on M6
# and M7, which cuts their resistance and keeps signal wires from coupling
# into them. Twice the width is an even multiple of the minimum, which
# M6.W.3 and M7.W.3 forbid (run 032).
set tech [$db getTech]
set widths {}
set spacings {}
foreach layer_name {M6 M7} {
    set layer [$tech findLayer $layer_name]
    lappend widths $layer_name [expr {3.0 * [$layer getWidth] / $dbu}]
    lappend spacings $layer_name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk_rule -width $widths -spacing $spacings
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk_rule -net [$net getName]
}
puts "CTS [llength $trunk_nets] H-tree nets on the trunk rule: width $widths, spacing $spacings"

# REGISTER TAPS
# Each register joins the tap above the nearest slice. A tap buffer next to
# the leaf starts the register tree of that tap, which the tree builder
# grows below it.
set tap_nets {}
set tap_roots {}
set tap_registers [dict create]
for {set k 0} {$k < 8} {incr k} {
    set tap [place_buffer BUFx4_ASAP7_75t_L clock_tap_$k [lindex $slice_x $k] [expr {$leaf_y + 1.08}]]
    [$tap findITerm A] connect [lindex $leaf_nets $k]
    set tap_net [new_clock_net clock_registers_$k]
    [$tap findITerm Y] connect $tap_net
    lappend tap_nets $tap_net
    lappend tap_roots $tap
    dict set tap_registers $k {}
}
foreach iterm $register_pins {
    set x [lindex [pin_centre $iterm] 0]
    set nearest 0
    for {set k 1} {$k < 8} {incr k} {
        if {abs($x - [lindex $slice_x $k]) < abs($x - [lindex $slice_x $nearest])} {
            set nearest $k
        }
    }
    $iterm connect [lindex $tap_nets $nearest]
    dict lappend tap_registers $nearest [$iterm getInst]
}
dict for {k registers} $tap_registers {
    puts "CTS tap $k: [llength $registers] registers"
}

# LEGAL PLACES FOR THE TREE
# The trunk buffers are legalized next to their places and then fixed, so
# that no later step moves them off the H.
detailed_placement
foreach inst [concat $tree_cells $tap_roots] {
    $inst setPlacementStatus FIRM
}
foreach inst $tree_cells {
    lassign [$inst getLocation] x y
    puts [format "CTS %s at %.3f %.3f" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# REGISTER TREES AND APB_CLK
# The tree builder grows a tree below each register tap, and the small
# apb_clk tree at the west end, and leaves the H-tree above the taps alone.
set apb_net [[$block findBTerm apb_clk] getNet]
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set root_nets {}
foreach net [concat $tap_nets $apb_net] {
    lappend root_nets [$net getName]
}
clock_tree_synthesis -clk_nets $root_nets -buf_list $tree_buffers -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_enable

# BUDGETS ON THE BUILT TREE
# Port delays count from the mean arrival at the registers, which exists
# only now, so the constraints are read again.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_budgets placement

# BALANCE TO THE SLICES
# A slice's registers are clocked, on average, at the arrival on its clock
# pin plus the mean register insertion that its SS timing view gives. Each
# tap gets delay buffers ahead of its tree while the mean arrival at its
# registers is short of that by more than half a buffer. The last two then
# take, one after the other, the size and flavor that ends nearest the
# target. The delay buffers are SLVT because their delay at FF is 64% of
# that at SS, close to the slice's own tree (62%), where RVT gives 54%. A
# balance made at SS then still holds at FF.
set channel [open $::env(SLICE_LIBERTY)]
set liberty [read $channel]
close $channel
if {![regexp {comment : "mean register clock insertion ([-0-9.eE+]+) ps";} $liberty -> slice_insertion]} {
    error "the slice's timing view gives no mean register clock insertion"
}
puts [format "CTS slice mean register insertion from its SS view %.1f ps" $slice_insertion]

proc mean_arrival {insts} {
    set total 0.0
    foreach inst $insts {
        set total [expr {$total + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
    }
    return [expr {$total / [llength $insts]}]
}

proc pin_arrival {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    return [get_property [get_pins $name] arrival_max_rise]
}

set delay_cell BUFx4_ASAP7_75t_SL
set trim_cells {BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
    BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R}
dict for {k registers} $tap_registers {
    set target [expr {[pin_arrival [dict get $slice_pins $k]] + $slice_insertion}]
    set tap [lindex $tap_roots $k]
    set delays {}
    set step 20.0
    set arrival [mean_arrival $registers]
    while {$target - $arrival >= $step / 2} {
        if {[llength $delays] >= 30} {
            error "tap $k is still [expr {$target - $arrival}] ps early after 30 delay buffers"
        }
        set added [llength $delays]
        set input_net [[$tap findITerm A] getNet]
        lassign [$tap getLocation] x y
        set delay [place_buffer $delay_cell clock_delay_${k}_$added \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 0.27 * ($added % 2 + 1)}]]
        [$delay findITerm A] connect $input_net
        set delayed [new_clock_net clock_delayed_${k}_$added]
        [$delay findITerm Y] connect $delayed
        [$tap findITerm A] disconnect
        [$tap findITerm A] connect $delayed
        set tap $delay
        lappend delays $delay
        estimate_parasitics -placement
        set previous $arrival
        set arrival [mean_arrival $registers]
        set step [expr {$arrival - $previous}]
    }
    foreach delay [lrange $delays end-1 end] {
        set best_cell [[$delay getMaster] getName]
        set best_error [expr {abs($arrival - $target)}]
        foreach cell $trim_cells {
            $delay swapMaster [$db findMaster $cell]
            set error [expr {abs([mean_arrival $registers] - $target)}]
            if {$error < $best_error} {
                set best_cell $cell
                set best_error $error
            }
        }
        $delay swapMaster [$db findMaster $best_cell]
        estimate_parasitics -placement
        set arrival [mean_arrival $registers]
    }
    puts [format "CTS tap %d: slice pin %.1f ps, target %.1f ps, register mean %.1f ps, %d delay buffers (%s)" \
        $k [pin_arrival [dict get $slice_pins $k]] $target $arrival [llength $delays] \
        [join [lmap delay $delays {[$delay getMaster] getName}] " "]]
}
detailed_placement

# CHAINS ON THE BUILT TREE
# The second stage of each synchronizer stays right behind its first. The
# stage ends after the chains, and repair starts from the saved database
# in a session of its own, because the slice's repair crashed in the
# session that had rewired its chains (run 028).
set synchronizer_pairs {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regsub {/first_stage(\[[0-9]+\])?\$} $name {/q\1$} partner]} {
        set second [$block findInst $partner]
        if {$second eq "NULL"} {
            error "first stage $name has no second stage $partner"
        }
        lappend synchronizer_pairs [list $inst $second]
    }
}
puts "CTS [llength $synchronizer_pairs] synchronizers"
scan_restitch {64 65 66 67 68 69 70} core_clk west $synchronizer_pairs
scan_restitch {71} apb_clk west $synchronizer_pairs

write_db $::env(STAGE_OUTPUT)
