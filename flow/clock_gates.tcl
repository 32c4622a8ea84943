# Clock gates split by band, after global placement
#
# Synthesis gives each enable one clock gate, and the placer puts it near its registers, with its own subtree
# behind it once the tree is built. The macro walls split the bank columns into bands that meet only through the
# west column, so a gate whose registers lie in several bands keeps those of the band that holds most of them,
# and each other band gets a copy in the middle of its registers, with the same clock, enable and test enable.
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
