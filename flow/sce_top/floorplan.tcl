source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SLICES
# Slices are found by their master and ordered by the index in their names.
set slices [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sce_slice"} {
        continue
    }
    if {![regexp {^u_slice_([0-9]+)$} [$inst getName] -> index]} {
        error "slice instance [$inst getName] has no index in its name"
    }
    dict set slices $index $inst
}
if {[lsort -integer [dict keys $slices]] ne {0 1 2 3 4 5 6 7}} {
    error "expected slices u_slice_0 to u_slice_7, found [lsort -integer [dict keys $slices]]"
}
set slice_master [[dict get $slices 0] getMaster]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]

# OUTLINE
# Slice origins stay on multiples of 0.432 um in x (eight sites, nine M5
# tracks) and 2.16 um in y (eight rows, 45 M4 tracks), so the slice's pins
# fall on the top's tracks. The band and the channel are rounded up to
# those steps, and the spine takes what the 4:1 outline leaves. A margin of
# 16 sites at the west and east edges keeps every supply shape off the die
# edge, where the grid generator would make it a pin.
proc snap_up {value step} {
    return [expr {$step * ceil($value / $step - 1e-9)}]
}
set south_band [snap_up 4.0 2.16]
set channel [snap_up 6.0 0.432]
set margin_x 0.864
set die_width [expr {8 * $slice_width + 7 * $channel + 2 * $margin_x}]
set die_height [expr {round($die_width / 4 * $dbu) / double($dbu)}]
set slice_bottom $south_band
set slice_top [expr {$slice_bottom + $slice_height}]
set spine [expr {$die_height - $slice_top}]

puts [format "FLOORPLAN slice %.3f x %.3f from its abstract" $slice_width $slice_height]
puts [format "FLOORPLAN die %.3f x %.3f ratio %.4f" $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "FLOORPLAN south band %.3f channel %.3f spine %.3f" $south_band $channel $spine]

if {$channel > 12.0} {
    error "channel of $channel um is wider than 12 um"
}
if {$spine < 18.0 || $spine > 24.0} {
    error "a 4:1 outline leaves a spine of $spine um, far from 20 um"
}

# One row is left free at the top and bottom edges for the same reason.
set row_height 0.27
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $row_height [expr {$die_width - $margin_x}] [expr {$die_height - $row_height}]] \
    -site asap7sc7p5t
source [file join $platform_dir openRoad make_tracks.tcl]

# SLICE ROW
dict for {index inst} $slices {
    set x [expr {$margin_x + $index * ($slice_width + $channel)}]
    place_macro -macro_name [$inst getName] -location [list $x $slice_bottom] -orientation R0
    $inst setPlacementStatus FIRM
}

# CLOCK TRUNK CORRIDOR
# The five rows around the H-tree's trunk line are left out, so they get
# no rail and no via stack (flow/sce_top/trunk.tcl gives the reason).
source [file join [file dirname [info script]] trunk.tcl]
lassign [trunk_corridor $slice_top $die_height $row_height] corridor_low corridor_high
set removed 0
foreach row [$block getRows] {
    set y [expr {double([[$row getBBox] yMin]) / $dbu}]
    if {$y > $corridor_low - 0.01 && $y < $corridor_high - 0.01} {
        odb::dbRow_destroy $row
        incr removed
    }
}
if {$removed != $trunk_corridor_rows} {
    error "the clock trunk corridor from $corridor_low to $corridor_high um held $removed rows, not $trunk_corridor_rows"
}
puts [format "FLOORPLAN clock trunk corridor %.3f to %.3f um, %d rows removed" $corridor_low $corridor_high $removed]

# ROWS AND TAPS
# Rows are cut around the slices, which leaves them in the band, the
# channels and the spine.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 0.432 \
    -halo_width_y 0.54

# PINS
proc pins_like {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

proc on_track {value offset pitch} {
    return [expr {$offset + $pitch * round(($value - $offset) / $pitch)}]
}

# Centre of the slice pin that shares a net with the top's port.
proc slice_pin_x {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "sce_slice"} {
            set box [$iterm getBBox]
            return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
        }
    }
    return ""
}

proc place_spread {names layer edge low high offset pitch size} {
    global die_width die_height
    set first [expr {int(ceil(($low - $offset) / $pitch))}]
    set last [expr {int(floor(($high - $offset) / $pitch))}]
    set step [expr {($last - $first) / max([llength $names], 1)}]
    if {$step < 2} {
        error "[llength $names] pins do not fit on $layer between $low and $high"
    }
    set track [expr {$first + $step / 2}]
    foreach name $names {
        set along [expr {$offset + $track * $pitch}]
        switch $edge {
            north {set location [list $along $die_height]}
            west {set location [list 0 $along]}
        }
        place_pin -pin_name $name -layer $layer -pin_size $size -location $location \
            -force_to_die_boundary
        incr track $step
    }
}

set m5_size {0.024 0.216}
set m6_size {0.216 0.032}
set m7_size {0.032 0.216}

