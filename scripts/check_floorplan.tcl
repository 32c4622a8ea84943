# Placed design against the floorplan and scan targets (openroad, from the project root)

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set def_file [setting DEF build/pnr/2_place.def]
set tail_banks [setting TAIL_BANKS 3]
set failures 0

proc result {check figure target pass} {
    puts [format "%-28s %-30s %-30s %s" $check $figure $target [expr {$pass ? "pass" : "FAIL"}]]
    if {!$pass} {
        incr ::failures
    }
}

# Flow settings and views
if {![info exists ::env(KIT_DIR)]} {
    set ::env(KIT_DIR) $::env(FLOW_HOME)/platforms/ihp-sg13g2
}
source flow/settings.tcl
foreach file [list $tech_lef $cell_lef $sram_lef $def_file] {
    if {![file exists $file]} {
        puts "missing $file"
        exit 1
    }
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
    expr {double($value) / $::dbu}
}

puts [format "%-28s %-30s %-30s %s" check figure target result]

# Outline
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
result outline [format "%.1f x %.1f um, %.3f:1" $die_width $die_height $aspect] "$die_aspect:1 within 2%" \
    [expr {abs($aspect / $die_aspect - 1) <= 0.02}]
if {[llength $frozen_die]} {
    lassign $frozen_die frozen_width frozen_height
    result "frozen outline" [format "%.2f x %.2f um" $die_width $die_height] "$frozen_width x $frozen_height um" \
        [expr {abs($die_width - $frozen_width) < 0.01 && abs($die_height - $frozen_height) < 0.01}]
}

