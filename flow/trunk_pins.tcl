# Trunk pin access on the routed design
#
# A trunk pin rises to Metal4 through a stack straight above it. Where another trunk net's Metal4 wire already
# runs over the pin's column, the router steps sideways along Metal2 or Metal3 to a free track, which the trunk
# rule does not allow. Each such clock cell moves by whole sites to a column that is clear of other trunk wires,
# its nets and any signal wire over the new column are rerouted, and the round repeats on what is left.

set ::clock_tree_built 1
source flow/setup.tcl

set reports $::env(PNR_DIR)/reports
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tech [ord::get_db_tech]
set metal4 [$tech findLayer Metal4]
set site_step [expr {round($site_width * $dbu)}]
set landing [expr {round($trunk_landing_length * $dbu)}]
# Centre distance that a trunk wire keeps from a trunk landing, and from a plain wire
set trunk_clearance [expr {round(($trunk_width + $trunk_spacing) * $dbu)}]
set signal_clearance [expr {round(($trunk_width / 2 + $trunk_spacing + 0.1) * $dbu)}]
set pin_reach [expr {round(2.0 * $dbu)}]
set jog_reach [expr {round(20.0 * $dbu)}]
set column_step [expr {round(0.05 * $dbu)}]
set track_step [expr {round($track_pitch_x * $dbu)}]

set_routing_layers -signal $signal_layers -clock $clock_layers

# Trial shifts of a cell, nearest first, up to the settings' reach
set step_order {0}
for {set steps 1} {$steps <= $trunk_pin_sites} {incr steps} { lappend step_order $steps [expr {-$steps}] }

# Vertical Metal4 segments of a net, and its lower pieces that break the trunk rule: each one longer than a
# landing, or the longest one where all of them together come to more than a landing for each pin
proc wire_pieces {net} {
    set vertical {}
    set long {}
    set lower {}
    set total 0
    set wire [$net getWire]
    if {$wire eq "NULL"} { return [list {} {}] }
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        set point [$path cget -point]
        set x [$point x]
        set y [$point y]
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set point [$path_shape cget -point]
            set x_end [$point x]
            set y_end [$point y]
            if {![$shape isVia]} {
                set name [[$path_shape cget -layer] getName]
                set length [expr {abs($x_end - $x) + abs($y_end - $y)}]
                if {$name eq "Metal4" && $x == $x_end && $y != $y_end} {
                    lappend vertical [list $x [expr {min($y, $y_end)}] [expr {max($y, $y_end)}]]
                } elseif {$name in {Metal2 Metal3}} {
                    set total [expr {$total + $length}]
                    lappend lower [list $length [list $x $y $x_end $y_end]]
                    if {$length > $::landing} { lappend long [list $x $y $x_end $y_end] }
                }
            }
            set x $x_end
            set y $y_end
        }
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {![llength $long] && $total > $::landing * $pins} {
        lappend long [lindex [lsort -integer -decreasing -index 0 $lower] 0 1]
    }
    return [list $vertical $long]
}

# Placed cells by row, for free sites
proc index_rows {} {
    set ::row_cells [dict create]
    foreach inst [$::block getInsts] {
        dict lappend ::row_cells [[$inst getBBox] yMin] $inst
    }
}

proc sites_free {inst x} {
    set box [$inst getBBox]
    set x_max [expr {$x + [$box getDX]}]
    set core [$::block getCoreArea]
    if {$x < [$core xMin] || $x_max > [$core xMax]} { return 0 }
    foreach other [dict get $::row_cells [$box yMin]] {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box xMin] < $x_max && [$other_box xMax] > $x} { return 0 }
    }
    return 1
}

# Distance from a column to the nearest wire over the cell's rows, in the given list
proc column_gap {x y_min y_max wires} {
    set gap 1000000000
    foreach wire $wires {
        lassign $wire wire_x low high
        if {$high < $y_min || $low > $y_max} continue
        set gap [expr {min($gap, abs($wire_x - $x))}]
    }
    return $gap
}

