# Clock trunk and leaf routing of a routed design (openroad, from the project root)

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set def_file    [setting DEF build/pnr/6_final.def]
set report_file [setting REPORT build/check_clock_tree.rpt]
set clock_ports [setting CLOCK_PORTS {dsp_clk cfg_clk}]

# Routing rules
set trunk_layers {Metal4 Metal5}
set leaf_layers  {Metal2 Metal3}
set access_layer Metal1
set trunk_width_factor 2
# Longest piece of metal that still counts as a via landing. A stack from a cell pin up to Metal4 leaves a few
# tenths of a micron on each lower layer, and the router's tapered ends at pins are as short, so a longer piece
# is routing. Every net may also hold this much lower-layer metal per pin in total, to catch a staircase of
# short pieces.
set landing_length 1.0
# The router narrows a non-default wire to the layer's own width inside a box of three pitches around each
# cell pin that it reaches. Such tapers are accepted up to this length.
set taper_length 4.0

# Clock network cells
# Latch enables count as register clock pins, for the scan lockup latches
set register_clock_pins {CLK GATE GATE_N}
set macro_clock_pins    {A_CLK}
set gate_input  CLK
set gate_output GCLK

# Report
set report_lines {}
proc say {line} {
    puts $line
    lappend ::report_lines $line
}

proc finish {status} {
    set directory [file dirname $::report_file]
    if {[catch {file mkdir $directory; set channel [open $::report_file w]} message]} {
        puts "cannot write $::report_file: $message"
        exit 1
    }
    puts $channel [join $::report_lines \n]
    close $channel
    exit $status
}

# Views
if {![info exists ::env(KIT_DIR)] && [info exists ::env(FLOW_HOME)]} {
    set ::env(KIT_DIR) $::env(FLOW_HOME)/platforms/ihp-sg13g2
}
if {![info exists ::env(KIT_DIR)]} {
    say "CLOCK TREE FAIL: neither KIT_DIR nor FLOW_HOME is set"
    finish 1
}
if {![file readable flow/settings.tcl]} {
    say "CLOCK TREE FAIL: missing flow/settings.tcl (run from the project root)"
    finish 1
}
source flow/settings.tcl
set gate_cell $clock_gate_cell
foreach file [list $tech_lef $cell_lef $sram_lef $def_file] {
    if {![file readable $file]} {
        say "CLOCK TREE FAIL: missing $file"
        finish 1
    }
}
foreach command [list [list read_lef $tech_lef] [list read_lef $cell_lef] [list read_lef $sram_lef] [list read_def $def_file]] {
    if {[catch $command message]} {
        say "CLOCK TREE FAIL: $command: $message"
        finish 1
    }
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set report_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend report_layers [$layer getName]
    }
}
set trunk_levels {}
foreach name $trunk_layers {
    lappend trunk_levels [[$tech findLayer $name] getRoutingLevel]
}
set lowest_trunk_level [tcl::mathfunc::min {*}$trunk_levels]
set required_width 0
foreach name $trunk_layers {
    set width [expr {$trunk_width_factor * [[$tech findLayer $name] getWidth]}]
    set required_width [expr {max($required_width, $width)}]
}
set landing [expr {round($landing_length * $dbu)}]
set taper   [expr {round($taper_length * $dbu)}]

# Buffers and inverters: one signal input, one signal output
proc is_buffer {master} {
    if {[info exists ::buffer_master($master)]} {
        return $::buffer_master($master)
    }
    set inputs 0
    set outputs 0
    set others 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        switch [$mterm getIoType] {
            INPUT   { incr inputs }
            OUTPUT  { incr outputs }
            default { incr others }
        }
    }
    set ::buffer_master($master) [expr {![$master isBlock] && $inputs == 1 && $outputs == 1 && $others == 0}]
    return $::buffer_master($master)
}

