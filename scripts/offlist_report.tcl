#!/usr/bin/env tclsh

source [file join [file dirname [file normalize [info script]]] .. flow netlist_cells.tcl]

set usage "usage: offlist_report.tcl APPROVED_LIST NETLIST \[-block CELL\]..."
if {[llength $argv] < 2} {
    puts stderr $usage
    exit 2
}
set approved_path [lindex $argv 0]
set netlist_path [lindex $argv 1]

# Macros and hardened blocks are no standard cells and are named one by one.
set blocks {}
foreach {option value} [lrange $argv 2 end] {
    if {$option ne "-block" || $value eq ""} {
        puts stderr $usage
        exit 2
    }
    lappend blocks $value
}

set approved [dict create]
foreach name [read_cell_list $approved_path] {
    dict set approved $name 1
}

lassign [netlist_cell_counts $netlist_path] top counts

set total 0
set offlist 0
foreach cell [lsort [dict keys $counts]] {
    set count [dict get $counts $cell]
    incr total $count
    if {[dict exists $approved $cell] || $cell in $blocks} {
        continue
    }
    puts [format "%-36s %7d off the list" $cell $count]
    incr offlist $count
}

puts "$top: $total instances, $offlist off the approved list"
exit [expr {$offlist > 0}]