# Whether a pin has a clear run of columns, as wide as a track or the whole pin, that keeps the clearance to
# every trunk wire and, if asked, to every plain wire
proc pin_clear {x_min x_max y_min y_max trunk_wires with_signals} {
    set need [expr {min($::track_step, $x_max - $x_min)}]
    set run_start ""
    for {set x $x_min} {$x <= $x_max} {incr x $::column_step} {
        set clear [expr {[column_gap $x $y_min $y_max $trunk_wires] >= $::trunk_clearance}]
        if {$clear && $with_signals} {
            set clear [expr {[column_gap $x $y_min $y_max [signal_wires_at $x]] >= $::signal_clearance}]
        }
        if {!$clear} {
            set run_start ""
            continue
        }
        if {$run_start eq ""} { set run_start $x }
        if {$x - $run_start >= $need - $::column_step} { return 1 }
    }
    return 0
}

# Trunk pins of a cell at a trial place and orientation, as boxes
proc trunk_pin_boxes {inst} {
    lmap iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || ![info exists ::trunk_set([[$iterm getNet] getName])]} continue
        $iterm getBBox
    }
}

# Vertical Metal4 wires of the plain nets, in buckets of 10 um along x
proc index_signal_wires {} {
    set ::signal_wires [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [info exists ::trunk_set([$net getName])]} continue
        lassign [wire_pieces $net] vertical long
        foreach wire $vertical {
            dict lappend ::signal_wires [expr {[lindex $wire 0] / 10000}] [concat $wire [list $net]]
        }
    }
}

proc signal_wires_at {x} {
    set wires {}
    for {set bucket [expr {($x - $::signal_clearance) / 10000}]} \
        {$bucket <= ($x + $::signal_clearance) / 10000} {incr bucket} {
        if {[dict exists $::signal_wires $bucket]} { lappend wires {*}[dict get $::signal_wires $bucket] }
    }
    return $wires
}

# Plain nets with a wire too close to a pin's columns
proc signal_wires_near {x_min x_max y_min y_max} {
    set nets {}
    foreach wire [concat [signal_wires_at $x_min] [signal_wires_at $x_max]] {
        lassign $wire x low high net
        if {$high < $y_min || $low > $y_max} continue
        if {$x > $x_min - $::signal_clearance && $x < $x_max + $::signal_clearance} { lappend nets $net }
    }
    return [lsort -unique $nets]
}