# Clock networks
# Nets are traced from each clock port through buffers, inverters and clock gates. A net that drives the clock
# pin of a register or a macro is a leaf; every other clock net belongs to the trunk, which runs on through the
# clock gates into the trees behind them.
set clock_nets {}
set clock_faults 0
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        say "clock $port: no such port or net in $def_file"
        incr clock_faults
        continue
    }
    set queue [list [list [$bterm getNet] 0 trunk]]
    set head 0
    set buffers 0
    set gates 0
    set sinks 0
    set other_loads 0
    set nets 0
    set trunk_below_leaf 0
    while {$head < [llength $queue]} {
        lassign [lindex $queue $head] net gated parent_role
        incr head
        if {[info exists seen($net)]} {
            continue
        }
        set seen($net) 1
        incr nets
        set net_sinks 0
        set next {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set pin    [[$iterm getMTerm] getName]
            if {[$master getName] eq $gate_cell} {
                if {$pin eq $gate_input} {
                    incr gates
                    set output [[$inst findITerm $gate_output] getNet]
                    if {$output ne "NULL"} {
                        lappend next [list $output 1]
                    }
                } else {
                    incr other_loads
                }
            } elseif {[is_buffer $master]} {
                incr buffers
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [list [$output getNet] $gated]
                    }
                }
            } elseif {([$master isBlock] && $pin in $macro_clock_pins) || (![$master isBlock] && $pin in $register_clock_pins)} {
                incr net_sinks
            } else {
                incr other_loads
            }
        }
        incr sinks $net_sinks
        set role [expr {$net_sinks > 0 ? "leaf" : "trunk"}]
        if {$role eq "trunk" && $parent_role eq "leaf"} {
            incr trunk_below_leaf
        }
        foreach item $next {
            lappend queue [list {*}$item $role]
        }
        lappend clock_nets [list $net $role]
    }
    say [format "clock %s: %d buffers and inverters, %d clock gates, %d sinks, %d other loads, %d nets" \
        $port $buffers $gates $sinks $other_loads $nets]
    # A net that drives sinks and also buffers of the trunk is a leaf, so the trunk below it is split off.
    if {$trunk_below_leaf} {
        say "clock $port: $trunk_below_leaf trunk nets below a leaf net"
    }
    if {$buffers == 0} {
        say "clock $port: no clock tree (no buffers)"
        incr clock_faults
    }
}

# Wires of each clock net
set path_iterator [odb::dbWirePathItr]
set path       [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]

foreach role {trunk leaf} {
    set net_count($role) 0
    foreach name $report_layers {
        set total($role,$name) 0
    }
}
set failing_nets 0

say ""
say [format "%-5s %-44s %4s %8s %8s %8s %8s %8s %5s %5s %6s  %s" \
    role net pins Metal1 Metal2 Metal3 Metal4 Metal5 rule wire tapers result]

