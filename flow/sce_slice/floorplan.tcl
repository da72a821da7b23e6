source [file join [file dirname [info script]] .. load.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# SYNTHESIZED AREA
set cell_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend srams $inst
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {[llength $srams] != 5} {
    error "expected five SRAMs, found [llength $srams]"
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set sram_area [expr {5 * $sram_width * $sram_height}]

# OUTLINE
# The outline was frozen at RTL freeze, where the synthesized area at 46%
# starting utilization gave it. Eight slices and seven channels span four
# times the strip height. Heights snap to rows and M4 tracks, widths to
# sites and M5 tracks, so that mirrored copies in the top stay on track.
set die_width 82.512
set die_height 151.200
set channel 6.0
set south_band 4.0
set spine 20.0
set margin_x [expr {16 * $site_width}]
set margin_y [expr {4 * $row_height}]
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$die_width - $margin_x}]
set core_top [expr {$die_height - $margin_y}]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set top_width [expr {8 * $die_width + 7 * $channel}]
set top_height [expr {$south_band + $die_height + $spine}]

puts [format "FLOORPLAN cell_area_um2 %.1f sram_area_um2 %.1f" $cell_area $sram_area]
puts [format "FLOORPLAN die %.3f x %.3f core %.3f x %.3f" $die_width $die_height \
    [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]
puts [format "FLOORPLAN utilization %.1f%% (cells over core less SRAMs)" \
    [expr {100 * $cell_area / ($core_area - $sram_area)}]]
puts [format "FLOORPLAN top %.1f x %.1f ratio %.3f" $top_width $top_height \
    [expr {$top_width / $top_height}]]

if {3 * $sram_height > $core_top - $core_bottom} {
    error "three FIFO SRAMs do not fit in a core of height [expr {$core_top - $core_bottom}]"
}

# The synthesized area stays in the database, so that later checks can
# recompute the starting utilization.
odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top] \
    -site asap7sc7p5t
source [file join $platform_dir openRoad make_tracks.tcl]

