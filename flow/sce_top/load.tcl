# SLICE TIMING VIEW
read_liberty $::env(SLICE_LIBERTY)

source [file join [file dirname [info script]] .. load.tcl]
