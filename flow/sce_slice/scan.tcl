source [file join [file dirname [info script]] .. load.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# FLOP SWAP
# scan_replace fails on ASAP7, so each DFFHQN becomes the SDFH of the same
# drive and flavour by hand. Both store the inverse of D and drive QN.
set scan_enable [port_net test_se]
set scan_flops {}
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavor]} {
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
        if {$scan_master eq "NULL"} {
            error "no scan twin for $master_name"
        }
        set name [$inst getName]
        set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan]
        foreach pin {D CLK QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        odb::dbInst_destroy $inst
        $scan_inst rename $name
        [$scan_inst findITerm SE] connect $scan_enable
        lappend scan_flops $scan_inst
        incr swapped
    } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master_name]} {
        error "[$inst getName] is a $master_name, which has no scan twin"
    }
}
puts "SCAN swapped $swapped flops to SDFH"

# ROUGH LOCATIONS
# The initial placement alone is enough to order the chains, and the
# placement stage starts again from it.
global_placement -skip_nesterov_place

proc remove_constant_driver {net} {
    if {$net eq "NULL"} {
        return
    }
    if {[llength [$net getBTerms]] > 0} {
        error "[$net getName] still reaches a port"
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            error "[$net getName] has a load, [[$iterm getInst] getName]"
        }
    }
    odb::dbNet_destroy $net
    foreach driver $drivers {
        set master_name [[$driver getMaster] getName]
        if {[string match TIE* $master_name]} {
            odb::dbInst_destroy $driver
        } elseif {[string match BUF* $master_name]} {
            set input_net [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            if {[llength [$input_net getITerms]] == 1 && [llength [$input_net getBTerms]] == 0} {
                remove_constant_driver $input_net
            }
        } else {
            error "a scan output was driven by [$driver getName], a $master_name"
        }
    }
}

# CHAINS
# Chain k takes the k-th eighth of the flops from west to east and runs up
# its western half and back down its eastern half, so that both ends lie near
# the scan pins on the south edge.
proc flop_x {inst} {
    return [lindex [$inst getLocation] 0]
}
proc flop_y {inst} {
    return [lindex [$inst getLocation] 1]
}
proc by_x {first second} {
    expr {[flop_x $first] - [flop_x $second]}
}
proc by_y {first second} {
    expr {[flop_y $first] - [flop_y $second]}
}

set ordered [lsort -command by_x $scan_flops]
set total [llength $ordered]
for {set k 0} {$k < $chain_count} {incr k} {
    set first [expr {$k * $total / $chain_count}]
    set last [expr {($k + 1) * $total / $chain_count - 1}]
    set strip [lrange $ordered $first $last]
    set middle [expr {[llength $strip] / 2}]
    set chain [concat \
        [lsort -command by_y [lrange $strip 0 [expr {$middle - 1}]]] \
        [lreverse [lsort -command by_y [lrange $strip $middle end]]]]

    set previous [port_net "test_si\[$k\]"]
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
    }

    # The RTL ties each scan output low, through a buffer that synthesis
    # puts in front of a constant port. Both go with the old net.
    set scan_out [$block findBTerm "test_so\[$k\]"]
    set tied_net [$scan_out getNet]
    $scan_out disconnect
    remove_constant_driver $tied_net
    $scan_out connect $previous
    puts "SCAN chain $k: [llength $chain] flops, test_si\[$k\] to test_so\[$k\]"
}

write_db $::env(STAGE_OUTPUT)
