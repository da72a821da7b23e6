set platform_dir $::env(PLATFORM_DIR)
set library_dir [file join $platform_dir lib NLDM]

# LIBERTY AT SS AND FF
# The platform's WC and BC lists in every approved flavour, and the slice's
# timing view of each corner.
source [file join $platform_dir liberty_suppressions.tcl]
define_corners SS FF
set library_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set slice_liberty [dict create SS $::env(SLICE_LIBERTY) FF $::env(SLICE_LIBERTY_FAST)]
foreach corner {SS FF} {
    dict for {family date} $library_dates {
        foreach flavor {RVT LVT SLVT} {
            set paths [glob -directory $library_dir asap7sc7p5t_${family}_${flavor}_${corner}_nldm_${date}.lib*]
            read_liberty -corner $corner [lindex $paths 0]
        }
    }
    read_liberty -corner $corner [dict get $slice_liberty $corner]
}

# DATABASE
read_db $::env(STAGE_INPUT)
read_sdc $::env(SDC_FILE)
source [file join $platform_dir setRC.tcl]

# The platform estimates clock wires at 51 ohm/um. The H-tree and the upper
# levels of the register trees run on M6 and M7 and the leaf nets lower
# down, so M5's 19 ohm/um stands for both.
set_wire_rc -clock -layer M5

# CELL LIST
set dont_use_channel [open $::env(DONT_USE_FILE)]
set dont_use_cells [split [string trim [read $dont_use_channel]] \n]
close $dont_use_channel
set_dont_use [get_lib_cells -quiet $dont_use_cells]

# The top routes signals on M2 to M7. M8 and M9 carry power only.
# Clock nets that drive no register (the H-tree and the upper levels of the
# register trees) are held to M6 and M7. Left to the router, the H-tree's
# branches took M2 to M6 in different mixes, and the slice clock pins,
# within 1.5 ps of each other on the placement estimate, spread over 236.7
# to 280.1 ps once routed (run 030).
set_routing_layers -signal M2-M7 -clock M6-M7

set block [ord::get_db_block]
set db [ord::get_db]

# STAGE FIGURES
# Cells without taps and slices, the SLVT share, setup in functional mode
# at SS, and hold in functional mode at SS and FF.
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
    set hold_shift [sta::worst_slack_cmd min]
    puts [format "%s cells %d area_um2 %.1f slvt_pct %.1f" $stage $cells $area [expr {100.0 * $slvt / $cells}]]
    puts [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_with_scan_ps %.1f" $stage \
        [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold] [sta::time_sta_ui $hold_shift]]
}

# PORT BUDGETS ON THE STAGE'S PARASITICS
# at_mean_arrival picks its reference register, the one nearest the mean
# clock arrival, when the constraints are read. Read before any parasitics,
# as every stage did up to run 034, it picked a register far from the mean
# of the wired design: on run 035's final top the flow's session counted the
# port budgets from a register 547.5 ps late at SS and read setup -1.9 ps
# and hold +10.4 ps; read after the extracted parasitics, as the flat timing
# check reads them, the reference is a register near the 502.7 ps mean and
# the same database has setup +9.8 ps and hold +2.5 ps. So a stage reads the
# constraints again once its parasitics are in place, and then the
# parasitics once more, since a load set after them is timed wrongly until
# they are read again. The argument is placement, global_routing or a SPEF.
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

# HOLD REPAIR
# Flat timing read hold at the slices' fmt_unload and test_si pins 4 to 6 ps
# worse than the slice's timing view did (run 015), so hold repair sees the
# formatter and core scan inputs 8 ps early. Their constraints are restored
# once the repair is done.
proc repair_hold {margin} {
    set core [at_mean_arrival core_clk]
    set inputs [get_ports {fmt_unload[*] fmt_unload_valid[*]}]
    for {set chain 0} {$chain < 71} {incr chain} {
        lappend inputs [get_ports [format {test_si[%d]} $chain]]
    }
    set_input_delay {*}$core -min -8 $inputs
    repair_hold_by_mode $margin
    set_input_delay {*}$core -min 0 $inputs
}

source [file join [file dirname [info script]] .. scan_chains.tcl]