for {set round 1} {$round <= $trunk_pin_rounds} {incr round} {
    lassign [clock_network] trunk leaves
    array unset ::trunk_set
    set trunk_wires {}
    set failures {}
    foreach net $trunk {
        set ::trunk_set([$net getName]) 1
        lassign [wire_pieces $net] vertical long
        foreach wire $vertical { lappend trunk_wires [concat $wire [list $net]] }
        foreach piece $long { lappend failures [list $net $piece] }
    }
    puts "Trunk pins, round $round: [llength $failures] lower pieces against the trunk rule"
    if {![llength $failures]} break

    # The pin at either end of each piece, and a clear column for its cell
    index_rows
    index_signal_wires
    global_route -start_incremental
    set moved {}
    set reroute [dict create]
    foreach failure $failures {
        lassign $failure net piece
        lassign $piece x y x_end y_end
        # The via at a pin may sit a little beside the pin's shapes
        set pin "NULL"
        set nearest $pin_reach
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            foreach {px py} [list $x $y $x_end $y_end] {
                set dx [expr {max([$box xMin] - $px, $px - [$box xMax], 0)}]
                set dy [expr {max([$box yMin] - $py, $py - [$box yMax], 0)}]
                if {$dx + $dy <= $nearest} {
                    set nearest [expr {$dx + $dy}]
                    set pin $iterm
                }
            }
        }
        # A jog away from the pins is routed again, with the plain wires that stood in its way
        if {$pin eq "NULL"} {
            puts [format "Trunk pins: %s has a lower piece at (%.2f, %.2f) away from its pins, routed again" \
                [$net getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            dict set reroute [$net getName] $net
            set jog_left [expr {min($x, $x_end)}]
            set jog_right [expr {max($x, $x_end)}]
            foreach signal [signal_wires_near $jog_left $jog_right [expr {min($y, $y_end) - $jog_reach}] \
                                [expr {max($y, $y_end) + $jog_reach}]] {
                dict set reroute [$signal getName] $signal
            }
            lappend moved [$net getName]
            continue
        }
        set inst [$pin getInst]
        if {[$inst getName] in $moved || [[$inst getMaster] isBlock]} continue

        set inst_left [[$inst getBBox] xMin]
        set own_nets [lmap iterm [$inst getITerms] { $iterm getNet }]
        set others [lmap wire $trunk_wires {
            if {[lindex $wire 3] in $own_nets} continue
            lrange $wire 0 2
        }]

        # Trial places: whole sites either way, in the row's orientation or mirrored. A cell that failed again
        # after a move tries the mirrored one first, since its own nets' wires then pass over its pins.
        lassign [$inst getLocation] inst_x inst_y
        set orient [$inst getOrient]
        set mirrored [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
        set orients [expr {[info exists ::moves([$inst getName])] ? [list $mirrored $orient] : [list $orient $mirrored]}]
        set best ""
        foreach with_signals {1 0} {
            foreach trial_orient $orients {
                foreach steps $step_order {
                    if {$steps == 0 && $trial_orient eq $orient} continue
                    set shift [expr {$steps * $site_step}]
                    if {![sites_free $inst [expr {$inst_left + $shift}]]} continue
                    $inst setOrient $trial_orient
                    $inst setLocation [expr {$inst_x + $shift}] $inst_y
                    set clear 1
                    foreach box [trunk_pin_boxes $inst] {
                        if {![pin_clear [$box xMin] [$box xMax] [$box yMin] [$box yMax] $others $with_signals]} {
                            set clear 0
                        }
                    }
                    if {$clear} {
                        set best [list $trial_orient $shift]
                        break
                    }
                }
                if {$best ne ""} break
            }
            if {$best ne ""} break
        }
        # Without a clear place, the other trunk nets over its pins are routed again with its own
        if {$best eq ""} {
            $inst setOrient $orient
            $inst setLocation $inst_x $inst_y
            set blockers {}
            foreach wire $trunk_wires {
                lassign $wire wire_x low high wire_net
                if {$wire_net in $own_nets} continue
                foreach box [trunk_pin_boxes $inst] {
                    if {$high < [$box yMin] || $low > [$box yMax]} continue
                    if {$wire_x > [$box xMin] - $trunk_clearance && $wire_x < [$box xMax] + $trunk_clearance} {
                        dict set reroute [$wire_net getName] $wire_net
                        lappend blockers [$wire_net getName]
                    }
                }
            }
            foreach pin_net $own_nets {
                if {$pin_net ne "NULL" && [$pin_net getSigType] ni {POWER GROUND}} { dict set reroute [$pin_net getName] $pin_net }
            }
            lappend moved [$inst getName]
            puts "Trunk pins: no clear column within $trunk_pin_sites sites for [$inst getName], routed again with [lsort -unique $blockers]"
            continue
        }
        lassign $best trial_orient shift
        $inst setOrient $trial_orient
        $inst setLocation [expr {$inst_x + $shift}] $inst_y
        lappend moved [$inst getName]
        set ::moves([$inst getName]) 1
        puts [format "Trunk pins: %s moved by %.2f um, %s" [$inst getName] [expr {$shift / double($dbu)}] $trial_orient]

        # Its nets, and the plain wires over its trunk pins when no column clear of them was found
        foreach pin_net $own_nets {
            if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} continue
            dict set reroute [$pin_net getName] $pin_net
        }
        if {!$with_signals} {
            foreach box [trunk_pin_boxes $inst] {
                foreach signal [signal_wires_near [$box xMin] [$box xMax] [$box yMin] [$box yMax]] {
                    dict set reroute [$signal getName] $signal
                }
            }
        }
    }
    if {![llength $moved]} {
        global_route -end_incremental
        break
    }
    dict for {name net} $reroute {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "Trunk pins, round $round: [llength $moved] cells moved or nets rerouted, [dict size $reroute] nets rerouted in all"
    global_route -end_incremental
    detailed_route -output_drc $reports/5_4_route_drc_$round.rpt -verbose 0
}

check_placement
write_db $::env(OUTPUT_DB)
