yosys -import

# Elaborates the level from every RTL file and lists the files whose modules
# it uses. File name equals module name, and slang names each elaborated copy
# MODULE$PATH.
set top $::env(TOP)
set rtl_dir $::env(RTL_DIR)

# A hardened block is still parsed in full by the level above, so its files
# stay on that level's list.
read_liberty -lib {*}$::env(BLACKBOX_LIBS)
read_slang --keep-hierarchy --ignore-assertions --top $top {*}[lsort [glob -directory $rtl_dir *.sv]]

set files {}

foreach module [split [string trim [tee -q -s result.string select -list-mod =A:src]] \n] {
    set name [lindex [split $module \$] 0]
    set path [file join $rtl_dir $name.sv]
    if {![file exists $path]} {
        error "module $name has no file $path"
    }
    lappend files [file normalize $path]
}

set channel [open $::env(OUTPUT) w]
puts $channel [join [lsort -unique $files] \n]
close $channel
