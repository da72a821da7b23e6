set platform_dir $::env(PLATFORM_DIR)
set library_dir [file join $platform_dir lib NLDM]
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
set final_root [file rootname $::env(STAGE_INPUT)]

# LIBERTY OF ONE CORNER
# Each corner gets a session of its own. With several corners loaded, every
# model would take the slow clock-to-output.
source [file join $platform_dir liberty_suppressions.tcl]
set library_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
dict for {family date} $library_dates {
    foreach flavor {RVT LVT SLVT} {
        read_liberty [lindex [glob -directory $library_dir \
            asap7sc7p5t_${family}_${flavor}_${corner}_nldm_${date}.lib*] 0]
    }
}
read_liberty [file join $library_dir fakeregfile_128x64.lib]

# ROUTED SLICE
# The flow sets SCE_TIMING_MODEL, so the constraints leave out the input
# driver, whose delay write_timing_model would add to every arc.
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
# Stand-in views from the slice after its clock tree (VIEW_PARASITICS set to
# placement) rest on placement estimates; the hand-off views on the SPEF.
set routed [expr {![info exists ::env(VIEW_PARASITICS)] || $::env(VIEW_PARASITICS) ne "placement"}]
if {$routed} {
    read_spef ${final_root}.spef
} else {
    estimate_parasitics -placement
}

# TIMING MODEL
write_timing_model -library_name sce_slice_${corner} -cell_name sce_slice \
    [file join $views_dir sce_slice_${corner}.lib]
puts "VIEWS sce_slice_${corner}.lib written"

# ABSTRACT, NETLIST AND PARASITICS
# The slice blocks every layer that it uses, so the top routes over it on M6
# and above only.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers [file join $views_dir sce_slice.lef]
    if {$routed} {
        file copy -force ${final_root}.v [file join $views_dir sce_slice.v]
        file copy -force ${final_root}.spef [file join $views_dir sce_slice.spef]
        puts "VIEWS sce_slice.lef, sce_slice.v and sce_slice.spef written"
    } else {
        puts "VIEWS sce_slice.lef written"
    }
}