# Instances by kind
set macros {}
set cells {}
set cell_area 0.0
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock]} {
        lappend macros $instance
    } elseif {![string match *fill* [$master getName]] && ![string match *decap* [$master getName]]} {
        lappend cells $instance
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set macro_area 0.0
foreach macro $macros {
    set box [$macro getBBox]
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}

# Utilization
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
result utilization [format "%.3f" $utilization] [format "%.2f +- 0.05" $target_utilization] \
    [expr {abs($utilization - $target_utilization) <= 0.05}]

# Macros
set expected_macros [list u_tx_history.u_hist_ram.u_macro]
for {set bank 0} {$bank < $tail_banks} {incr bank} {
    lappend expected_macros "g_bank\[$bank\].u_bank.u_coef_ram.u_macro" "g_bank\[$bank\].u_bank.u_acc_ram.u_macro"
}
set macro_by_name {}
foreach macro $macros {
    dict set macro_by_name [string map {\\ {}} [$macro getName]] $macro
}
set missing {}
foreach name $expected_macros {
    if {![dict exists $macro_by_name $name]} {
        lappend missing $name
    }
}
result "macro count" "[llength $macros] ([llength $missing] missing)" "[llength $expected_macros] by instance name" \
    [expr {[llength $macros] == [llength $expected_macros] && ![llength $missing]}]

set unplaced {}
set turned {}
set outside {}
foreach macro $macros {
    set name [string map {\\ {}} [$macro getName]]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend unplaced $name
    }
    if {[$macro getOrient] ni {R0 MX}} {
        lappend turned "$name [$macro getOrient]"
    }
    set box [$macro getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [format "%s at %.2f %.2f %.2f %.2f" $name [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
result "macros fixed" "[llength $unplaced] not fixed" "every macro FIXED" [expr {![llength $unplaced]}]
result "macro orientation" "[llength $turned] other" "R0 or MX" [expr {![llength $turned]}]
result "macros in core" "[llength $outside] outside" "inside the core" [expr {![llength $outside]}]
foreach item [concat $unplaced $turned $outside] {
    puts "    $item"
}

# Keep-outs
# No standard cell may stand within the flow's halo of a macro. The check grows each macro by that
# halo, so it holds whether the halo is declared on the instance or drawn as blockages.
set halo [expr {round($macro_halo * $dbu)}]
set kept_out {}
foreach macro $macros {
    set box [$macro getBBox]
    lappend kept_out [list [string map {\\ {}} [$macro getName]] \
        [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# Macros may stand back to back, as the accumulator and history SRAMs do along the center line, but
# never overlap.
set macro_clashes 0
foreach first $kept_out {
    foreach second $kept_out {
        if {[lindex $first 0] >= [lindex $second 0]} continue
        lassign [lrange $first 5 8] x0 y0 x1 y1
        lassign [lrange $second 5 8] u0 v0 u1 v1
        if {$u0 < $x1 && $u1 > $x0 && $v0 < $y1 && $v1 > $y0} {
            incr macro_clashes
            puts "    [lindex $first 0] overlaps [lindex $second 0]"
        }
    }
}
result "macro overlap" "$macro_clashes overlapping pairs" "none" [expr {$macro_clashes == 0}]

set intruders 0
foreach cell $cells {
    set box [$cell getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach zone $kept_out {
        lassign $zone name u0 v0 u1 v1
        if {$x0 < $u1 && $x1 > $u0 && $y0 < $v1 && $y1 > $v0} {
            if {$intruders < 5} {
                puts "    [string map {\\ {}} [$cell getName]] in the halo of $name"
            }
            incr intruders
        }
    }
}
result "macro keep-outs" "$intruders cells inside" "no cell within ${macro_halo} um" [expr {$intruders == 0}]

# Macro pins face their own logic
# The pins of this SRAM sit on one long edge. The owner's cells must lie on that side of the macro.
proc owner_centre {prefix} {
    set sum 0.0
    set count 0
    foreach cell $::cells {
        if {[string first $prefix [string map {\\ {}} [$cell getName]]] != 0} continue
        set box [$cell getBBox]
        set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    if {!$count} {
        return ""
    }
    return [expr {$sum / $count}]
}

set wrong_facing {}
foreach name [dict keys $macro_by_name] {
    set macro [dict get $macro_by_name $name]
    regsub {\.u_(coef|acc|hist)_ram\.u_macro$} $name {.} prefix
    set box [$macro getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set pin_sum 0.0
    set pin_count 0
    foreach iterm [$macro getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        set pin_box [$iterm getBBox]
        set pin_sum [expr {$pin_sum + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
        incr pin_count
    }
    set owner [owner_centre $prefix]
    if {!$pin_count || $owner eq ""} {
        lappend wrong_facing "$name (no pins or no owner cells)"
        continue
    }
    set pins_up [expr {$pin_sum / $pin_count > $middle}]
    set owner_up [expr {$owner > $middle}]
    if {$pins_up != $owner_up} {
        lappend wrong_facing "$name [$macro getOrient]"
    }
}
result "macro pins" "[llength $wrong_facing] facing away" "toward the owner's logic" [expr {![llength $wrong_facing]}]
foreach item $wrong_facing {
    puts "    $item"
}

# Coefficient SRAMs at the outer edge, accumulator SRAMs toward the center line
# A bank alone in its column (the last one at an odd count) spans the whole column height between its two
# macros, so only banks that share a column are held to the order.
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
set inverted {}
for {set bank 0} {$bank < $tail_banks} {incr bank} {
    if {($bank ^ 1) >= $tail_banks} continue
    set distances {}
    foreach kind {coef acc} {
        set name "g_bank\[$bank\].u_bank.u_${kind}_ram.u_macro"
        if {![dict exists $macro_by_name $name]} continue
        set box [[dict get $macro_by_name $name] getBBox]
        lappend distances [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $core_middle)}]
    }
    if {[llength $distances] == 2 && [lindex $distances 0] <= [lindex $distances 1]} {
        lappend inverted "bank $bank"
    }
}
result "bank macro order" "[llength $inverted] inverted" "coefficients outside" [expr {![llength $inverted]}]

# Columns
# The core is cut at the west edge of each macro column, and each slice's free area (core less macros
# and halos) is held to the starting utilization plus the room that repair takes.
set column_edges {}
foreach zone $kept_out {
    set edge [lindex $zone 5]
    if {![llength [lsearch -all -inline -integer $column_edges $edge]]} {
        lappend column_edges $edge
    }
}
set slices [list [$core xMin]]
foreach edge [lsort -integer $column_edges] {
    if {$edge - [lindex $slices end] > $halo} {
        lappend slices $edge
    }
}
lappend slices [$core xMax]
set slice_limit [expr {$target_utilization + 0.15}]
foreach left [lrange $slices 0 end-1] right [lrange $slices 1 end] {
    set free [expr {[um [expr {$right - $left}]] * [um [$core dy]]}]
    foreach zone $kept_out {
        lassign $zone name u0 v0 u1 v1
        set overlap [expr {min($u1, $right, [$core xMax]) - max($u0, $left, [$core xMin])}]
        set height [expr {min($v1, [$core yMax]) - max($v0, [$core yMin])}]
        if {$overlap > 0 && $height > 0} {
            set free [expr {$free - [um $overlap] * [um $height]}]
        }
    }
    set used 0.0
    foreach cell $cells {
        set box [$cell getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$centre >= $left && $centre < $right} {
            set used [expr {$used + [um [$box getDX]] * [um [$box getDY]]}]
        }
    }
    set share [expr {$free > 0 ? $used / $free : 1.0}]
    result [format "slice %.0f-%.0f um" [um [expr {$left - [$core xMin]}]] [um [expr {$right - [$core xMin]}]]] \
        [format "%.3f of the free area" $share] [format "at most %.2f" $slice_limit] [expr {$share <= $slice_limit}]
}

# Ports
# AFE pins sit at mid-height on the west edge, PCS pins on the east edge, and everything else on the
# north edge over the west column, since the macros take the rest of it.
set west_column_end [expr {[llength $column_edges] ? [tcl::mathfunc::min {*}$column_edges] : [$die xMax]}]
set signal_layer_names {}
lassign [split $signal_layers -] lowest_layer highest_layer
set in_range 0
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getName] eq $lowest_layer} {
        set in_range 1
    }
    if {$in_range && [$layer getType] eq "ROUTING"} {
        lappend signal_layer_names [$layer getName]
    }
    if {[$layer getName] eq $highest_layer} {
        set in_range 0
    }
}
set tolerance [expr {$dbu / 2}]
set misplaced {}
set wrong_layer {}
set supply_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend supply_pins "$name [[$box getTechLayer] getName]"
            }
        }
        continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge inside
    if {[$box xMin] - [$die xMin] <= $tolerance} {
        set edge west
    } elseif {[$die xMax] - [$box xMax] <= $tolerance} {
        set edge east
    } elseif {[$die yMax] - [$box yMax] <= $tolerance} {
        set edge north
    } elseif {[$box yMin] - [$die yMin] <= $tolerance} {
        set edge south
    }
    switch -glob -- $name {
        afe_* {
            set third [expr {[$die dy] / 3}]
            set good [expr {$edge eq "west" && $y >= [$die yMin] + $third && $y <= [$die yMax] - $third}]
            set want "west, middle third"
        }
        pcs_* {
            set good [expr {$edge eq "east"}]
            set want east
        }
        default {
            set good [expr {$edge eq "north" && $x < $west_column_end}]
            set want "north, west column"
        }
    }
    if {!$good} {
        lappend misplaced "$name: $edge at [format %.1f [um [expr {$x - [$die xMin]}]]], [format %.1f [um [expr {$y - [$die yMin]}]]] um, want $want"
    }
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            set layer [[$pin_box getTechLayer] getName]
            if {$layer ni $signal_layer_names} {
                lappend wrong_layer "$name $layer"
            }
        }
    }
}
result "port edges" "[llength $misplaced] misplaced" "AFE west, PCS east, rest north" [expr {![llength $misplaced]}]
foreach item [lrange $misplaced 0 9] {
    puts "    $item"
}
result "port layers" "[llength $wrong_layer] off range" $signal_layers [expr {![llength $wrong_layer]}]
foreach item [lrange $wrong_layer 0 9] {
    puts "    $item"
}
# Port registers beside their pins
# Where the settings fix the data ports' registers beside their pins, each must lie within the reach of its pin,
# found through the port buffers that repair adds.
source flow/port_registers.tcl
if {[llength $port_register_ports]} {
    set far {}
    set checked 0
    set unread 0
    foreach bterm [$block getBTerms] {
        set wanted 0
        foreach pattern $port_register_ports { if {[string match $pattern [$bterm getName]]} { set wanted 1 } }
        if {!$wanted} continue
        incr checked
        set pin [$bterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set registers [port_register_of $bterm]
        if {![llength $registers]} {
            if {[$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} {
                incr unread
            } else {
                lappend far "[$bterm getName]: no register"
            }
            continue
        }
        foreach register $registers {
            set box [$register getBBox]
            set dx [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
            set dy [expr {max(0, [$box yMin] - $y, $y - [$box yMax])}]
            set distance [um [expr {$dx + $dy}]]
            if {$distance > $port_register_reach} {
                lappend far [format "%s: %s %.1f um from its pin" [$bterm getName] [string map {\\ {}} [$register getName]] $distance]
            }
        }
    }
    result "port registers" "[llength $far] of $checked ports far ($unread unread)" "within $port_register_reach um of the pin" \
        [expr {$checked > 0 && ![llength $far]}]
    foreach item [lrange $far 0 9] {
        puts "    $item"
    }
} else {
    puts [format "%-28s %-30s %-30s %s" "port registers" "-" "not set for this design" "not judged"]
}
set supply_layers [lsort -unique [lmap pin $supply_pins { lindex $pin 1 }]]
result "supply pins" [expr {[llength $supply_pins] ? $supply_layers : "none"}] TopMetal2 \
    [expr {[llength $supply_pins] && $supply_layers eq "TopMetal2"}]

# Routing layers
result "signal layers" $signal_layers Metal2-Metal5 [expr {$signal_layers eq "Metal2-Metal5"}]
result "clock layers" $clock_layers Metal2-Metal5 [expr {$clock_layers eq "Metal2-Metal5"}]
set routed_layers {}
set definition [open $def_file]
set in_nets 0
while {[gets $definition line] >= 0} {
    if {[regexp {^\s*NETS\s} $line]} {
        set in_nets 1
    } elseif {[regexp {^\s*END NETS} $line]} {
        break
    } elseif {$in_nets} {
        foreach {-> layer} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)} $line] {
            dict set routed_layers $layer 1
        }
    }
}
close $definition
set allowed_wires [concat Metal1 $signal_layer_names]
set stray {}
foreach layer [dict keys $routed_layers] {
    if {$layer ni $allowed_wires} {
        lappend stray $layer
    }
}
result "signal wires" [expr {[dict size $routed_layers] ? [lsort [dict keys $routed_layers]] : "not routed"}] \
    "Metal1 to $highest_layer" [expr {![llength $stray]}]

# Scan flops and enable
set plain_flops {}
set scan_flops {}
foreach cell $cells {
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        lappend scan_flops $cell
    } elseif {[string match sg13g2_df* $master]} {
        lappend plain_flops [string map {\\ {}} [$cell getName]]
    }
}
result "scan flops" "[llength $scan_flops] scan, [llength $plain_flops] plain" "every flop a scan flop" \
    [expr {[llength $scan_flops] && ![llength $plain_flops]}]

# Loads of a net through buffers and inverters, as {iterm object inverted} or {port name inverted}
proc loads_through_buffers {net} {
    set found {}
    set pending [list $net 0]
    while {[llength $pending]} {
        set pending [lassign $pending current inverted]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set instance [$iterm getInst]
            set master [[$instance getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                set next [[$instance findITerm X] getNet]
                if {$next ne "NULL"} {
                    lappend pending $next $inverted
                }
            } elseif {[string match sg13g2_inv_* $master]} {
                set next [[$instance findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend pending $next [expr {!$inverted}]
                }
            } else {
                lappend found [list iterm $iterm $inverted]
            }
        }
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName] $inverted]
            }
        }
    }
    return $found
}

