set platform_dir $::env(PLATFORM_DIR)
set library_dir [file join $platform_dir lib NLDM]

# LIBERTY
source [file join $platform_dir liberty_suppressions.tcl]
foreach family {AO INVBUF OA SEQ SIMPLE} {
    foreach flavor {RVT LVT SLVT} {
        set paths [glob -directory $library_dir asap7sc7p5t_${family}_${flavor}_SS_nldm_2*.lib*]
        if {[llength $paths] != 1} {
            error "expected one $family $flavor SS library, found: $paths"
        }
        read_liberty [lindex $paths 0]
    }
}
read_liberty [file join $library_dir fakeregfile_128x64.lib]

# DATABASE
read_db $::env(STAGE_INPUT)
read_sdc $::env(SDC_FILE)
source [file join $platform_dir setRC.tcl]

# CELL LIST
set dont_use_channel [open $::env(DONT_USE_FILE)]
set dont_use_cells [split [string trim [read $dont_use_channel]] \n]
close $dont_use_channel
set_dont_use [get_lib_cells -quiet $dont_use_cells]
