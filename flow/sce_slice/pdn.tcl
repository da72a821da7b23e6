source [file join [file dirname [info script]] .. load.tcl]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SLICE GRID
# Rails on M1 and M2, horizontal M4 straps and vertical M5 straps. The M5
# straps are block pins, so that the top can join them, and also run over
# the SRAMs.
define_pdn_grid -name slice -voltage_domains CORE -pins M5
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The rails reach M5 through M2 to M5 via stacks, whose M4 pads need about
# 0.07 um beside each rail. An M4 strap of 0.12 um overlaps them wherever it
# lies (PDN-0179, rails left without a connection). Minimum-width straps
# centred between two rails (offset 0.135 um, a pair 0.27 um apart) leave
# every stack in place.
# The M4 straps stop at the core, so that the block's supply pins stay on M5
# alone, where the top joins them.
add_pdn_stripe -grid slice -layer M4 -width 0.024 -spacing 0.246 -pitch 4.32 -offset 0.135
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.6 \
    -extend_to_boundary
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M4 M5}

# SRAM GRID
# The SRAM supply pins are M4 bars across the macro, joined from the M5 straps above.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# CHECKS
# Cells are not placed yet, so the grid check covers the SRAMs and taps.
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
puts "PDN grid built, supply pins connected"

# The floorplan keeps each M5 signal pin at least 0.1 um clear of the M5
# straps (run 010: pins beside straps left violations the router could not
# clear). Check that against the straps built here.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round(0.1 * $dbu) - 1}]
# Straps of one net stop 0.288 um short of the die edge, but the pin's wire
# runs on inward past that point, so straps within 1 um of a pin count.
set reach [expr {round(1.0 * $dbu)}]
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M5"} {
                lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
}
if {[llength $straps] == 0} {
    error "no M5 straps found for the pin clearance check"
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
                lassign $strap sx0 sy0 sx1 sy1
                if {[$box yMax] > $sy0 - $reach && [$box yMin] < $sy1 + $reach \
                        && [$box xMax] > $sx0 - $clearance && [$box xMin] < $sx1 + $clearance} {
                    error "pin [$bterm getName] lies within 0.1 um of an M5 strap at x [expr {double($sx0) / $dbu}]"
                }
            }
        }
    }
}
puts "PDN $checked M5 pins clear of [llength $straps] M5 straps"

write_db $::env(STAGE_OUTPUT)
