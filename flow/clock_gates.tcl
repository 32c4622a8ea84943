# Clock gates at the leaf level, after global placement
#
# Synthesis gives each enable one clock gate, however many registers it gates (up to 768 in a bank's lanes),
# so the tree builder would build a whole subtree behind each gate. Here every gate with more than
# $clock_gate_sinks sinks is split into copies that share its clock, enable and test enable, and each copy
# drives one cluster of at most $clock_gate_sinks nearby sinks. The tree then runs ungated down to the gates,
# and each gate drives one leaf net. Clusters come from halving the sinks' bounding box along its longer
# side until each holds few enough sinks. Nested gates are split first, so that their copies count as sinks
# of the gate above them.

set block [ord::get_db_block]

proc gate_sinks {gate} {
    set sinks {}
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} { return {} }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    return $sinks
}

proc sink_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Halves a list of {iterm x y} along the longer side of its box until each part holds at most $limit
proc cluster_sinks {items limit} {
    if {[llength $items] <= $limit} { return [list $items] }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$dx >= $dy ? 1 : 2}]
    set sorted [lsort -integer -index $index $items]
    # Parts of whole clusters where the count allows, so that few clusters are left half empty
    set parts [expr {([llength $items] + $limit - 1) / $limit}]
    set half [expr {(($parts + 1) / 2) * [llength $items] / $parts}]
    return [concat [cluster_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [cluster_sinks [lrange $sorted $half end] $limit]]
}

proc centre_of {items} {
    set x 0
    set y 0
    foreach item $items {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
    }
    return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

proc place_at {inst point} {
    lassign $point x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Gates in order of depth, deepest first
set cg_gates {}
foreach cg_inst [$block getInsts] {
    if {[[$cg_inst getMaster] getName] eq $clock_gate_cell} { lappend cg_gates $cg_inst }
}
set cg_gate_of_net [dict create]
foreach cg_gate $cg_gates {
    set cg_net [[$cg_gate findITerm GCLK] getNet]
    if {$cg_net ne "NULL"} { dict set cg_gate_of_net [$cg_net getId] $cg_gate }
}
proc gate_depth {gate} {
    upvar cg_gate_of_net cg_gate_of_net
    set depth 0
    set net [[$gate findITerm CLK] getNet]
    while {$net ne "NULL" && [dict exists $cg_gate_of_net [$net getId]] && $depth < 16} {
        incr depth
        set net [[[dict get $cg_gate_of_net [$net getId]] findITerm CLK] getNet]
    }
    return $depth
}
set cg_ordered [lsort -integer -decreasing -index 1 [lmap cg_gate $cg_gates { list $cg_gate [gate_depth $cg_gate] }]]

set cg_split 0
set cg_copies 0
foreach cg_entry $cg_ordered {
    set cg_gate [lindex $cg_entry 0]
    set cg_sinks [gate_sinks $cg_gate]
    if {[llength $cg_sinks] <= $clock_gate_sinks} continue
    set cg_items [lmap cg_sink $cg_sinks { concat [list $cg_sink] [sink_point $cg_sink] }]
    set cg_clusters [cluster_sinks $cg_items $clock_gate_sinks]
    set cg_master [$cg_gate getMaster]
    set cg_name [$cg_gate getName]
    set cg_out_net [[$cg_gate findITerm GCLK] getNet]
    # The first cluster stays on the gate itself, which moves to its middle
    place_at $cg_gate [centre_of [lindex $cg_clusters 0]]
    set cg_number 0
    foreach cg_cluster [lrange $cg_clusters 1 end] {
        incr cg_number
        set cg_copy [odb::dbInst_create $block $cg_master "${cg_name}_leaf$cg_number"]
        foreach cg_pin {CLK GATE SCE} {
            set cg_pin_net [[$cg_gate findITerm $cg_pin] getNet]
            if {$cg_pin_net ne "NULL"} { [$cg_copy findITerm $cg_pin] connect $cg_pin_net }
        }
        set cg_net [odb::dbNet_create $block "[$cg_out_net getName]_leaf$cg_number"]
        $cg_net setSigType CLOCK
        [$cg_copy findITerm GCLK] connect $cg_net
        foreach cg_item $cg_cluster {
            set cg_iterm [lindex $cg_item 0]
            $cg_iterm disconnect
            $cg_iterm connect $cg_net
        }
        place_at $cg_copy [centre_of $cg_cluster]
        incr cg_copies
    }
    incr cg_split
}
puts "Clock gates: $cg_split of [llength $cg_gates] gates split into $cg_copies more copies, at most $clock_gate_sinks sinks each"
