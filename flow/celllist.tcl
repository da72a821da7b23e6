#!/usr/bin/env tclsh

if {[llength $argv] != 2} {
    puts stderr "usage: celllist.tcl PLATFORM_DIR OUTPUT_DIR"
    exit 2
}
lassign $argv platform_dir output_dir

set library_dir [file join $platform_dir lib NLDM]
set lef_dir [file join $platform_dir lef]
set flavors {R L SL}

# LIBERTY CELLS
# The five families that the platform loads. The multi-bit FAKE views and the
# SRAM flavour carry no layout or no approval, so their cells stay off the list.
proc read_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    fconfigure $channel -translation auto
    set text [read $channel]
    close $channel
    return $text
}

proc liberty_cells {path} {
    set names {}
    foreach {match name} [regexp -all -inline -line {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} [read_text $path]] {
        lappend names $name
    }
    return $names
}

set logic_cells {}
set other_cells {}
foreach path [lsort [glob -directory $library_dir asap7sc7p5t_*_SS_*.lib*]] {
    set family [lindex [split [file tail $path] _] 1]
    set flavor_tag [lindex [split [file tail $path] _] 2]
    set cells [liberty_cells $path]
    if {[llength $cells] == 0} {
        puts stderr "no cells read from $path"
        exit 1
    }
    if {$family in {AO OA INVBUF SEQ SIMPLE} && $flavor_tag in {RVT LVT SLVT}} {
        lappend logic_cells {*}$cells
    } else {
        lappend other_cells {*}$cells
    }
}

# PHYSICAL CELLS
# Taps, fillers, decaps and ties from the cell LEF of each flavour.
proc lef_cells {path} {
    set result {}
    foreach {match name class} [regexp -all -inline {MACRO\s+(\S+)\s+CLASS\s+([A-Z ]+?)\s*;} [read_text $path]] {
        lappend result $name $class
    }
    return $result
}

set physical_cells {}
set lef_paths [glob -directory $lef_dir asap7sc7p5t_28_*_1x_*.lef]
foreach path [lsort $lef_paths] {
    foreach {name class} [lef_cells $path] {
        if {$class in {{CORE WELLTAP} {CORE SPACER} {CORE TIEHIGH} {CORE TIELOW}}} {
            lappend physical_cells $name
        }
    }
}

# RULES
# Returns the reason a cell is off the list, or an empty string.
proc rejection {name} {
    global flavors physical_cells
    if {![regexp {^(.+)_ASAP7_75t_([A-Z]+)$} $name -> stem flavor]} {
        return "not a standard cell"
    }
    if {$flavor ni $flavors} {
        return "flavour $flavor"
    }
    if {$name in $physical_cells} {
        return ""
    }
    if {[string match *xp* $stem]} {
        return "drive below x1"
    }
    if {[regexp {^(AOI|OAI|AO|OA)([0-9]+)x} $stem -> kind groups]} {
        if {[string length $groups] >= 3} {
            return "three groups"
        }
        foreach size [split $groups ""] {
            if {$size >= 3} {
                return "stack of $size"
            }
        }
    }
    if {[regexp {^[AO][0-9]([AO][0-9])+[A-Z]*x} $stem]} {
        return "compound stack"
    }
    if {[string match FA* $stem]} {
        return "full adder"
    }
    if {[string match MAJ* $stem]} {
        return "majority"
    }
    return ""
}

# LISTS
set approved {}
set dont_use {}
set reasons [dict create]
foreach name [lsort -unique [concat $logic_cells $physical_cells]] {
    set reason [rejection $name]
    if {$reason eq ""} {
        lappend approved $name
    } else {
        lappend dont_use $name
        dict incr reasons $reason
    }
}
foreach name [lsort -unique $other_cells] {
    if {$name ni $approved} {
        lappend dont_use $name
        dict incr reasons "family or flavour not approved"
    }
}

# DFFHQx4 is approved, but it has no scan twin, so the scan stage could not
# swap it: synthesis must map to DFFHQN instead.
foreach flavor $flavors {
    set name DFFHQx4_ASAP7_75t_$flavor
    if {$name ni $approved} {
        puts stderr "$name missing from the Liberty"
        exit 1
    }
    lappend dont_use $name
}

file mkdir $output_dir
set channel [open [file join $output_dir approved.txt] w]
puts $channel [join $approved \n]
close $channel
set channel [open [file join $output_dir dont_use.txt] w]
puts $channel [join [lsort -unique $dont_use] \n]
close $channel

puts "approved cells: [llength $approved]"
puts "dont_use cells: [llength [lsort -unique $dont_use]]"
dict for {reason count} $reasons {
    puts "  off the list, $reason: $count"
}
