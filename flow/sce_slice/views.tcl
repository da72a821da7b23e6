set platform_dir $::env(PLATFORM_DIR)
set library_dir [file join $platform_dir lib NLDM]
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
set final_root [file rootname $::env(STAGE_INPUT)]

# LIBERTY OF ONE CORNER
# Each corner gets a session of its own. With several corners loaded, every
# model would take the slow clock-to-output.
source [file join $platform_dir liberty_suppressions.tcl]
set library_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
dict for {family date} $library_dates {
    foreach flavor {RVT LVT SLVT} {
        read_liberty [lindex [glob -directory $library_dir \
            asap7sc7p5t_${family}_${flavor}_${corner}_nldm_${date}.lib*] 0]
    }
}
read_liberty [file join $library_dir fakeregfile_128x64.lib]

# ROUTED SLICE
# The flow sets SCE_TIMING_MODEL, so the constraints leave out the input
# driver, whose delay write_timing_model would add to every arc.
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
# Stand-in views from the slice after its clock tree (VIEW_PARASITICS set to
# placement) rest on placement estimates; the hand-off views on the SPEF.
set routed [expr {![info exists ::env(VIEW_PARASITICS)] || $::env(VIEW_PARASITICS) ne "placement"}]
if {$routed} {
    read_spef ${final_root}.spef
} else {
    estimate_parasitics -placement
}

# PIN SLEWS
# The clock pin takes the slew that the top's H-tree leaf gives it. Since
# the slice drives its tree from a buffer under the pin, the pin loads the
# leaf lightly, and run 043's top gave it 10.4 ps at SS and 6 ps at FF
# (TT lies between). Timed at the 28 ps and 16 ps of the earlier load, the
# view put the registers about 6 ps later than flat timing did, and read
# every group of inputs 5 to 7 ps optimistic at SS setup (run 043).
# Data pins get constraint tables over their own slew up to the pins'
# max_transition, which the top's repair then holds.
set clock_slew [dict get {SS 10 TT 8 FF 6} $corner]
set data_slews {10 60 160 320}
set data_slew_limit [lindex $data_slews end]
set data_inputs [all_inputs -no_clocks]
set_input_transition $clock_slew [get_ports core_clk]
set_input_transition [lindex $data_slews 0] $data_inputs

# TIMING MODEL
set liberty_file [file join $views_dir sce_slice_${corner}.lib]
write_timing_model -library_name sce_slice_${corner} -cell_name sce_slice $liberty_file

# CONSTRAINTS WITH DERATES
# write_timing_model times the arcs without the derates, and the top does
# not derate a check, so every setup and hold constraint is measured again
# here with the slice's derates (5% on cells and nets, 10% on the SRAM). An
# input timed from the clock edge at the port without uncertainty has a setup
# slack of the period less the constraint, and a hold slack of minus it.
set period [get_property [get_clocks core_clk] period]
set_clock_uncertainty -setup 0 [get_clocks core_clk]
set_clock_uncertainty -hold 0 [get_clocks core_clk]
set_input_delay 0 -clock core_clk $data_inputs
set_output_delay 0 -clock core_clk [all_outputs]

proc port_slack {port side transition} {
    set slack [get_property $port slack_${side}_$transition]
    if {$slack eq "" || abs($slack) > 1e6} {
        return ""
    }
    return $slack
}

set constraints [dict create]
set constrained [dict create]
foreach slew $data_slews {
    set_input_transition $slew $data_inputs
    foreach port $data_inputs {
        set pin [get_full_name $port]
        foreach transition {rise fall} {
            set setup [port_slack $port max $transition]
            set hold [port_slack $port min $transition]
            if {$setup ne ""} {
                dict lappend constraints [list $pin setup_rising $transition] [expr {$period - $setup}]
                dict set constrained $pin 1
            }
            if {$hold ne ""} {
                dict lappend constraints [list $pin hold_rising $transition] [expr {-$hold}]
                dict set constrained $pin 1
            }
        }
    }
}

