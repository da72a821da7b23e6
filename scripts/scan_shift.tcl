read_db $::env(SCAN_DB)

set block [ord::get_db_block]
set output_dir $::env(SCAN_OUT)

# CHAINS OF HARDENED BLOCKS
# A level above the slice reads the slice's own chain table, so a chain that
# passes through a slice counts that slice's length and inversions.
set block_chains [dict create]
if {[info exists ::env(SCAN_BLOCK_TABLES)]} {
    foreach table $::env(SCAN_BLOCK_TABLES) {
        set channel [open $table]
        foreach line [split [string trim [read $channel]] \n] {
            lassign $line master chain length parity
            dict set block_chains $master $chain [list $length $parity]
        }
        close $channel
    }
}

proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is unconnected"
    }
    return $net
}

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driver"
}

# TRACE
# Each chain is followed backwards from its scan output to the scan input
# port. Buffers pass the bit on, and every inverter and every SDFH (which
# drives QN only) flips it.
set chain_count 0
while {[$block findBTerm "test_so\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
if {$chain_count == 0} {
    error "[$block getName] has no test_so port"
}

set on_chain [dict create]
set table [open [file join $output_dir chains.txt] w]
for {set k 0} {$k < $chain_count} {incr k} {
    set length 0
    set parity 0
    set net [net_of [$block findBTerm "test_so\[$k\]"]]
    while 1 {
        set driver [driver_of $net]
        if {[string match *dbBTerm* $driver]} {
            if {[$driver getName] ne "test_si\[$k\]"} {
                error "chain $k starts at port [$driver getName]"
            }
            break
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        set master_name [$master getName]
        set pin [[$driver getMTerm] getName]
        if {[dict exists $on_chain [$inst getName]]} {
            error "chain $k meets [$inst getName] a second time"
        }
        if {[string match SDFH* $master_name] && $pin eq "QN"} {
            dict set on_chain [$inst getName] $k
            incr length
            set parity [expr {!$parity}]
            set net [net_of [$inst findITerm SI]]
        } elseif {[regexp {^(BUF|HB)} $master_name]} {
            set net [net_of [$inst findITerm A]]
        } elseif {[string match INV* $master_name]} {
            set parity [expr {!$parity}]
            set net [net_of [$inst findITerm A]]
        } elseif {[$master isBlock] && [regexp {^test_so\[([0-9]+)\]$} $pin -> inner]} {
            if {![dict exists $block_chains $master_name $inner]} {
                error "no chain table for $master_name chain $inner"
            }
            lassign [dict get $block_chains $master_name $inner] inner_length inner_parity
            dict set on_chain "[$inst getName] $inner" $k
            incr length $inner_length
            set parity [expr {$parity ^ $inner_parity}]
            set net [net_of [$inst findITerm "test_si\[$inner\]"]]
        } else {
            error "chain $k reaches [$inst getName]/$pin, a $master_name"
        }
    }
    puts $table "[$block getName] $k $length $parity"
    puts "SCAN chain $k: $length flops, inversion parity $parity"
}
close $table

# FLOPS OFF THE CHAINS
set scan_flops 0
set off_chain 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
        if {![dict exists $on_chain [$inst getName]]} {
            incr off_chain
        }
    }
}
puts "SCAN $scan_flops scan flops in [$block getName], $off_chain on no chain"
if {$off_chain > 0} {
    error "$off_chain scan flops are on no chain"
}

# NETLIST
# Cells with no signal pin (taps, fill) have no Liberty function and carry
# nothing through a shift, so they are left out of the netlist.
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signal_pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            incr signal_pins
        }
    }
    if {$signal_pins == 0} {
        odb::dbInst_destroy $inst
    } elseif {![$master isBlock]} {
        lappend cells [$master getName]
    }
}

# An internal net that carries a port's name is written without escapes and
# so shorts onto that port in the Verilog. Such a net is renamed first.
foreach bterm [$block getBTerms] {
    set namesake [$block findNet [$bterm getName]]
    if {$namesake ne "NULL" && $namesake ne [$bterm getNet]} {
        puts "SCAN net [$namesake getName] is not on its namesake port: renamed"
        $namesake rename "[$namesake getName]_internal"
    }
}
write_verilog [file join $output_dir netlist.v]

set channel [open [file join $output_dir cells.txt] w]
puts $channel [join [lsort -unique $cells] \n]
close $channel