set enable_port [$block findBTerm $scan_enable_port]
set enabled {}
if {$enable_port ne "NULL" && [$enable_port getNet] ne "NULL"} {
    foreach load [loads_through_buffers [$enable_port getNet]] {
        lassign $load kind iterm inverted
        if {$kind eq "iterm" && !$inverted && [[$iterm getMTerm] getName] eq "SCE"} {
            dict set enabled [$iterm getInst] 1
        }
    }
}
set scan_enable_pins 0
set unreached 0
foreach cell $cells {
    if {[$cell findITerm SCE] eq "NULL"} continue
    incr scan_enable_pins
    if {![dict exists $enabled $cell]} {
        incr unreached
    }
}
result "scan enable" "$unreached of $scan_enable_pins SCE pins apart" "every SCE on $scan_enable_port" \
    [expr {$scan_enable_pins && !$unreached}]

# Synchronizer first stages feed their second stage and nothing else, scan path included. A flop
# may hold its own output on its scan input until the chains are stitched.
set loose_stages {}
foreach cell $scan_flops {
    set name [string map {\\ {}} [$cell getName]]
    if {![string match *stage1* $name]} continue
    # The partner is the first flop whose data input the stage drives; synthesis may name it after the
    # synchronizer's output port rather than after its register.
    set partner ""
    set owners {}
    set strangers {}
    foreach output {Q Q_N} {
        set iterm [$cell findITerm $output]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        foreach load [loads_through_buffers [$iterm getNet]] {
            lassign $load kind object
            if {$kind eq "port"} {
                lappend strangers $object
                continue
            }
            set owner [string map {\\ {}} [[$object getInst] getName]]
            if {$owner eq $name} continue
            if {$partner eq "" && [[$object getMTerm] getName] eq "D" &&
                [string match sg13g2_*df* [[[$object getInst] getMaster] getName]]} {
                set partner $owner
            }
            lappend owners $owner
        }
    }
    foreach owner $owners {
        if {$owner ne $partner} { lappend strangers $owner }
    }
    if {[llength $strangers]} {
        lappend loose_stages "$name -> [lindex $strangers 0]"
    }
}
result "synchronizer stages" "[llength $loose_stages] with other loads" "stage1 feeds only stage2" [expr {![llength $loose_stages]}]
foreach item [lrange $loose_stages 0 9] {
    puts "    $item"
}

