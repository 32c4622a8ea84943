# Port registers beside their pins, before global placement
#
# Each data port's capture or launch register is placed on the row nearest its pin, against the core edge, and
# fixed there. Placed on timing alone, the PCS pin registers of the four-bank block sat 1.7 mm west of their pins,
# pulled by the FIFO and slicer logic, so the whole crossing was wire inside the port budget.

# The registers that a port's net reaches through buffers and inverters: an input's capture registers, an
# output's launch register. An input without any load is unread; it returns no register.
proc port_register_of {bterm} {
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    set registers {}
    for {set depth 0} {$depth < 4 && [llength $nets] && ![llength $registers]} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[string match sg13g2_*dfrbp* $master]} {
                    if {($input && $pin eq "D") || (!$input && $pin eq "Q")} { lappend registers $inst }
                } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
                    if {$input && $pin eq "A"} {
                        lappend next [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
                    } elseif {!$input && $pin in {X Y}} {
                        lappend next [[$inst findITerm A] getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $registers
}

proc place_port_registers {patterns} {
    set ::port_registers {}
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [expr {round($::site_width * [$block getDefUnits])}]
    set rows {}
    foreach row [$block getRows] { lappend rows $row }
    set taken {}
    set placed 0
    set missing {}

    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set wanted 0
        foreach pattern $patterns { if {[string match $pattern $name]} { set wanted 1 } }
        if {!$wanted || [$bterm getSigType] ne "SIGNAL"} continue
        set registers [port_register_of $bterm]
        if {[llength $registers] == 0} {
            if {[$bterm getIoType] ne "INPUT" || [llength [[$bterm getNet] getITerms]] > 0} { lappend missing $name }
            continue
        }
        set pin [[lindex [$bterm getBPins] 0] getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]

        foreach register $registers {
            set width [[$register getMaster] getWidth]
            # Rows by distance from the pin, and along each row from the core edge nearest the pin
            set side [expr {$pin_x <= [$core xMin] ? "west" : ($pin_x >= [$core xMax] ? "east" : "north")}]
            set candidates {}
            foreach row $rows {
                set box [$row getBBox]
                if {$side eq "north"} {
                    if {$pin_x < [$box xMin] || $pin_x > [$box xMax] - $width} continue
                    set x [expr {[$box xMin] + (($pin_x - [$box xMin]) / $site) * $site}]
                    set distance [expr {abs([$box yMax] - $pin_y)}]
                } elseif {$side eq "east"} {
                    if {[$box xMax] < [$core xMax]} continue
                    set x [expr {[$box xMin] + (([$box xMax] - $width - [$box xMin]) / $site) * $site}]
                    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
                } else {
                    if {[$box xMin] > [$core xMin]} continue
                    set x [$box xMin]
                    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
                }
                lappend candidates [list $distance $row $x]
            }
            # The first free site of each nearby row, walking away from the edge past registers already placed; the
            # nearest of them by row distance and walk together
            set best {}
            foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 39] {
                lassign $candidate distance row x
                set box [$row getBBox]
                set step [expr {$side eq "east" ? -1 : 1}]
                set start $x
                for {set tries 0} {$tries < 50} {incr tries} {
                    set blocker {}
                    foreach used $taken {
                        lassign $used used_row used_x used_width
                        if {$used_row eq $row && $x < $used_x + $used_width && $used_x < $x + $width} { set blocker $used }
                    }
                    if {![llength $blocker]} break
                    lassign $blocker used_row used_x used_width
                    set x [expr {$step < 0 ? $used_x - $width : $used_x + $used_width}]
                }
                if {[llength $blocker] || $x < [$box xMin] || $x + $width > [$box xMax]} continue
                set cost [expr {$distance + abs($x - $start)}]
                if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $row $x] }
            }
            set done [llength $best]
            if {$done} {
                lassign $best cost row x
                $register setOrient [$row getOrient]
                $register setLocation $x [[$row getBBox] yMin]
                $register setPlacementStatus FIRM
                lappend ::port_registers $register
                lappend taken [list $row $x $width]
                incr placed
            }
            if {!$done} { error "port registers: no free site near [$bterm getName] for [$register getName]" }
        }
    }
    puts "Port registers: $placed placed beside their pins"
    if {[llength $missing]} {
        puts "Port registers: no register on [llength $missing] ports ([lrange $missing 0 9])"
    }
}

# Once the placer has drawn their logic towards them, the registers go back to the legalizer like any other
# cell: fixed, they stopped the clock cells' padding from legalizing beside them.
proc release_port_registers {} {
    foreach register $::port_registers { $register setPlacementStatus PLACED }
}
