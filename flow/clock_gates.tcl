# Clock gate splitting
#
# Synthesis gives each enable one clock gate, and the placer puts it near its registers, with its own subtree
# behind it once the tree is built. Two cases split a gate into copies that share its clock, enable and test
# enable.
#
# By band, after global placement: the macro walls split the bank columns into bands that meet only through the
# west column, so a gate whose registers lie in several bands keeps those of the band that holds most of them,
# and each other band gets a copy in the middle of its registers.
#
# At the leaves, before the tree is built: a register behind a gate parts from an ungated neighbour high up in
# the tree, and the derates then count on a nanosecond of clock path that the two do not share. Where the gate's
# registers start or end paths that have little slack with ideal clocks, the gate is split into copies that each
# drive one cluster of nearby registers, so that the tree runs ungated down to the gates and the split comes
# at the last level.
#
# Nested gates are split first, so that their copies count as sinks of the gate above them.

# Bands
# Everything west of the macros is the west column. East of it, macros with the same west edge form a column,
# and a point's band in it is the number of macros below the point.
proc find_bands {} {
    set ::band_columns [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend ::band_columns [$box xMin] [$box yMax]
    }
    if {[dict size $::band_columns] == 0} { error "clock gates: no macros, so no bands" }
    set ::band_column_edges [lsort -integer [dict keys $::band_columns]]
    set ::west_edge [lindex $::band_column_edges 0]
}

proc band_of {x y} {
    if {$x < $::west_edge} { return west }
    set column $::west_edge
    foreach edge $::band_column_edges {
        if {$x >= $edge} { set column $edge }
    }
    set below 0
    foreach top [dict get $::band_columns $column] {
        if {$top <= $y} { incr below }
    }
    return $column/$below
}

# Sinks of a gate as {iterm x y}
proc gate_sinks {gate} {
    set sinks {}
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} { return {} }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $sinks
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

# Gates, deepest first
proc gates_by_depth {} {
    set gates {}
    set gate_of_net [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::clock_gate_cell} continue
        lappend gates $inst
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} { dict set gate_of_net [$net getId] $inst }
    }
    set ordered {}
    foreach gate $gates {
        set depth 0
        set net [[$gate findITerm CLK] getNet]
        while {$net ne "NULL" && [dict exists $gate_of_net [$net getId]] && $depth < 16} {
            incr depth
            set net [[[dict get $gate_of_net [$net getId]] findITerm CLK] getNet]
        }
        lappend ordered [list $gate $depth]
    }
    return [lmap entry [lsort -integer -decreasing -index 1 $ordered] { lindex $entry 0 }]
}

# Splits a gate into groups of {iterm x y}: the first group stays on the gate, which moves to its middle
proc split_gate {gate groups suffix} {
    set block [ord::get_db_block]
    set master [$gate getMaster]
    set name [$gate getName]
    set out_net [[$gate findITerm GCLK] getNet]
    place_at $gate [centre_of [lindex $groups 0]]
    set number 0
    foreach group [lrange $groups 1 end] {
        incr number
        set copy [odb::dbInst_create $block $master "${name}_$suffix$number"]
        foreach pin {CLK GATE SCE} {
            set pin_net [[$gate findITerm $pin] getNet]
            if {$pin_net ne "NULL"} { [$copy findITerm $pin] connect $pin_net }
        }
        set net [odb::dbNet_create $block "[$out_net getName]_$suffix$number"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach item $group {
            set iterm [lindex $item 0]
            $iterm disconnect
            $iterm connect $net
        }
        place_at $copy [centre_of $group]
    }
    return $number
}

proc split_gates_by_band {} {
    find_bands
    set gates [gates_by_depth]
    set split 0
    set copies 0
    foreach gate $gates {
        set groups [dict create]
        foreach item [gate_sinks $gate] {
            dict lappend groups [band_of [lindex $item 1] [lindex $item 2]] $item
        }
        if {[dict size $groups] < 2} continue
        set ordered [lsort -command {apply {{a b} { expr {[llength $b] - [llength $a]} }}} [dict values $groups]]
        incr copies [split_gate $gate $ordered band]
        incr split
    }
    puts "Clock gates: $split of [llength $gates] gates span more than one band and got $copies copies"
}

# Worst setup slack at the data inputs and outputs of a gate's registers, with the timing at hand
proc gate_register_slack {gate} {
    set worst 1e9
    foreach item [gate_sinks $gate] {
        set inst [[lindex $item 0] getInst]
        if {[[$inst getMaster] getName] eq $::clock_gate_cell} continue
        foreach pin_name {D Q} {
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL"} continue
            set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
            if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
        }
    }
    return $worst
}

proc split_critical_gates {slack_limit cluster_size} {
    set gates [gates_by_depth]
    set split 0
    set copies 0
    foreach gate $gates {
        if {[gate_register_slack $gate] >= $slack_limit} continue
        set sinks [gate_sinks $gate]
        if {[llength $sinks] <= $cluster_size} continue
        incr copies [split_gate $gate [cluster_sinks $sinks $cluster_size] leaf]
        incr split
    }
    puts "Clock gates: $split of [llength $gates] gates end or start paths under $slack_limit ns and got $copies leaf copies"
}
