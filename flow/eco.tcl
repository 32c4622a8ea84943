# Functional ECO on a routed database
#
# ECO_PATCH comes from flow/eco_cones.py. Nothing but the new cells moves, and only nets whose pins changed are
# routed again.

set ::clock_tree_built 1
source flow/setup.tcl
source $::env(ECO_PATCH)

# With ECO_NETLIST only the logic changes, and the netlist is written. Applied to the placed database, whose
# netlist is the stitched one, this gives the reference that the routed ECO netlist is compared with.
set netlist_only [info exists ::env(ECO_NETLIST)]

set reports $::env(ECO_REPORTS)
file mkdir $reports
set stem [file rootname $::env(OUTPUT_DB)]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set site_step [expr {round($site_width * $dbu)}]

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# Timing of the start database, for the comparison at the end
if {!$netlist_only} {
    set_extraction_rules_file $kit_dir/IHP_rcx_patterns.rules
    extract_parasitics -for_timing
    set start_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set start_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

# A net of the routed database, from the first choice that still exists there
proc existing_net {choices} {
    global block
    foreach choice $choices {
        lassign $choice kind name pin
        switch $kind {
            pin {
                set inst [$block findInst $name]
                if {$inst eq "NULL"} continue
                set iterm [$inst findITerm $pin]
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
            }
            port {
                set bterm [$block findBTerm $name]
                if {$bterm ne "NULL"} { return [$bterm getNet] }
            }
        }
    }
    error "eco: none of {$choices} is in the routed database"
}

proc patch_net {reference} {
    global block
    if {[lindex $reference 0] eq "new"} {
        return [$block findNet [lindex $reference 1]]
    }
    return [existing_net $reference]
}

if {!$netlist_only} { global_route -start_incremental }

# New cells and their nets
set touched [dict create]
set added {}
foreach cell $eco_cells {
    lassign $cell name master output net_name inputs origin
    set net [odb::dbNet_create $block $net_name]
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    [$inst findITerm $output] connect $net
    dict set touched $net_name $net
    lappend added $name
}
foreach cell $eco_cells {
    lassign $cell name master output net_name inputs origin
    set inst [$block findInst $name]
    foreach input $inputs {
        lassign $input pin reference
        set net [patch_net $reference]
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] $net
    }
}

# Register pins onto the new logic
set released {}
foreach join $eco_joins {
    lassign $join kind name pin reference
    set new_net [patch_net $reference]
    if {$kind eq "pin"} {
        set iterm [[$block findInst $name] findITerm $pin]
        set old_net [$iterm getNet]
        $iterm disconnect
        $iterm connect $new_net
    } else {
        set bterm [$block findBTerm $name]
        set old_net [$bterm getNet]
        $bterm connect $new_net
    }
    lappend released $old_net
    dict set touched [$old_net getName] $old_net
    dict set touched [$new_net getName] $new_net
}

# Dead logic
# A net left without loads takes its driver with it, and that driver's inputs are looked at in turn. Registers,
# macros and the clock network stay whatever they drive.
set removed {}
set queue $released
while {[llength $queue]} {
    set queue [lassign $queue net]
    set loads [llength [$net getBTerms]]
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$loads || $driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$inst findITerm GCLK] ne "NULL" || [$net getSigType] eq "CLOCK"} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    lappend removed "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    foreach input $inputs {
        dict set touched [$input getName] $input
        lappend queue $input
    }
}

if {$netlist_only} {
    write_verilog -remove_cells $fill_cells $::env(ECO_NETLIST)
    puts "eco: [llength $added] cells added, [llength $removed] removed, netlist only"
    exit
}

# Cells by row, to find free sites
set clock_cells [dict create]
lassign [clock_network] trunk leaves
foreach clock_net [concat $trunk $leaves] {
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal]} { dict set clock_cells [[$iterm getInst] getName] 1 }
    }
}
set rows [dict create]
foreach row [$block getRows] {
    dict set rows [[$row getBBox] yMin] $row
}
set row_cells [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    dict lappend row_cells [[$inst getBBox] yMin] $inst
}

# Whether a span of a row holds only filler cells, or nothing, clear of the clock cells' padding. Returns the
# fillers in it, or "busy".
proc span_fillers {y x_min x_max} {
    global row_cells clock_cells fill_cells clock_cell_padding site_step
    set pad [expr {$clock_cell_padding * $site_step}]
    set fillers {}
    if {![dict exists $row_cells $y]} { return busy }
    foreach inst [dict get $row_cells $y] {
        if {$inst eq "NULL"} continue
        set box [$inst getBBox]
        set reach [expr {[dict exists $clock_cells [$inst getName]] ? $pad : 0}]
        if {[$box xMin] - $reach >= $x_max || [$box xMax] + $reach <= $x_min} continue
        if {[[$inst getMaster] getName] ni $fill_cells} { return busy }
        lappend fillers $inst
    }
    return $fillers
}

# Centre of the existing cells on a new cell's nets
proc target_point {inst} {
    set x_sum 0
    set y_sum 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
            lassign [$other_inst getLocation] x y
            incr x_sum $x
            incr y_sum $y
            incr count
        }
    }
    if {!$count} { error "eco: [$inst getName] has no placed neighbour" }
    return [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
}

