source [file join [file dirname [info script]] corners.tcl]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the flops. Their clock pins leave the net for the build and
# join the nearest leaf of the register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {rclk wclk}} {
            continue
        }
        lappend sram_clock_pins [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "CTS detached [llength $sram_clock_pins] SRAM clock pins"

# CLOCK TREE
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_enable -repair_clock_nets

# LEAVES OF THE FREE-RUNNING TREE
# Walk from the clock port through the tree buffers, never through a clock
# gate, and keep each net that clocks a flop.
proc free_running_leaves {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set clocks_flops 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[$master isSequential]} {
                set clocks_flops 1
            }
        }
        if {$clocks_flops} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc net_driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    return {}
}

set leaves {}
foreach leaf [free_running_leaves [$block findNet core_clk]] {
    set location [net_driver_location $leaf]
    if {[llength $location]} {
        lappend leaves [list $leaf {*}$location]
    }
}
puts "CTS free-running leaf nets [llength $leaves]"

foreach pin $sram_clock_pins {
    lassign $pin iterm original
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $iterm connect $best
    puts [format "CTS %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

# SRAM LEAF BUFFERS
# A register leaf that also drove both clock pins of an SRAM over up to
# 15 um reached 82.3 ps of slew at TT, against 60 ps (run 013). Each SRAM
# gets a leaf buffer of its own beside its clock pins, on the parent net of
# that leaf, so that its clock arrives about as the flops' does. The two
# clock pins load it with 50 fF. On placement parasitics at SS, a BUFx4
# beside the leaf's buffer gave them 144 ps of slew, and one beside the pins
# 121 ps.
set clock_buffer [$db findMaster BUFx12_ASAP7_75t_L]
set sram_index 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {rclk wclk}} {
            lappend pins $iterm
        }
    }
    set leaf_buffer ""
    foreach iterm [[[lindex $pins 0] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf_buffer [$iterm getInst]
        }
    }
    set parent ""
    foreach iterm [$leaf_buffer getITerms] {
        if {[$iterm isInputSignal]} {
            set parent [$iterm getNet]
        }
    }
    set pin_x 0
    set pin_y 0
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found x y
        incr pin_x $x
        incr pin_y $y
    }
    set name clkbuf_sram_$sram_index
    set buffer [odb::dbInst_create $block $clock_buffer $name]
    $buffer setLocation [expr {$pin_x / [llength $pins]}] [expr {$pin_y / [llength $pins]}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_sram_$sram_index]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $parent
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }
    puts "CTS [$inst getName] on $name, fed from the parent of [$leaf_buffer getName]"
    incr sram_index
}

# CLOCK PIN BUFFER
# The tree builder drives its root and its delay chain straight from the
# pin. In run 041 that net ran 115 um to two buffers, and the pin loaded
# the top's leaf with 15.6 fF, which the view can give only as a lumped
# load: the leaf's delay read 4.2 ps more on the view than with the slice's
# wires, and the lane outputs 5.7 ps more setup slack than flat timing. A
# buffer in the row under the pin drives that net instead, so the pin
# loads the top with one input and a short wire.
set clock_port [$block findBTerm core_clk]
set port_net [$clock_port getNet]
set pin_box [$clock_port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set top_row_y 0
foreach row [$block getRows] {
    set top_row_y [expr {max($top_row_y, [lindex [$row getOrigin] 1])}]
}
set pin_buffer [odb::dbInst_create $block $clock_buffer clock_pin_buffer]
$pin_buffer setLocation [expr {$pin_x - [$clock_buffer getWidth] / 2}] $top_row_y
$pin_buffer setPlacementStatus PLACED
set pin_net [odb::dbNet_create $block clknet_pin]
$pin_net setSigType CLOCK
set moved 0
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $pin_net
    incr moved
}
foreach iterm [$pin_buffer getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm connect $port_net
    } elseif {[$iterm isOutputSignal]} {
        $iterm connect $pin_net
    }
}
puts [format "CTS clock_pin_buffer at %.3f %.3f drives the %d loads of the clock pin" \
    [expr {double($pin_x) / [$block getDbUnitsPerMicron]}] [expr {double($top_row_y) / [$block getDbUnitsPerMicron]}] $moved]
global_connect

# CHAINS ON THE BUILT TREE
# Before this, 3,111 of 4,028 hold buffers drove a scan input directly
# (run 008), because the chains were stitched by location across leaves.
# The stage ends here: repair in this session crashed on a driver that the
# new chains had removed (run 028), so repair starts from the saved
# database in a session of its own.
scan_restitch {0 1 2 3 4 5 6 7} core_clk south

write_db $::env(STAGE_OUTPUT)
