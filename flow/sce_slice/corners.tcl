set platform_dir $::env(PLATFORM_DIR)
set library_dir [file join $platform_dir lib NLDM]

# LIBERTY AT SS AND FF
# The platform's WC and BC lists, in every approved flavour. The SRAM has a
# typical view only, which stands in at both corners.
source [file join $platform_dir liberty_suppressions.tcl]
define_corners SS FF
set library_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach corner {SS FF} {
    dict for {family date} $library_dates {
        foreach flavor {RVT LVT SLVT} {
            set paths [glob -directory $library_dir asap7sc7p5t_${family}_${flavor}_${corner}_nldm_${date}.lib*]
            read_liberty -corner $corner [lindex $paths 0]
        }
    }
    read_liberty -corner $corner [file join $library_dir fakeregfile_128x64.lib]
}

# DATABASE
read_db $::env(STAGE_INPUT)
read_sdc $::env(SDC_FILE)
source [file join $platform_dir setRC.tcl]

# The platform estimates clock wires at 51 ohm/um, and the tree runs on M5
# at 19 ohm/um.
set_wire_rc -clock -layer M5

# CELL LIST
set dont_use_channel [open $::env(DONT_USE_FILE)]
set dont_use_cells [split [string trim [read $dont_use_channel]] \n]
close $dont_use_channel
set_dont_use [get_lib_cells -quiet $dont_use_cells]

source [file join [file dirname [info script]] layers.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# STAGE FIGURES
# Cells without taps, fillers and SRAMs, the SLVT share, and setup and hold
# in functional mode, each the worst over SS and FF.
proc report_stage {stage} {
    set cells 0
    set slvt 0
    set area 0.0
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    set_case_analysis 0 [get_ports test_se]
    set setup [sta::worst_slack_cmd max]
    set tns [sta::total_negative_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    unset_case_analysis [get_ports test_se]
    puts [format "%s cells %d area_um2 %.1f slvt_pct %.1f" $stage $cells $area [expr {100.0 * $slvt / $cells}]]
    puts [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" $stage \
        [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
}

# PORT BUDGETS ON THE STAGE'S PARASITICS
# The constraints count the port budgets from the register nearest the
# mean clock arrival, which they pick when they are read. Read at the start
# of a stage, before any parasitics, they picked a register 24 ps earlier
# than the sign-off does on the extracted wires (run 043): the ECO stage
# read +14.7 ps of setup where the sign-off found -9.3 ps on the
# fmt_unload_valid input to the unload clock gate. So the constraints are
# read again on the stage's parasitics, as the top's stages do, and the
# parasitics again after them.
proc read_budgets {parasitics} {
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    switch -- $parasitics {
        placement {
            estimate_parasitics -placement
        }
        global_routing {
            estimate_parasitics -global_routing
        }
        default {
            foreach corner {SS FF} {
                read_spef -corner $corner $parasitics
            }
        }
    }
}

source [file join [file dirname [info script]] .. scan_chains.tcl]