# Placement
# Each cell takes the nearest run of sites that holds only fillers, or sites freed by the dead logic; the
# fillers there are removed, and the rows are filled again at the end.
set core [$block getCoreArea]
set eco_search_reach 30.0
set search_reach [expr {round($eco_search_reach * $dbu)}]
set displaced {}
# The patch lists each cell ahead of the cells that feed it, so the cells are placed from the far end of each
# cone, and every cell then finds the cells that feed it already in place.
# Puts a cell into the nearest run of free sites around a point, and returns the distance
proc place_near {inst target_x target_y} {
    global rows core search_reach site_step row_cells displaced eco_search_reach dbu
    set width [[$inst getMaster] getWidth]
    set best ""
    set best_cost 0
    dict for {y row} $rows {
        set dy [expr {abs($y - $target_y)}]
        if {$dy > $search_reach} continue
        set origin [[$row getBBox] xMin]
        set first [expr {max([$core xMin], $target_x - $search_reach)}]
        set first [expr {$origin + (($first - $origin + $site_step - 1) / $site_step) * $site_step}]
        for {set x $first} {$x + $width <= min([$core xMax], $target_x + $search_reach)} {incr x $site_step} {
            set cost [expr {abs($x - $target_x) + $dy}]
            if {$best ne "" && $cost >= $best_cost} continue
            set fillers [span_fillers $y $x [expr {$x + $width}]]
            if {$fillers eq "busy"} continue
            set best [list $x $y $row $fillers]
            set best_cost $cost
        }
    }
    if {$best eq ""} { error "eco: no free sites within $eco_search_reach um of [$inst getName]" }
    lassign $best x y row fillers
    foreach filler $fillers {
        lappend displaced "[$filler getName] [[$filler getMaster] getName]"
        set list [dict get $row_cells $y]
        dict set row_cells $y [lsearch -all -inline -not -exact $list $filler]
        odb::dbInst_destroy $filler
    }
    $inst setPlacementStatus PLACED
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend row_cells $y $inst
    puts [format "eco: %s (%s) at (%.2f, %.2f), %.2f um from its target, %d fillers removed" [$inst getName] \
        [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [expr {$best_cost / double($dbu)}] [llength $fillers]]
    return $best_cost
}

foreach name [lreverse $added] {
    set inst [$block findInst $name]
    lassign [target_point $inst] target_x target_y
    place_near $inst $target_x $target_y
}

# Drive strength
# The patch takes the smallest cells of synthesis. A new cell whose net spans more than 60 um takes the next
# size, because a size-1 NOR or NAND over a few hundred microns breaks the 0.8 ns slew limit.
set long_net [expr {round(60.0 * $dbu)}]
set resized {}
foreach name $added {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set x_values {}
        set y_values {}
        foreach other [[$iterm getNet] getITerms] {
            lassign [[$other getInst] getLocation] x y
            lappend x_values $x
            lappend y_values $y
        }
        set span [expr {[tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values] \
                      + [tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values]}]
        if {$span <= $long_net || ![regexp {^(.*)_1$} $master -> base]} continue
        set stronger [$db findMaster ${base}_2]
        if {$stronger eq "NULL" || [$stronger getWidth] > [[$inst getMaster] getWidth] + 6 * $site_step} continue
        # The larger cell takes the nearest free sites around its place, which may be its own
        set box [$inst getBBox]
        set y [$box yMin]
        dict set row_cells $y [lsearch -all -inline -not -exact [dict get $row_cells $y] $inst]
        $inst swapMaster $stronger
        place_near $inst [$box xMin] $y
        lappend resized "$name $master [$stronger getName] [format %.1f [expr {$span / double($dbu)}]]"
        puts "eco: $name from $master to [$stronger getName] for a net of [format %.1f [expr {$span / double($dbu)}]] um"
    }
}

# Routing of the touched nets
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 0
check_antennas -report_file $reports/eco_antennas.txt

# Fill and supplies
filler_placement -prefix ECO_FILLER_ $fill_cells
check_placement
global_connect

write_db $::env(OUTPUT_DB)
write_def $stem.def
write_verilog -remove_cells $fill_cells $stem.v
write_verilog -include_pwr_gnd $stem.pg.v

# Changes
set out [open $reports/eco_changes.txt w]
puts $out "added [llength $added]"
foreach name $added {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $out [format "  %s %s %.2f %.2f" $name [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts $out "removed [llength $removed]"
foreach line $removed { puts $out "  $line" }
puts $out "new cells sized up [llength $resized]"
foreach line $resized { puts $out "  $line" }
puts $out "fillers removed [llength $displaced]"
foreach line $displaced { puts $out "  $line" }
puts $out "nets rerouted [dict size $touched]"
foreach name [lsort [dict keys $touched]] { puts $out "  $name" }
close $out

# Reports on extracted wires
detailed_route -check_only -output_drc $reports/eco_final_drc.rpt
layout_check_wiring
extract_parasitics -for_timing
set out [open $reports/eco_timing.txt w]
puts $out [format "worst setup slack %.3f ns (start %.3f), worst hold slack %.3f ns (start %.3f)" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] $start_setup [sta::time_sta_ui [sta::worst_slack_cmd min]] $start_hold]
close $out
foreach name $added {
    report_checks -through [get_pins $name/*] -path_delay max -format end -digits 3 >> $reports/eco_timing.txt
    report_checks -through [get_pins $name/*] -path_delay min -format end -digits 3 >> $reports/eco_timing.txt
}
report_checks -through [get_pins [lmap name $added { string cat $name /* }]] -path_delay max -digits 3 >> $reports/eco_timing.txt
report_worst_slack -max -digits 3 > $reports/eco_slack.txt
report_worst_slack -min -digits 3 >> $reports/eco_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits.txt
