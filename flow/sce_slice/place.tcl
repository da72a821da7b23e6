source [file join [file dirname [info script]] .. load.tcl]
source [file join [file dirname [info script]] layers.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# The functional constraints hold test_se at 0, and repair leaves a constant
# net alone, so the scan enable of every flop would stay unbuffered. The
# flow frees it until the timing report.
unset_case_analysis [get_ports test_se]

# GLOBAL PLACEMENT
# The crossbars are wire-bound, so the target density stays well below one.
global_placement -timing_driven -density 0.60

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
# The constraints carry the 5% derates and the 30 ps setup uncertainty.
set_case_analysis 0 [get_ports test_se]
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > [file rootname $::env(STAGE_OUTPUT)].paths.txt
unset_case_analysis [get_ports test_se]
report_check_types -max_slew -max_capacitance -max_fanout -violators
set_case_analysis 0 [get_ports test_se]

set cell_count 0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cell_count
    if {[string match SDFH* [$master getName]]} {
        incr flop_count
    }
}
puts [format "PLACE cells %d flops %d" $cell_count $flop_count]
set worst_path [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
puts [format "PLACE wns_ps %.1f tns_ps %.1f" [get_property $worst_path slack] [sta::total_negative_slack -max]]

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
write_verilog [file rootname $::env(STAGE_OUTPUT)].v
