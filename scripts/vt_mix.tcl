#!/usr/bin/env tclsh

source [file join [file dirname [file normalize [info script]]] .. flow netlist_cells.tcl]

if {[llength $argv] < 1 || [llength $argv] > 2} {
    puts stderr "usage: vt_mix.tcl NETLIST \[MAX_SLVT_PERCENT\]"
    exit 2
}
set netlist_path [lindex $argv 0]
set limit [expr {[llength $argv] == 2 ? [lindex $argv 1] : 25.0}]

lassign [netlist_cell_counts $netlist_path] top counts

# Taps, fillers and decaps carry no logic and stay out of the share, and so
# do macros and blocks, which have no flavour suffix.
set flavors [dict create R 0 L 0 SL 0]
dict for {cell count} $counts {
    if {![regexp {_ASAP7_75t_([A-Z]+)$} $cell -> flavor]} {
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
        continue
    }
    if {![dict exists $flavors $flavor]} {
        puts stderr "$cell has flavour $flavor, which is not approved"
        exit 1
    }
    dict incr flavors $flavor $count
}

set total [expr {[dict get $flavors R] + [dict get $flavors L] + [dict get $flavors SL]}]
if {$total == 0} {
    puts stderr "$netlist_path: no standard cells"
    exit 1
}
foreach {flavor name} {R RVT L LVT SL SLVT} {
    puts [format "%-5s %7d %5.1f%%" $name [dict get $flavors $flavor] \
        [expr {100.0 * [dict get $flavors $flavor] / $total}]]
}
set share [expr {100.0 * [dict get $flavors SL] / $total}]
puts [format "%s: SLVT %.1f%% of %d cells, limit %.1f%%" $top $share $total $limit]
exit [expr {$share > $limit}]
