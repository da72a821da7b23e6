source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set stage_root [file rootname $::env(STAGE_OUTPUT)]

# The routing layers bound the placer's and repair's wire estimates too.
set_routing_layers -signal M2-M7 -clock M2-M7

# The functional constraints hold test_se at 0, and repair leaves a constant
# net alone, so the scan enable of the eight slices would stay unbuffered.
# The flow frees it until the timing report.
unset_case_analysis [get_ports test_se]

# PORT BUFFERS
# Each port gets a buffer next to its pin: south ports in the band under
# their slice, north and west ports at the spine's edge.
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
# The slices are fixed. The top's cells fill a small part of the spine and
# gather near their pins and slices. At a density target of 0.60 those
# clusters held most of the 10,221 violations of the first detailed-routing
# pass (run 007), so they are spread to 0.45.
global_placement -timing_driven -density 0.45

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# FLAVOUR RECOVERY
# Synthesis maps for speed and leaves far more SLVT than the 25% cap, so
# every SLVT cell moves to its LVT twin, which has the same footprint, and
# timing repair takes SLVT back only where a path needs it.
set swapped 0
foreach inst [$block getInsts] {
    if {[regsub {_ASAP7_75t_SL$} [[$inst getMaster] getName] _ASAP7_75t_L twin]} {
        $inst swapMaster [$db findMaster $twin]
        incr swapped
    }
}
puts "PLACE moved $swapped SLVT cells to LVT"
estimate_parasitics -placement
repair_timing -setup -setup_margin 0

# LEGALIZATION
detailed_placement
check_placement -verbose

# TIMING AT SS
# The constraints carry the 5% derates and the 30 ps setup uncertainty, and
# the slices are timed by their SS model.
set_case_analysis 0 [get_ports test_se]
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $stage_root.paths.txt
unset_case_analysis [get_ports test_se]
report_check_types -max_slew -max_capacitance -max_fanout -violators
set_case_analysis 0 [get_ports test_se]

# SPINE UTILIZATION
# Cell area, taps included, over the row area of the spine, which starts
# at the top edge of the slices.
set spine_bottom 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set spine_bottom [expr {max($spine_bottom, [[$inst getBBox] yMax])}]
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $spine_bottom} {
        set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
    }
}
set spine_area 0.0
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[$master getType] ne "CORE_WELLTAP"} {
        incr cell_count
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt_count
        }
    }
    if {[[$inst getBBox] yMin] >= $spine_bottom} {
        set spine_area [expr {$spine_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
puts [format "PLACE cells %d slvt %.1f%%" $cell_count [expr {100.0 * $slvt_count / $cell_count}]]
puts [format "PLACE spine cell area %.1f um2 rows %.1f um2 utilization %.1f%%" \
    $spine_area $row_area [expr {100 * $spine_area / $row_area}]]
set worst_path [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
puts [format "PLACE wns_ps %.1f tns_ps %.1f" [get_property $worst_path slack] [sta::total_negative_slack -max]]

write_db $::env(STAGE_OUTPUT)
write_def $stage_root.def
write_verilog $stage_root.v

# PICTURE
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $stage_root.png