foreach entry $clock_nets {
    lassign $entry net role
    incr net_count($role)
    set faults {}
    foreach name $report_layers {
        set length($name) 0
    }
    set long_below 0
    set long_narrow 0
    set tapers 0
    set narrowest {}
    set below_total 0
    set off_layer {}
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]

    # Segments and vias
    set wire [$net getWire]
    set shapes 0
    if {$wire ne "NULL"} {
        $path_iterator begin $wire
        while {[$path_iterator getNextPath $path]} {
            set point [$path cget -point]
            set x [$point x]
            set y [$point y]
            while {[$path_iterator getNextShape $path_shape]} {
                incr shapes
                set shape [$path_shape cget -shape]
                set point [$path_shape cget -point]
                set x_end [$point x]
                set y_end [$point y]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set top [$via getTopLayer]
                    if {$role eq "leaf" && [$top getName] ni $leaf_layers && [$top getName] ne $access_layer} {
                        dict incr off_layer [$top getName]
                    }
                    set x $x_end
                    set y $y_end
                    continue
                }
                set layer [$path_shape cget -layer]
                set name  [$layer getName]
                set segment [expr {abs($x_end - $x) + abs($y_end - $y)}]
                set width [expr {min([$shape getDX], [$shape getDY])}]
                set x $x_end
                set y $y_end
                set length($name) [expr {$length($name) + $segment}]
                if {$role eq "trunk"} {
                    if {$name in $trunk_layers} {
                        if {$width < $required_width && $segment <= $taper} {
                            incr tapers
                        } else {
                            if {$width < $required_width} {
                                incr long_narrow
                            }
                            if {$narrowest eq "" || $width < $narrowest} {
                                set narrowest $width
                            }
                        }
                    } elseif {[$layer getRoutingLevel] < $lowest_trunk_level} {
                        set below_total [expr {$below_total + $segment}]
                        if {$segment > $landing} {
                            incr long_below
                        }
                    } else {
                        dict incr off_layer $name
                    }
                } elseif {$name eq $access_layer} {
                    if {$segment > $landing} {
                        dict incr off_layer $name
                    }
                } elseif {$name ni $leaf_layers} {
                    dict incr off_layer $name
                }
            }
        }
    }
    if {$shapes == 0} {
        lappend faults unrouted
    }

    # Trunk rule and widths
    set rule_text -
    set wire_text -
    set taper_text -
    if {$role eq "trunk"} {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL"} {
            set rule_text none
            lappend faults "no non-default rule"
        } else {
            set rule_width {}
            foreach name $trunk_layers {
                set layer_rule [$rule getLayerRule [$tech findLayer $name]]
                set width [expr {$layer_rule eq "NULL" ? 0 : [$layer_rule getWidth]}]
                if {$width < $required_width} {
                    lappend faults [format "rule %s %s at %.2f um" [$rule getName] $name [expr {double($width) / $dbu}]]
                }
                if {$rule_width eq "" || $width < $rule_width} {
                    set rule_width $width
                }
            }
            set rule_text [format %.2f [expr {double($rule_width) / $dbu}]]
        }
        set taper_text $tapers
        if {$narrowest ne ""} {
            set wire_text [format %.2f [expr {double($narrowest) / $dbu}]]
        }
        if {$long_narrow} {
            lappend faults [format "%d segments narrower than %.2f um" $long_narrow [expr {double($required_width) / $dbu}]]
        }
        if {$long_below} {
            lappend faults "$long_below segments below [lindex $trunk_layers 0]"
        }
        if {$below_total > $landing * $pins} {
            lappend faults [format "%.1f um below %s" [expr {double($below_total) / $dbu}] [lindex $trunk_layers 0]]
        }
    }
    dict for {name count} $off_layer {
        lappend faults "$count shapes on $name"
    }

    foreach name $report_layers {
        set total($role,$name) [expr {$total($role,$name) + $length($name)}]
    }
    if {[llength $faults]} {
        incr failing_nets
        set result "FAIL: [join $faults {, }]"
    } else {
        set result pass
    }
    set net_name [string map {\\ {}} [$net getName]]
    set figures {}
    foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
        lappend figures [expr {double($length($name)) / $dbu}]
    }
    say [format "%-5s %-44s %4d %8.1f %8.1f %8.1f %8.1f %8.1f %5s %5s %6s  %s" \
        $role $net_name $pins {*}$figures $rule_text $wire_text $taper_text $result]
}

# Totals
say ""
say "trunk nets: $net_count(trunk)"
say "leaf nets: $net_count(leaf)"
foreach role {trunk leaf} {
    set figures {}
    foreach name $report_layers {
        if {$total($role,$name) > 0} {
            lappend figures [format "%s %.1f" $name [expr {double($total($role,$name)) / $dbu}]]
        }
    }
    if {![llength $figures]} {
        set figures none
    }
    say "$role wire length (um): [join $figures {, }]"
}

if {$failing_nets == 0 && $clock_faults == 0 && $net_count(trunk) > 0} {
    say "CLOCK TREE PASS"
    finish 0
}
if {$net_count(trunk) == 0 && $clock_faults == 0} {
    say "no trunk nets found"
    incr clock_faults
}
if {$clock_faults} {
    say "CLOCK TREE FAIL: $failing_nets nets, $clock_faults clocks"
} else {
    say "CLOCK TREE FAIL: $failing_nets nets"
}
finish 1
