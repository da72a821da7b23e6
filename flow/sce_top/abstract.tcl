source [file join [file dirname [info script]] .. load.tcl]

set views $::env(VIEWS_DIR)

# PARASITICS
# The placed slice has no wires yet, so the arcs rest on placement estimates.
estimate_parasitics -placement

# LAYOUT VIEW
# The slice is not routed yet, so every layer that it uses is blocked whole
# and the top routes over it on M6 and above only.
write_abstract_lef -bloat_occupied_layers [file join $views sce_slice.lef]

# TIMING VIEW
# The session holds the SS corner alone. The constraints leave out the input
# driver, whose delay would enter every arc, and keep the scan enable free,
# so the model keeps the scan arcs.
set liberty [file join $views sce_slice_SS.lib]
write_timing_model -library_name sce_slice_SS -cell_name sce_slice $liberty

# INSERTION DELAY
# The arcs are written on the ideal clock, but the model's clock tree path
# is propagated through the clock gates, which still drive their registers
# unbuffered (about 1 ns). A top on ideal clocks subtracts that from every
# output arc, so the insertion delay is set to zero until the slice has its
# clock tree. The mean register insertion that the top's tree balances to
# is zero for the same reason.
set channel [open $liberty]
set lines [split [read $channel] \n]
close $channel
set tree_values 0
set edited {}
foreach line $lines {
    if {[regexp {^\s*comment\s*: "";} $line]} {
        set line {  comment : "mean register clock insertion 0.00 ps";}
    } elseif {[regexp {timing_type : (min|max)_clock_tree_path;} $line]} {
        set tree_values 2
    } elseif {$tree_values > 0 && [regexp {values\("([^"]*)"\)} $line -> value]} {
        puts "ABSTRACT clock tree path $value ps set to 0"
        regsub {values\("[^"]*"\)} $line {values("0.00000")} line
        incr tree_values -1
    }
    lappend edited $line
}
set channel [open $liberty w]
puts -nonewline $channel [join $edited \n]
close $channel

puts "ABSTRACT written to $views"
