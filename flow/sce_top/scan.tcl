source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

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

# Clock port behind a clock pin, through any buffers or inverters.
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    error "clock pin of [[$iterm getInst] getName] reaches no clock port"
}

# FLOP SWAP
# scan_replace fails on ASAP7, so each DFFHQN becomes the SDFH of the same
# drive and flavour by hand. Both store the inverse of D and drive QN.
set scan_enable [port_net test_se]
set domain_flops [dict create core_clk {} apb_clk {}]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavor]} {
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
        if {$scan_master eq "NULL"} {
            error "no scan twin for $master_name"
        }
        set clock [clock_source [$inst findITerm CLK]]
        if {![dict exists $domain_flops $clock]} {
            error "[$inst getName] is clocked by $clock"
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
        dict lappend domain_flops $clock $scan_inst
        incr swapped
    } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC|ICG)} $master_name]} {
        error "[$inst getName] is a $master_name, which has no scan twin"
    }
}
puts "SCAN swapped $swapped flops to SDFH"
dict for {clock flops} $domain_flops {
    puts "SCAN $clock [llength $flops] flops"
}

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

proc flop_x {inst} {
    return [lindex [$inst getLocation] 0]
}
proc flop_y {inst} {
    return [lindex [$inst getLocation] 1]
}
proc by_x {first second} {
    expr {[flop_x $first] - [flop_x $second]}
}

# SYNCHRONIZER STAGES
# A chain must never end on the first stage of a synchronizer, and its
# scan output should not fan out of the synchronizer either. Each first
# stage is therefore stitched straight in front of its own second stage,
# which is taken out of the location order.
set flop_names [dict create]
foreach flops [dict values $domain_flops] {
    foreach inst $flops {
        dict set flop_names [$inst getName] $inst
    }
}
set second_stages [dict create]
dict for {name inst} $flop_names {
    if {[regsub {/first_stage(\[[0-9]+\])?\$} $name {/q\1$} partner]} {
        if {![dict exists $flop_names $partner]} {
            error "first stage $name has no second stage $partner"
        }
        dict set second_stages $partner [dict get $flop_names $partner]
    }
}

proc with_second_stages {flops} {
    global second_stages
    set stitched {}
    foreach inst $flops {
        set name [$inst getName]
        if {[dict exists $second_stages $name]} {
            continue
        }
        lappend stitched $inst
        if {[regsub {/first_stage(\[[0-9]+\])?\$} $name {/q\1$} partner]} {
            lappend stitched [dict get $second_stages $partner]
        }
    }
    return $stitched
}

# CHAINS
# The scan pins of the top's chains are on the west edge. A chain takes a
# strip of the spine, runs east along its northern half and back west along
# its southern half, so both of its ends lie at the strip's west end.
proc stitch {port_index flops} {
    set block [ord::get_db_block]
    set strip [lsort -command by_x $flops]
    set low_y [flop_y [lindex $strip 0]]
    set high_y $low_y
    foreach inst $strip {
        set low_y [expr {min($low_y, [flop_y $inst])}]
        set high_y [expr {max($high_y, [flop_y $inst])}]
    }
    set middle_y [expr {($low_y + $high_y) / 2}]
    set north {}
    set south {}
    foreach inst $strip {
        if {[flop_y $inst] >= $middle_y} {
            lappend north $inst
        } else {
            lappend south $inst
        }
    }
    set chain [with_second_stages [concat $north [lreverse $south]]]

    set previous [port_net "test_si\[$port_index\]"]
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
    }

    # The RTL ties each scan output low, through a tie cell or a buffer in
    # front of a constant port. Both go with the old net.
    set scan_out [$block findBTerm "test_so\[$port_index\]"]
    set tied_net [$scan_out getNet]
    $scan_out disconnect
    remove_constant_driver $tied_net
    $scan_out connect $previous
    puts "SCAN chain $port_index: [llength $chain] flops, test_si\[$port_index\] to test_so\[$port_index\]"
}

# Chains 64 to 70 take the core_clk flops in seven strips of equal count
# from west to east. Chain 71 takes every apb_clk flop.
set core_chains 7
set ordered [lsort -command by_x [dict get $domain_flops core_clk]]
set total [llength $ordered]
for {set k 0} {$k < $core_chains} {incr k} {
    set first [expr {$k * $total / $core_chains}]
    set last [expr {($k + 1) * $total / $core_chains - 1}]
    stitch [expr {64 + $k}] [lrange $ordered $first $last]
}
stitch 71 [dict get $domain_flops apb_clk]

# Every flop must sit on exactly one chain.
set chained 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        if {[[$inst findITerm SI] getNet] eq "NULL"} {
            error "[$inst getName] is on no chain"
        }
        incr chained
    }
}
if {$chained != $swapped} {
    error "$chained flops on chains, $swapped swapped"
}
puts "SCAN $chained flops on 8 chains"

write_db $::env(STAGE_OUTPUT)