# SRAM COLUMNS
# FIFOs stand on the west edge under the lane pins, the fail buffer on the
# east edge under the record pins. All SRAM pins are on the macro's west
# edge, so the west column is mirrored to face the core.
proc stream_of {inst} {
    foreach stream {expected mask load} {
        if {[string match *u_stream_${stream}/* [$inst getName]]} {
            return $stream
        }
    }
    return ""
}

set fifo_column {}
set buffer_column {}
foreach stream {expected mask load} {
    foreach inst $srams {
        if {[stream_of $inst] eq $stream} {
            lappend fifo_column $inst
        }
    }
}
foreach inst $srams {
    if {[string match *u_packer/* [$inst getName]]} {
        lappend buffer_column $inst
    }
}
set buffer_column [lsort -command {apply {{first second} {string compare [$first getName] [$second getName]}}} $buffer_column]
if {[llength $fifo_column] != 3 || [llength $buffer_column] != 2} {
    error "SRAMs not found by name: [llength $fifo_column] FIFOs, [llength $buffer_column] fail buffers"
}

# M4 pins sit on the track grid when the macro origin is on a 48 nm step.
set track_y 0.048
proc snap_down {value step} {
    return [expr {$step * floor($value / $step + 1e-9)}]
}

set west_x $core_left
set east_x [snap_down [expr {$core_right - $sram_width}] $site_width]
set sram_top [snap_down [expr {$core_top - $sram_height}] $track_y]

set y $sram_top
foreach inst $fifo_column {
    place_macro -macro_name [$inst getName] -location [list $west_x $y] -orientation MY
    set y [expr {$y - $sram_height}]
}
set fifo_bottom [expr {$y + $sram_height}]

set y $sram_top
foreach inst $buffer_column {
    place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation R0
    set y [expr {$y - $sram_height}]
}
set buffer_bottom [expr {$y + $sram_height}]
set sram_column_top [expr {$sram_top + $sram_height}]

foreach inst $srams {
    $inst setPlacementStatus FIRM
}

# PIN KEEP-OUTS
# Soft blockages keep the global placer out of the strip beside the SRAM
# pins, and leave it open for escapes and for later hold buffers.
set keepout 6.0
set west_pins [expr {$west_x + $sram_width}]
set east_pins $east_x
create_blockage -soft -region [list $west_pins $fifo_bottom \
    [expr {$west_pins + $keepout}] $sram_column_top]
create_blockage -soft -region [list [expr {$east_pins - $keepout}] $buffer_bottom \
    $east_pins $sram_column_top]

# ROWS AND TAPS
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.0 \
    -halo_width_y 1.0

# PINS
# Signal pins are on M5 tracks. North: lane and configuration pins west of
# the clock, control and record pins east of it. South: scan pins, then the
# channels with each load pin beside its unload pin, then the formatter
# controls.
set pin_pitch 0.048
set pin_offset 0.012
set pin_size {0.024 0.216}

proc pins_like {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# The M5 supply straps of the grid (pdn stage: width 0.12, spacing 0.072,
# pitch 4.32, the first strap centred 0.6 um from the core's west edge) run
# to within 0.288 um of the die edge, so
# a pin on a track within end-of-line reach of a strap cannot be routed
# clean: run 010 left 12 M5 violations between such pins and straps. Pins
# keep strap_clearance from each strap pair; the pdn stage checks this
# against the straps it builds.
set strap_first [expr {$core_left + 0.6 - 0.06}]
set strap_pitch 4.32
set strap_pair 0.312
set strap_clearance 0.1

proc track_clear {track} {
    global pin_pitch pin_offset pin_size strap_first strap_pitch strap_pair strap_clearance
    set half [expr {[lindex $pin_size 0] / 2.0}]
    set low [expr {$pin_offset + $track * $pin_pitch - $half}]
    set high [expr {$pin_offset + $track * $pin_pitch + $half}]
    set k [expr {int(floor(($low - $strap_first) / $strap_pitch))}]
    foreach j [list [expr {$k - 1}] $k [expr {$k + 1}]] {
        set strap_low [expr {$strap_first + $j * $strap_pitch - $strap_clearance}]
        set strap_high [expr {$strap_first + $j * $strap_pitch + $strap_pair + $strap_clearance}]
        if {$high > $strap_low && $low < $strap_high} {
            return 0
        }
    }
    return 1
}

# Pins are spread evenly over the clear tracks between left and right, at
# least two tracks apart.
proc place_row {names y left right} {
    global pin_pitch pin_offset pin_size
    set first [expr {int(ceil(($left - $pin_offset) / $pin_pitch))}]
    set last [expr {int(floor(($right - $pin_offset) / $pin_pitch))}]
    set clear {}
    for {set track $first} {$track <= $last} {incr track} {
        if {[track_clear $track]} {
            lappend clear $track
        }
    }
    set count [llength $names]
    if {$count == 0} {
        return
    }
    set step [expr {double([llength $clear]) / $count}]
    set previous ""
    set index 0
    foreach name $names {
        set track [lindex $clear [expr {int(($index + 0.5) * $step)}]]
        if {$previous ne "" && $track - $previous < 2} {
            error "$count pins do not fit on the clear tracks between $left and $right"
        }
        place_pin -pin_name $name -layer M5 -pin_size $pin_size \
            -location [list [expr {$pin_offset + $track * $pin_pitch}] $y] \
            -force_to_die_boundary
        set previous $track
        incr index
    }
}

set centre_track [expr {round(($die_width / 2 - $pin_offset) / $pin_pitch)}]
while {![track_clear $centre_track]} {
    incr centre_track
}
set centre [expr {$pin_offset + $pin_pitch * $centre_track}]
place_pin -pin_name core_clk -layer M5 -pin_size $pin_size \
    -location [list $centre $die_height] -force_to_die_boundary

# North pins stay clear of the two SRAM columns: the strip between an SRAM's
# top edge and the die edge is about 1 um high, and 50 pins above the SRAMs
# overflowed the global route there (run 009).
set clock_gap 1.0
set sram_clearance 1.0
set north_west [concat [pins_like lane_*] [pins_like cfg_*]]
set north_east [concat [pins_like ctl_*] [pins_like rec_*]]
place_row $north_west $die_height [expr {$west_x + $sram_width + $sram_clearance}] \
    [expr {$centre - $clock_gap}]
place_row $north_east $die_height [expr {$centre + $clock_gap}] [expr {$east_x - $sram_clearance}]

set channels {}
for {set c 0} {$c < 64} {incr c} {
    lappend channels "fmt_load\[$c\]" "fmt_unload\[$c\]"
}
set south [concat [pins_like test_*] $channels \
    fmt_unload_valid fmt_shift fmt_se [pins_like fmt_capture*]]
set placed_south [lsort [concat [pins_like test_*] [pins_like fmt_*]]]
if {[lsort $south] ne $placed_south} {
    error "south pin list does not match the netlist's test_ and fmt_ ports"
}
place_row $south 0 $core_left $core_right

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pin [$bterm getName] has no side in the floorplan"
    }
}

# TIE CELLS
# Synthesis shares one tie cell per module, so each load gets its own.
repair_tie_fanout [get_lib_pins */TIELOx1_ASAP7_75t_R/L]
repair_tie_fanout [get_lib_pins */TIEHIx1_ASAP7_75t_R/H]

write_db $::env(STAGE_OUTPUT)
