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
read_liberty $::env(VIEW_SLICE_LIBERTY)

# ROUTED TOP
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
# The constraints pick their reference register on the extracted
# parasitics, as in the flow's stages, so the SPEF is read before and after.
read_spef ${final_root}.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef ${final_root}.spef

# TIMING MODEL
write_timing_model -library_name sce_top_${corner} -cell_name sce_top \
    [file join $views_dir sce_top_${corner}.lib]
puts "VIEWS sce_top_${corner}.lib written"

# ABSTRACT, NETLIST AND PARASITICS
if {$corner eq "SS"} {
    write_abstract_lef [file join $views_dir sce_top.lef]
    file copy -force ${final_root}.v [file join $views_dir sce_top.v]
    file copy -force ${final_root}.spef [file join $views_dir sce_top.spef]
    puts "VIEWS sce_top.lef, sce_top.v and sce_top.spef written"
}