# South: formatter and slice scan pins straight under the slice pins they
# join, so each port buffer sits in the band on a vertical wire.
# A port whose track falls under an M7 strap pair, or within 0.15 um of
# it, moves to the nearest clear track: the pair's via stacks to the bottom
# row's rails put M5 shapes there, and run 012 left 24 violations between
# them and port wires. The pairs repeat as the pdn stage builds them: pitch
# a tenth of the slice pitch, two straps of 0.288 um 0.384 um apart, the
# first centred at the core's west edge plus the stage's offset (the
# channel's middle less half a strap and a spacing, modulo the pitch). The
# pdn stage checks the ports against the straps it builds.
set first_slice [dict get $slices 0]
set second_slice [dict get $slices 1]
set strap_pitch [expr {($slice_width + $channel) / 10}]
set channel_middle [expr {([[$first_slice getBBox] xMax] + [lindex [$second_slice getLocation] 0]) / 2.0 / $dbu}]
set strap_first [expr {$margin_x + fmod($channel_middle - (0.288 + 0.384) / 2, $strap_pitch) - 0.144}]
set strap_pair 0.96
set strap_clearance 0.15

proc south_track_clear {track} {
    global strap_first strap_pitch strap_pair strap_clearance
    set low [expr {0.012 + $track * 0.048 - 0.012}]
    set high [expr {$low + 0.024}]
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

set south_ports [concat [pins_like fmt_*] [pins_like test_si*] [pins_like test_so*]]
set west_scan {}
set wanted {}
foreach port $south_ports {
    set x [slice_pin_x $port]
    if {$x eq ""} {
        if {[string match test_* $port]} {
            lappend west_scan $port
            continue
        }
        error "south port $port joins no slice pin"
    }
    lappend wanted [list $port [expr {round(($x - 0.012) / 0.048)}]]
}
# From west to east, each port takes the clear track nearest its slice pin
# that keeps two tracks from the port before it, so the ports keep the
# slice pins' order; a port pushed east pushes the next ones too. The same
# holds for the lane ports on the north edge, whose wires meet the top
# row's via stacks in the same way (run 014: 16 violations there).
proc place_off_straps {wanted edge y} {
    global m5_size
    set wanted [lsort -integer -index 1 $wanted]
    set previous -1000
    set moved 0
    foreach entry $wanted {
        lassign $entry port track
        set chosen ""
        for {set d 0} {$d <= 80 && $chosen eq ""} {incr d} {
            foreach candidate [list [expr {$track - $d}] [expr {$track + $d}]] {
                if {$candidate - $previous >= 2 && [south_track_clear $candidate]} {
                    set chosen $candidate
                    break
                }
            }
        }
        if {$chosen eq ""} {
            error "$edge port $port finds no clear track near its slice pin"
        }
        if {$chosen != $track} {
            incr moved
        }
        place_pin -pin_name $port -layer M5 -pin_size $m5_size \
            -location [list [expr {0.012 + $chosen * 0.048}] $y] -force_to_die_boundary
        set previous $chosen
    }
    puts "FLOORPLAN $edge ports [llength $wanted], $moved moved off the M7 strap pairs"
}
place_off_straps $wanted south 0

# North: lane k over slice k, each port above the slice's lane pin of the
# same bit, so that the port and lane registers line up between them.
# Slice k owns bits [64k+63:64k] of pat_data, [3k+2:3k] of pat_credit and
# [2k+1:2k] of pat_stream.
set lane_widths {credit 3 data 64 stream 2 valid 1}
set north_wanted {}
dict for {index inst} $slices {
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^lane_([a-z]+)(?:\[([0-9]+)\])?$} $pin -> field bit]} {
            continue
        }
        if {$bit eq ""} {
            set bit 0
        }
        set port "pat_${field}\[[expr {[dict get $lane_widths $field] * $index + $bit}]\]"
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        lappend north_wanted [list $port [expr {round(($x - 0.012) / 0.048)}]]
    }
}
place_off_straps $north_wanted north $die_height

# North centre: clock, reset, fail egress and run control on M7, above the
# lane pins on M5.
set centre [on_track [expr {$die_width / 2}] 0.016 0.064]
place_pin -pin_name core_clk -layer M7 -pin_size $m7_size \
    -location [list $centre $die_height] -force_to_die_boundary
set centre_west [concat core_rst_n pat_engine_ready pat_source_ready [pins_like run_*]]
set centre_east [concat [pins_like fail_valid] [pins_like fail_ready] [pins_like fail_data*]]
set centre_gap 1.0
place_spread $centre_west M7 north [expr {$centre - $centre_gap - 2.0}] \
    [expr {$centre - $centre_gap}] 0.016 0.064 $m7_size
place_spread $centre_east M7 north [expr {$centre + $centre_gap}] \
    [expr {$centre + $centre_gap + 24.0}] 0.016 0.064 $m7_size

# West: APB and the top's own scan chain beside the spine, the scan enable
# in the band next to the slices' scan pins.
set spine_bottom [expr {$slice_top + 0.54}]
set spine_top [expr {$die_height - $row_height}]
place_spread [concat [pins_like apb_*] $west_scan] M6 west $spine_bottom $spine_top \
    0.016 0.064 $m6_size
place_spread test_se M6 west $row_height $slice_bottom 0.016 0.064 $m6_size

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pin [$bterm getName] has no side in the floorplan"
    }
}

# TIE CELLS
repair_tie_fanout [get_lib_pins */TIELOx1_ASAP7_75t_R/L]
repair_tie_fanout [get_lib_pins */TIEHIx1_ASAP7_75t_R/H]

write_db $::env(STAGE_OUTPUT)
