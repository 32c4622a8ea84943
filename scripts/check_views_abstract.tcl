# The abstract's outline, pins and obstructions against the routed layout

source flow/settings.tcl
source scripts/check_views_interface.tcl

set top rxdsp
set lef [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : "$::env(VIEWS_DIR)/$top.lef"}]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

proc um {dbu} { format %.3f [expr {$dbu / 1000.0}] }

proc box_text {box} {
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Edge of the die that a shape touches, or "inside"
proc edge_of {shape die} {
    lassign $shape layer x0 y0 x1 y1
    if {$x0 == [$die xMin]} { return west }
    if {$x1 == [$die xMax]} { return east }
    if {$y0 == [$die yMin]} { return south }
    if {$y1 == [$die yMax]} { return north }
    return inside
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(PNR_DIR)/6_final.def
read_lef -library $lef

set db [ord::get_db]
set block [ord::get_db_block]
set die [$block getDieArea]
set master [$db findMaster $top]
if {$master eq "NULL"} {
    puts "FAIL: $lef holds no macro $top"
    exit 1
}

# Outline
if {[$master getType] ne "BLOCK"} { fail "class [$master getType], not BLOCK" }
set outline [list [$master getWidth] [$master getHeight]]
set die_size [list [expr {[$die xMax] - [$die xMin]}] [expr {[$die yMax] - [$die yMin]}]]
if {[$die xMin] != 0 || [$die yMin] != 0} { fail "die does not start at the origin" }
if {$outline ne $die_size} { fail "size [lmap v $outline { um $v }] um, die [lmap v $die_size { um $v }] um" }
puts "outline [um [lindex $outline 0]] x [um [lindex $outline 1]] um, die [um [lindex $die_size 0]] x [um [lindex $die_size 1]] um"

# Pins
set layout_pins {}
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend shapes [box_text $box] }
    }
    dict set layout_pins [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
}
set abstract_pins {}
foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { lappend shapes [box_text $box] }
    }
    dict set abstract_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
}

set edges {}
dict for {name layout} $layout_pins {
    if {![dict exists $abstract_pins $name]} {
        fail "pin $name is in the layout, not in the abstract"
        continue
    }
    set abstract [dict get $abstract_pins $name]
    lassign $layout io type shapes
    if {[lrange $abstract 0 1] ne [list $io $type]} {
        fail "pin $name is [join [lrange $abstract 0 1] /] in the abstract, $io/$type in the layout"
    }
    if {[lindex $abstract 2] ne $shapes} {
        set first [lindex [lindex $abstract 2] 0]
        fail "pin $name: abstract [llength [lindex $abstract 2]] shapes from {$first}, layout [llength $shapes] from {[lindex $shapes 0]}"
    }

    # Signal pins against the interface's edge and layer
    if {$type ni {POWER GROUND}} {
        set group [interface_group $name]
        if {$group eq ""} {
            fail "pin $name is in no group of the interface"
            continue
        }
        foreach shape [lindex $abstract 2] {
            set edge [edge_of $shape $die]
            dict lappend edges $group,$edge,[lindex $shape 0] $name
            if {$edge ne [interface_field $group edge] || [lindex $shape 0] ne [interface_field $group layer]} {
                fail "pin $name is on the $edge edge in [lindex $shape 0], the interface puts it $group on the [interface_field $group edge] edge in [interface_field $group layer]"
            }
        }
    }
}
dict for {name abstract} $abstract_pins {
    if {![dict exists $layout_pins $name]} { fail "pin $name is in the abstract, not in the layout" }
}
puts "pins: [dict size $abstract_pins] in the abstract, [dict size $layout_pins] in the layout"
dict for {key names} $edges {
    lassign [split $key ,] group edge layer
    puts [format "  %-9s %-6s %-7s %3d pins" $group $edge $layer [llength $names]]
}

# Routing layers in use: wires, special wires, and the pins and obstructions of every placed cell
set used {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} { dict set used [[$box getTechLayer] getName] 1 }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL"} { dict set used [$layer getName] 1 }
    }
}
set masters {}
foreach inst [$block getInsts] { dict set masters [[$inst getMaster] getName] [$inst getMaster] }
dict for {name cell} $masters {
    set boxes [$cell getObstructions]
    foreach mterm [$cell getMTerms] {
        foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
    }
    foreach box $boxes {
        if {[$box getTechLayer] ne "NULL"} { dict set used [[$box getTechLayer] getName] 1 }
    }
}
set used_routing {}
foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [dict exists $used [$layer getName]]} { lappend used_routing [$layer getName] }
}

# Obstructions: each routing layer in use blocked over the whole die, and nothing else
set die_box [list 0 0 {*}$die_size]
set blocked {}
foreach box [$master getObstructions] {
    set shape [box_text $box]
    set layer [lindex $shape 0]
    if {[[$box getTechLayer] getType] ne "ROUTING"} {
        fail "obstruction on $layer, which is no routing layer"
    } elseif {[lrange $shape 1 end] ne $die_box} {
        fail "obstruction on $layer covers [lmap v [lrange $shape 1 end] { um $v }] um, not the die"
    }
    dict lappend blocked $layer [lrange $shape 1 end]
}
foreach layer $used_routing {
    if {![dict exists $blocked $layer]} { fail "$layer is in use in the layout and not blocked in the abstract" }
}
dict for {layer boxes} $blocked {
    if {$layer ni $used_routing} { fail "$layer is blocked in the abstract but unused in the layout" }
    if {[llength $boxes] != 1} { fail "$layer has [llength $boxes] obstructions" }
}
puts "routing layers in use: $used_routing"
puts "blocked over the die: [dict keys $blocked]"

if {$failures} {
    puts "FAIL: $lef: $failures differences from the layout"
    exit 1
}
puts "PASS: $lef matches the layout (outline, [dict size $abstract_pins] pins, [dict size $blocked] obstructions)"
