set failures 0
proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

foreach variable {PLACED_ODB LAYERS_TCL} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
        puts "FAIL setup: $variable is not set or missing"
        exit 1
    }
}
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set centre_x [um [expr {([$die xMin] + [$die xMax]) / 2}]]

# UTILIZATION
# Starting utilization is the synthesized cell area over the core left by
# the SRAMs, 46%. The floorplan stage keeps the synthesized area.
set srams {}
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend srams $inst
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
        set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set sram_area 0.0
foreach inst $srams {
    set sram_area [expr {$sram_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $sram_area}]
set property [odb::dbDoubleProperty_find $block synthesized_cell_area]
if {$property eq "NULL"} {
    verdict utilization 0 "the database holds no synthesized cell area"
} else {
    set starting [expr {100.0 * [$property getValue] / $free_area}]
    verdict utilization [expr {abs($starting - 46.0) <= 1.0}] \
        [format "starting %.1f%% (target 46%%), placed %.1f%%" $starting [expr {100.0 * $placed_area / $free_area}]]
}

# MACROS
# Three stream FIFOs on the west edge mirrored, two fail-buffer SRAMs on the
# east edge unmirrored, so that every pin edge faces the core.
set west {}
set east {}
foreach inst $srams {
    set box [$inst getBBox]
    if {[um [$box xMin]] < $centre_x} {
        lappend west $inst
    } else {
        lappend east $inst
    }
}
verdict sram_columns [expr {[llength $west] == 3 && [llength $east] == 2}] \
    "[llength $west] SRAMs west, [llength $east] east"
foreach inst $west {
    set ok [expr {[$inst getOrient] eq "MY" && [string match *u_stream_* [$inst getName]]
                  && [$inst getPlacementStatus] in {FIRM LOCKED COVER}
                  && abs([um [[$inst getBBox] xMin]] - [um [$core xMin]]) < 0.1}]
    verdict sram_west $ok "[$inst getName] [$inst getOrient] at x [um [[$inst getBBox] xMin]]"
}
foreach inst $east {
    set ok [expr {[$inst getOrient] eq "R0" && [string match *u_packer/* [$inst getName]]
                  && [$inst getPlacementStatus] in {FIRM LOCKED COVER}
                  && abs([um [[$inst getBBox] xMax]] - [um [$core xMax]]) < 0.1}]
    verdict sram_east $ok "[$inst getName] [$inst getOrient] ending at x [um [[$inst getBBox] xMax]]"
}

# KEEP-OUTS
# About 6 um beside each column's pin edge, over the column's full height.
proc keepout_covers {x_pins direction y_low y_high} {
    foreach blockage [[ord::get_db_block] getBlockages] {
        set box [$blockage getBBox]
        set left [um [$box xMin]]
        set right [um [$box xMax]]
        set width [expr {$right - $left}]
        set touches [expr {$direction > 0 ? abs($left - $x_pins) < 0.1 : abs($right - $x_pins) < 0.1}]
        if {$touches && $width >= 5.5 && [um [$box yMin]] <= $y_low + 0.1 && [um [$box yMax]] >= $y_high - 0.1} {
            return 1
        }
    }
    return 0
}
foreach {column direction} [list $west 1 $east -1] {
    if {[llength $column] == 0} {
        continue
    }
    set y_low 1e9
    set y_high -1e9
    foreach inst $column {
        set box [$inst getBBox]
        set y_low [expr {min($y_low, [um [$box yMin]])}]
        set y_high [expr {max($y_high, [um [$box yMax]])}]
        set x_pins [um [expr {$direction > 0 ? [$box xMax] : [$box xMin]}]]
    }
    verdict keepout [keepout_covers $x_pins $direction $y_low $y_high] \
        [format "blockage of 5.5 um or more beside the pins at x %.2f, y %.1f to %.1f" $x_pins $y_low $y_high]
}

# PINS
# North: lane_, cfg_, ctl_, rec_ and core_clk at the centre. South: fmt_ in
# channel order with load beside unload, test_. Every signal pin on M5.
proc pin_box {bterm} {
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        return ""
    }
    return [lindex [[lindex $pins 0] getBoxes] 0]
}
set wrong_side {}
set wrong_layer {}
set south_x [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box [pin_box $bterm]
    if {$box eq ""} {
        lappend wrong_side $name
        continue
    }
    if {[[$box getTechLayer] getName] ne "M5"} {
        lappend wrong_layer $name
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set north [expr {abs([um [$box yMax]] - [um [$die yMax]]) < 0.01}]
    set south [expr {abs([um [$box yMin]] - [um [$die yMin]]) < 0.01}]
    if {[regexp {^(lane_|cfg_|ctl_|rec_|core_clk)} $name]} {
        set ok $north
    } elseif {[regexp {^(fmt_|test_)} $name]} {
        set ok $south
        dict set south_x $name [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    } else {
        set ok 0
    }
    if {!$ok} {
        lappend wrong_side $name
    }
}
verdict pin_sides [expr {[llength $wrong_side] == 0}] \
    "[llength $wrong_side] pins off their side [lrange $wrong_side 0 5]"
verdict pin_layers [expr {[llength $wrong_layer] == 0}] \
    "[llength $wrong_layer] pins off M5 [lrange $wrong_layer 0 5]"

set clock_box [pin_box [$block findBTerm core_clk]]
set clock_x [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
verdict clock_pin [expr {abs($clock_x - $centre_x) <= 0.5}] \
    [format "core_clk at x %.3f, centre %.3f" $clock_x $centre_x]

set order_errors 0
set previous -1
for {set c 0} {$c < 64} {incr c} {
    set load [dict get $south_x "fmt_load\[$c\]"]
    set unload [dict get $south_x "fmt_unload\[$c\]"]
    set pair_left [expr {min($load, $unload)}]
    foreach {name x} $south_x {
        if {$x > $pair_left && $x < max($load, $unload)} {
            incr order_errors
        }
    }
    if {$pair_left <= $previous} {
        incr order_errors
    }
    set previous [expr {max($load, $unload)}]
}
verdict channel_order [expr {$order_errors == 0}] \
    "$order_errors breaks in the west-to-east order of fmt_load\[c\] beside fmt_unload\[c\]"

# ROUTING LAYERS
# Slices use M1 to M5 only. Supply wires and pins are read from the
# database. Signal nets are not routed yet, so the flow's own setting is read
# by running its layer file against a stand-in that records the arguments.
set highest 0
set highest_name ""
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} {
                set highest [$layer getRoutingLevel]
                set highest_name [$layer getName]
            }
        }
    }
}
verdict power_layers [expr {$highest <= 5}] "highest wire on $highest_name"

set recorder [interp create -safe]
$recorder eval {
    set recorded {}
    proc set_routing_layers {args} {
        global recorded
        lappend recorded $args
    }
}
$recorder invokehidden source $::env(LAYERS_TCL)
set settings [$recorder eval {set recorded}]
interp delete $recorder
set layer_ok [expr {[llength $settings] > 0}]
foreach setting $settings {
    foreach {option range} $setting {
        if {![regexp {^M([0-9]+)-M([0-9]+)$} $range -> low high] || $high > 5} {
            set layer_ok 0
        }
    }
}
verdict routing_layers $layer_ok "set_routing_layers in the flow: $settings"

set supply_ok 1
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
        set supply_ok 0
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M5"} {
                set supply_ok 0
            }
        }
    }
}
verdict supply_pins $supply_ok "VDD and VSS pins on M5"

# SCAN CHAINS
# Eight chains from test_si[k] to test_so[k] through SI and QN, every flop a
# scan flop on exactly one chain, scan enable on test_se.
set flops [dict create]
set non_scan {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
        dict set flops [$inst getName] $inst
    } elseif {[regexp {^(DFF|SDFL|DHL|DLL|ASYNC)} $master_name]} {
        lappend non_scan [$inst getName]
    }
}
verdict scan_flops [expr {[llength $non_scan] == 0 && [dict size $flops] > 0}] \
    "[dict size $flops] scan flops, [llength $non_scan] flops without scan [lrange $non_scan 0 3]"

# Repair buffers the scan enable, so each SE pin is traced back through
# buffers to the port.
proc from_port {net port depth} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    if {$depth == 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set input [[$inst findITerm A] getNet]
            return [expr {$input ne "NULL" && [from_port $input $port [expr {$depth - 1}]]}]
        }
    }
    return 0
}
set enable_nets [dict create]
set wrong_enable 0
dict for {name inst} $flops {
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} {
        incr wrong_enable
        continue
    }
    if {![dict exists $enable_nets [$net getName]]} {
        dict set enable_nets [$net getName] [from_port $net test_se 256]
    }
    if {![dict get $enable_nets [$net getName]]} {
        incr wrong_enable
    }
}
verdict scan_enable [expr {$wrong_enable == 0}] "$wrong_enable scan flops with SE off test_se"

# Repair may have put buffers between a flop's QN and the next SI.
proc next_scan_flop {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            lappend found $inst
        } elseif {$depth > 0 && $pin eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[next_scan_flop $output [expr {$depth - 1}]]
            }
        }
    }
    return $found
}
proc reaches_port {net name depth} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $name} {
            return 1
        }
    }
    if {$depth == 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [reaches_port $output $name [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}

set on_chain [dict create]
set lengths {}
set chain_ok 1
for {set k 0} {$k < 8} {incr k} {
    set net [[$block findBTerm "test_si\[$k\]"] getNet]
    set length 0
    set ended 0
    while {$net ne "NULL"} {
        set next_flops [next_scan_flop $net 8]
        if {[llength $next_flops] > 1} {
            set chain_ok 0
            break
        }
        if {[llength $next_flops] == 0} {
            set ended [reaches_port $net "test_so\[$k\]" 8]
            break
        }
        set next_flop [lindex $next_flops 0]
        if {[dict exists $on_chain [$next_flop getName]]} {
            set chain_ok 0
            break
        }
        dict set on_chain [$next_flop getName] $k
        incr length
        set net [[$next_flop findITerm QN] getNet]
    }
    if {!$ended} {
        set chain_ok 0
    }
    lappend lengths $length
}
set unchained [expr {[dict size $flops] - [dict size $on_chain]}]
set balance [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict scan_chains [expr {$chain_ok && $unchained == 0 && $balance <= 1}] \
    "lengths $lengths, $unchained flops on no chain"

if {$failures > 0} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