# CLOCK TO OUTPUT
# The top derates the model's delay arcs itself, so these stay nominal. Each
# table is moved to the latest path at SS and TT, which are the setup
# corners, and to the earliest at FF, which is the hold corner; the move is
# measured at the constraints' output load.
unset_timing_derate
set output_load 10.0
set_load $output_load [all_outputs]
set arrivals [dict create]
foreach port [all_outputs] {
    foreach transition {rise fall} {
        if {$corner eq "FF"} {
            set slack [port_slack $port min $transition]
            set arrival $slack
        } else {
            set slack [port_slack $port max $transition]
            set arrival [expr {$slack eq "" ? "" : $period - $slack}]
        }
        if {$arrival ne ""} {
            dict set arrivals [get_full_name $port] $transition $arrival
        }
    }
}

# REGISTER CLOCK INSERTION
# The top balances its own registers to the slices' mean, so that the mean
# arrival that its port budgets count from is the same with the model as
# with the slice's netlist.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set total 0.0
set count 0
foreach pin [all_registers -clock_pins] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
}
set mean_insertion [expr {$total / $count}]

# LIBERTY EDITS
# Scalar constraints become tables over the data pin's slew, each input
# takes the slew limit, and the library comment carries the mean insertion.
# Each output takes as its capacitance limit its own capacitance plus the
# load that its clock-to-output was measured at, which is also the slice's
# output budget for the top's wire and loads. A Liberty
# arc sees a wire as a lumped load: in run 041 the top loaded 553 slice
# outputs with more than that, up to 35 fF, and on the longest cfg_rdata
# wires the view read 14.3 ps more setup slack than flat timing of the same
# layout. With the limit, the top's repair buffers such nets near the pin.
proc table_at {index values load} {
    set index [lmap value [split $index ,] {string trim $value}]
    set values [lmap value [split $values ,] {string trim $value}]
    set last [expr {[llength $index] - 1}]
    set upper 1
    while {$upper < $last && [lindex $index $upper] < $load} {
        incr upper
    }
    set x0 [lindex $index [expr {$upper - 1}]]
    set x1 [lindex $index $upper]
    set y0 [lindex $values [expr {$upper - 1}]]
    set y1 [lindex $values $upper]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set channel [open $liberty_file]
set lines [split [read $channel] \n]
close $channel

# OUTPUT PIN CAPACITANCE
# write_timing_model gives each output the capacitance of the slice's own
# wire and loads behind it, and indexes the output's tables by the total
# load, that capacitance included, as the top's timer does (run 045's top
# timed cfg_rdata[4] of slice 4 at 23.9 fF, of which 15.7 fF were the
# pin's own). The capacitance limit therefore counts the output load on
# top of the pin's own capacitance.
#
# The move still takes the table at the output load alone, which puts an
# output with capacitance of its own later than the slice's own timing at
# that load, by the table's rise from the output load to the total. Moved
# at the total instead, the model check on run 043's layout read the cfg,
# ctl and lane outputs 36.1, 24.2 and 17.7 ps more optimistic than flat
# timing (run 047), against 12.6, 1.1 and 7.1 ps with the move at the
# output load (run 046). Flat timing puts these outputs later than the
# slice's own timing does: on run 046's worst lane path (lane_credit[0] of
# slice 3) it gave 11.4 ps of wire from the slice's inverter to the top's
# gate, where the model put 0.5 ps of top wire behind its arc.
set own_capacitance [dict create]
set pin ""
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {^\s*bus\(} $line]} {
        set pin ""
    } elseif {$pin ne "" && [regexp {^\s*capacitance : ([-0-9.eE+]+);} $line -> value]} {
        dict set own_capacitance $pin $value
    }
}
set slew_index [join [lmap slew $data_slews {format %.5f $slew}] ", "]
set pin ""
set timing_type ""
set table ""
set index ""
set written {}
set tables 0
set capacitance_limits 0
set moves {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set timing_type ""
    } elseif {[regexp {^\s*bus\(} $line]} {
        set pin ""
    } elseif {[regexp {timing_type : (\w+);} $line -> timing_type]} {
    } elseif {[regexp {^\s*comment\s*: "";} $line]} {
        set line [format {  comment : "mean register clock insertion %.2f ps";} $mean_insertion]
    } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{} $line -> indent transition]} {
        if {![dict exists $constraints [list $pin $timing_type $transition]]} {
            error "no $timing_type path from $pin ($transition) for the arc that the model has"
        }
        set values [join [lmap value [dict get $constraints [list $pin $timing_type $transition]] {format %.5f $value}] ", "]
        lappend written "${indent}${transition}_constraint(constraint_slew) \{" \
            "${indent}  index_1(\"$slew_index\");" "${indent}  values(\"$values\");"
        set table skip
        incr tables
        continue
    } elseif {$table eq "skip"} {
        if {[regexp {^\s*\}} $line]} {
            set table ""
            lappend written $line
        }
        continue
    } elseif {$timing_type eq "rising_edge" && [regexp {^\s*cell_(rise|fall)\(} $line -> transition]} {
        set table $transition
    } elseif {$table in {rise fall} && [regexp {^\s*index_1\("([^"]*)"\)} $line -> index]} {
    } elseif {$table in {rise fall} && [regexp {^(\s*)values\("([^"]*)"\);} $line -> indent numbers]} {
        if {![dict exists $arrivals $pin $table]} {
            error "no path from core_clk to $pin ($table) for the arc that the model has"
        }
        set move [expr {[dict get $arrivals $pin $table] - [table_at $index $numbers $output_load]}]
        lappend moves $move
        set moved [lmap number [split $numbers ,] {format %.5f [expr {[string trim $number] + $move}]}]
        set line "${indent}values(\"[join $moved ,]\");"
        set table ""
    }
    lappend written $line
    if {[regexp {^(\s*)lu_table_template\(template_1\)} $line -> indent]} {
        set written [linsert $written end-1 "${indent}lu_table_template(constraint_slew) \{" \
            "${indent}  variable_1 : constrained_pin_transition;" \
            "${indent}  index_1(\"$slew_index\");" "${indent}\}"]
    }
    if {[regexp {^(\s*)direction : input;} $line -> indent] && [dict exists $constrained $pin]} {
        lappend written "${indent}max_transition : $data_slew_limit;"
    }
    if {[regexp {^(\s*)direction : output;} $line -> indent] && $pin ne ""} {
        if {![dict exists $own_capacitance $pin]} {
            error "output $pin has no capacitance in $liberty_file"
        }
        lappend written [format "%smax_capacitance : %.4f;" $indent [expr {[dict get $own_capacitance $pin] + $output_load}]]
        incr capacitance_limits
    }
}
if {$tables == 0 || [llength $moves] == 0 || $capacitance_limits == 0} {
    error "no constraint table, clock-to-output table or output load limit was edited in $liberty_file"
}
set channel [open $liberty_file w]
puts -nonewline $channel [join $written \n]
close $channel
puts [format "VIEWS sce_slice_%s.lib: %d constraint tables over slews %s ps, %d output tables moved %.1f to %.1f ps, %d outputs limited to their own capacitance plus %.1f fF, mean register insertion %.1f ps" \
    $corner $tables [join $data_slews /] [llength $moves] \
    [tcl::mathfunc::min {*}$moves] [tcl::mathfunc::max {*}$moves] $capacitance_limits $output_load $mean_insertion]

# ABSTRACT, NETLIST AND PARASITICS
# The slice blocks every layer that it uses, so the top routes over it on M6
# and above only.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers [file join $views_dir sce_slice.lef]
    if {$routed} {
        file copy -force ${final_root}.v [file join $views_dir sce_slice.v]
        file copy -force ${final_root}.spef [file join $views_dir sce_slice.spef]
        puts "VIEWS sce_slice.lef, sce_slice.v and sce_slice.spef written"
    } else {
        puts "VIEWS sce_slice.lef written"
    }
}
