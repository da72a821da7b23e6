set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
set_propagated_clock [all_clocks]

set stage_root [file rootname $::env(STAGE_OUTPUT)]

# FILL
# Plain fillers only, because decap cells placed after routing can meet the
# wires on M1. The placer takes each gap's filler from the flavour of its
# neighbours, so every flavour is offered.
set fillers {}
foreach flavor {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
check_placement -verbose

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}

# PORT NET NAMES
# Port buffering can leave an inner net under a port's name. A netlist joins
# such a net to the port, which shorts the buffer, so it is renamed and the
# port's own net takes the port's name.
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set port_net [$bterm getNet]
    set inner [$block findNet $name]
    if {$inner ne "NULL" && $inner ne $port_net} {
        $inner rename ${name}_inner
        puts "FINAL renamed the inner net $name"
    }
    if {[$port_net getName] ne $name} {
        $port_net rename $name
    }
}

# DATABASE, DEF AND NETLIST
write_db $::env(STAGE_OUTPUT)
write_def ${stage_root}.def
write_verilog ${stage_root}.v

# PARASITICS
# Extraction drops the router's patches, so it follows every write.
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef ${stage_root}.spef
foreach corner {SS FF} {
    read_spef -corner $corner ${stage_root}.spef
}
read_budgets ${stage_root}.spef
report_stage FINAL

set_case_analysis 0 [get_ports test_se]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
    > ${stage_root}.paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
    >> ${stage_root}.paths.txt
report_clock_skew -setup >> ${stage_root}.paths.txt
report_clock_skew -hold >> ${stage_root}.paths.txt
unset_case_analysis [get_ports test_se]
report_check_types -max_slew -max_capacitance -max_fanout -violators
