source [file join [file dirname [info script]] .. load.tcl]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SLICE GRID
# Rails on M1 and M2 and straps on M5, made block pins so that the top can
# join them. The M5 straps also run over the SRAMs. Core M4 straps were left
# out because they blocked the M2 to M5 via stacks of the rails beside them
# (PDN-0179).
define_pdn_grid -name slice -voltage_domains CORE -pins M5
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.6 \
    -extend_to_boundary
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}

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

write_db $::env(STAGE_OUTPUT)