# Scan chains
# Each chain runs from scan_in[i] through scan flops (SCD in, Q out) and lockup latches to scan_out[i].
set chain_count 16
set stitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port ne "NULL" && [$port getNet] ne "NULL" && [llength [[$port getNet] getITerms]]} {
        set stitched 1
    }
}
if {!$stitched} {
    puts [format "%-28s %-30s %-30s %s" "scan chains" "not stitched yet" "$chain_count chains within one flop" "not judged"]
} else {
    set lengths {}
    set visited {}
    set broken {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
        set length 0
        set ends {}
        while {$net ne "NULL"} {
            set next {}
            set ends {}
            foreach load [loads_through_buffers $net] {
                lassign $load kind object
                if {$kind eq "port"} {
                    lappend ends $object
                    continue
                }
                set instance [$object getInst]
                set pin [[$object getMTerm] getName]
                set master [[$instance getMaster] getName]
                if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dl* $master])} {
                    lappend next $instance
                }
            }
            if {[llength $next] != 1 || [dict exists $visited [lindex $next 0]]} {
                if {[llength $next] > 1} {
                    lappend broken "chain $chain forks after $length flops"
                }
                break
            }
            set instance [lindex $next 0]
            dict set visited $instance 1
            if {[string match sg13g2_sdf* [[$instance getMaster] getName]]} {
                incr length
            }
            set net [[$instance findITerm Q] getNet]
        }
        if {"scan_out\[$chain\]" ni $ends} {
            lappend broken "chain $chain ends at [expr {[llength $ends] ? [join $ends] : "no port"}] after $length flops"
        }
        lappend lengths $length
    }
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    set total [tcl::mathop::+ {*}$lengths]
    result "scan chains" "[llength $broken] broken" "$chain_count from scan_in to scan_out" [expr {![llength $broken]}]
    foreach item $broken {
        puts "    $item"
    }
    result "chain balance" "[tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops" "within one flop" [expr {$spread <= 1}]
    result "chain coverage" "$total of [llength $scan_flops] flops" "every scan flop once" [expr {$total == [llength $scan_flops]}]
}

if {$failures} {
    puts "check_floorplan: FAIL ($failures)"
    exit 1
}
puts "check_floorplan: PASS"
exit 0
