# Leaf cells below the top module, each module counted as often as it is
# instantiated.
proc netlist_cell_counts {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel

    set keywords {module endmodule input output inout wire reg assign supply0 supply1 tri wand wor}
    set module ""
    set modules [dict create]
    set instantiated [dict create]
    foreach line [split $text \n] {
        if {[regexp {^\s*module\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)} $line -> name]} {
            set module $name
            dict set modules $module [dict create]
            continue
        }
        if {[regexp {^\s*endmodule} $line]} {
            set module ""
            continue
        }
        if {$module eq ""} {
            continue
        }
        if {[regexp {^\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(} $line -> cell instance]} {
            if {$cell in $keywords} {
                continue
            }
            dict update modules $module counts {
                dict incr counts $cell
            }
            dict set instantiated $cell 1
        }
    }

    set tops {}
    foreach name [dict keys $modules] {
        if {![dict exists $instantiated $name]} {
            lappend tops $name
        }
    }
    if {[llength $tops] != 1} {
        error "$path: expected one top module, found [llength $tops]: $tops"
    }

    set leaves [flatten_counts $modules [lindex $tops 0]]
    if {[dict size $leaves] == 0} {
        error "$path: no cell instances found"
    }
    return [list [lindex $tops 0] $leaves]
}

proc flatten_counts {modules module} {
    set result [dict create]
    dict for {cell count} [dict get $modules $module] {
        if {[dict exists $modules $cell]} {
            dict for {leaf leaf_count} [flatten_counts $modules $cell] {
                dict incr result $leaf [expr {$count * $leaf_count}]
            }
        } else {
            dict incr result $cell $count
        }
    }
    return $result
}

proc read_cell_list {path} {
    set channel [open $path]
    set names [split [string trim [read $channel]] \n]
    close $channel
    if {[llength $names] == 0} {
        error "$path is empty"
    }
    return $names
}
