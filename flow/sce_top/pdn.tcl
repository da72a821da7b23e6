source [file join [file dirname [info script]] load.tcl]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails on M1 and M2 wherever the top has rows, joined by via stacks to M7
# straps across the die. The M7 straps repeat ten times a slice pitch
# with a pair in the middle of every channel, so that the short rails of
# each channel meet both nets. The M8 and M9 mesh carries the supply to the
# M9 pins. Vias above M6 get a cut pitch, because the default arrays break
# the cut spacing rules.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set first [$block findInst u_slice_0]
set second [$block findInst u_slice_1]
set slice_pitch [expr {double([lindex [$second getLocation] 0] - [lindex [$first getLocation] 0]) / $dbu}]
set slice_height [expr {double([[$first getBBox] getDY]) / $dbu}]
set channel_middle [expr {([[$first getBBox] xMax] + [lindex [$second getLocation] 0]) / 2.0 / $dbu}]
set strap_width 0.288
set strap_spacing 0.384
set strap_pitch [expr {$slice_pitch / 10}]
set strap_offset [expr {fmod($channel_middle - ($strap_width + $strap_spacing) / 2, $strap_pitch)}]
puts [format "PDN M7 strap pitch %.3f offset %.3f" $strap_pitch $strap_offset]

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 8.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SLICE GRID
# M6 straps over each slice cross its M5 supply pins and the M7 straps
# above. The spine and the band need no M6, so it stays free for signals.
# The sign-off drop analysis draws a slice's whole current from the middle
# and the two ends of its M5 pins, so wide M6 pairs run along those three
# lines. The slice grid replaces the top grid's M7 over the slices with
# four times as many pairs, and wider ones, which take the current up to M8. The top routes
# almost no wire on M7, and over the slices these pairs add no via stacks
# to the rails of the spine and the band. On the grid of run 015 (M6 every
# 10.8 um, M7 of 0.288 um at a tenth of the slice pitch, M8 every 21.6 um
# and M9 every 43.2 um) the top dropped 4.8% on VDD and 5.4% on VSS.
set wide 0.544
set wide_pair [expr {2 * $wide + $strap_spacing}]
define_pdn_grid -name slice -voltage_domains CORE -macro -cells sce_slice -grid_over_boundary
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.384 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid slice -layer M6 -width $wide -spacing $strap_spacing \
    -pitch [expr {$slice_height - $wide_pair + 0.1 + $wide / 2}] -offset 0
add_pdn_stripe -grid slice -layer M6 -width $wide -spacing $strap_spacing \
    -pitch $slice_height -offset [expr {$slice_height / 2 - $wide_pair / 2 + $wide / 2}]
set slice_left [expr {double([[$first getBBox] xMin]) / $dbu}]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
add_pdn_stripe -grid slice -layer M7 -width 0.416 -spacing $strap_spacing \
    -pitch [expr {$strap_pitch / 4}] -offset [expr {fmod($core_left + $strap_offset - $slice_left, $strap_pitch / 4)}]
add_pdn_connect -grid slice -layers {M5 M6}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slice -layers {M7 M8} -cut_pitch 0.078

pdngen

# CHECKS
# Cells are not placed yet, so the grid check covers the slices and taps.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}

# The supply enters on M9 alone.
foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ne "M9"} {
                    error "supply pin of $net on $layer at [$box xMin] [$box yMin]"
                }
            }
        }
    }
}
puts "PDN grid built, supply pins connected, on M9"

# The floorplan keeps the south and north M5 ports 0.15 um clear of each M7
# strap's x-range, whose via stacks to the edge rows' rails block M5 there
# (runs 012 and 014). Check that against the straps built here that reach
# within 2 um of the port's edge. The slice grid's M7 straps end at the
# slices and have no stacks there.
set clearance [expr {round(0.15 * $dbu) - 1}]
set reach [expr {round(2.0 * $dbu)}]
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M7"} {
                lappend straps [list [$sbox xMin] [$sbox xMax] [$sbox yMin] [$sbox yMax]]
            }
        }
    }
}
if {[llength $straps] == 0} {
    error "no M7 straps found for the port check"
}
set checked 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M5"} {
                continue
            }
            incr checked
            foreach strap $straps {
                lassign $strap sx0 sx1 sy0 sy1
                if {$sy0 > [$box yMax] + $reach || $sy1 < [$box yMin] - $reach} {
                    continue
                }
                if {[$box xMax] > $sx0 - $clearance && [$box xMin] < $sx1 + $clearance} {
                    error "port [$bterm getName] lies within 0.15 um of an M7 strap at x [expr {double($sx0) / $dbu}]"
                }
            }
        }
    }
}
if {$checked == 0} {
    error "no M5 ports found for the strap check"
}
puts "PDN $checked M5 ports clear of [llength $straps] M7 straps"

write_db $::env(STAGE_OUTPUT)
