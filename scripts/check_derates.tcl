# Aging derates as the timer applies them, in every mode at the slow and fast corners (sta or openroad)

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Expected factors by corner and arc: side, kind (cell or net), network (clock or data)
proc expected_factor {corner side kind network} {
    if {$side eq "early"} {
        return 0.95
    }
    if {$kind eq "net"} {
        return 1.05
    }
    if {[string match fast* $corner] && $network eq "clock"} {
        return 1.09
    }
    return 1.12
}

set script [file normalize [info script]]

# Parent: one timer session for each mode and corner
if {![info exists ::env(CHECK_DERATES_MODE)]} {
    set netlist [setting NETLIST build/synth/rxdsp.v]
    set sdc_dir [setting SDC_DIR constraints]
    set modes [setting MODES {func shift}]
    set corners [setting CORNERS {slow_1p08V_125C fast_1p32V_m40C}]
    set failed 0
    foreach mode $modes {
        foreach corner $corners {
            set sdc $sdc_dir/rxdsp_$mode.sdc
            puts "== $mode $corner ($sdc, $netlist)"
            set ::env(CHECK_DERATES_MODE) $mode
            set ::env(CHECK_DERATES_CORNER) $corner
            set ::env(CHECK_DERATES_SDC) $sdc
            set ::env(CHECK_DERATES_NETLIST) $netlist
            set status [catch {exec [info nameofexecutable] -no_init -exit $script 2>@1} output]
            regsub {\nchild process exited abnormally$} $output {} output
            regsub {^.*ABSOLUTELY NO WARRANTY[^\n]*\n} $output {} output
            puts $output
            if {$status} {
                puts "FAIL $mode $corner"
                set failed 1
            }
        }
    }
    if {$failed} {
        puts "check_derates: FAIL"
        exit 1
    }
    puts "check_derates: PASS"
    exit 0
}

# Child: one mode at one corner
set mode $::env(CHECK_DERATES_MODE)
set corner $::env(CHECK_DERATES_CORNER)
set sdc $::env(CHECK_DERATES_SDC)
set netlist $::env(CHECK_DERATES_NETLIST)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_64x64_c2_bm_bist

foreach file [list $netlist $sdc] {
    if {![file exists $file]} {
        puts "missing $file"
        exit 1
    }
}

# The kit has no fast view of the SRAM at -40 C, so the -55 C one stands in
set sram_corner [string map {m40C m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
read_verilog $netlist
link_design rxdsp

# Constraints as sign-off reads them
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_ROLE [lindex [split $corner _] 0]
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $::SIGNOFF_ROLE
set ::clock_tree_built 1
source $sdc

# Registers behind a clock cell, so that clock cell arcs are measured even before the tree
proc gated_registers {count} {
    set found {}
    foreach clock_pin [all_registers -clock_pins] {
        set net [get_nets -quiet -of_objects $clock_pin]
        if {$net eq ""} continue
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$drivers eq ""} continue
        set instance [get_cells -of_objects $clock_pin]
        if {[get_full_name $instance] in [lmap cell $found { get_full_name $cell }]} continue
        lappend found $instance
        if {[llength $found] >= $count} break
    }
    return $found
}
set probes [gated_registers 3]
if {![llength $probes]} {
    puts "no register behind a clock cell"
    exit 1
}

# The paths to measure: the worst of every group, and paths through the probe registers
proc path_reports {probes} {
    set reports {}
    set options {-format full_clock_expanded -fields {input_pins} -digits 6}
    foreach side {max min} {
        lappend reports [list $side [list -path_delay $side -group_path_count 4 {*}$options]]
        foreach register $probes {
            lappend reports [list $side [list -path_delay $side -from $register {*}$options]]
            lappend reports [list $side [list -path_delay $side -to $register {*}$options]]
        }
    }
    return $reports
}

# Wire delays
# Without extracted parasitics every net delay is zero. The nets on the probe paths then get 50 ps
# each from an SDF file, which the timer derates like any other net delay.
proc is_driver {pin} {
    expr {[get_property $pin direction] eq ([get_property $pin is_port] ? "input" : "output")}
}

proc is_load {pin} {
    expr {[get_property $pin direction] eq ([get_property $pin is_port] ? "output" : "input")}
}

proc sdf_name {name} {
    set parts [split $name /]
    set instance [join [lrange $parts 0 end-1] /]
    regsub -all {[^A-Za-z0-9_]} $instance {\\&} instance
    if {$instance eq ""} {
        return [lindex $parts end]
    }
    return $instance/[lindex $parts end]
}

set spef_dir [setting SPEF_DIR ""]
if {$spef_dir ne ""} {
    if {![file exists $spef_dir/$corner.spef]} {
        puts "missing $spef_dir/$corner.spef"
        exit 1
    }
    read_spef $spef_dir/$corner.spef
} else {
    set nets {}
    foreach register $probes {
        foreach side {max min} {
            foreach direction {-from -to} {
                # Path ends live only until the next search, so each batch is read at once
                foreach path_end [find_timing_paths -path_delay $side $direction $register] {
                    set chains [list [$path_end path]]
                    if {[$path_end is_check] || [$path_end is_output_delay]} {
                        lappend chains [$path_end target_clk_path]
                    }
                    foreach chain $chains {
                        set pins [lreverse [$chain pins]]
                        foreach from [lrange $pins 0 end-1] to [lrange $pins 1 end] {
                            if {[is_driver $from] && [is_load $to]} {
                                dict set nets "[sdf_name [get_full_name $from]] [sdf_name [get_full_name $to]]" 1
                            }
                        }
                    }
                }
            }
        }
    }
    if {![dict size $nets]} {
        puts "no net on the probe paths"
        exit 1
    }
    set sdf_channel [file tempfile sdf_file derates.sdf]
    puts $sdf_channel "(DELAYFILE (SDFVERSION \"3.0\") (DESIGN \"rxdsp\") (DIVIDER /) (TIMESCALE 1ns)"
    puts $sdf_channel " (CELL (CELLTYPE \"rxdsp\") (INSTANCE) (DELAY (ABSOLUTE"
    foreach net [dict keys $nets] {
        puts $sdf_channel "  (INTERCONNECT $net (0.05::0.05) (0.05::0.05))"
    }
    puts $sdf_channel " ))))"
    close $sdf_channel
    read_sdf $sdf_file
    file delete $sdf_file
}

# Arc delays before derating, in ns; the timer keeps the min and max analysis points in that order
proc pin_by_name {name port} {
    if {$port} {
        return [sta::get_port_pin [get_ports $name]]
    }
    return [sta::find_pin $name]
}

proc raw_delay {from from_rise to to_rise side} {
    set index [expr {$side eq "late" ? 1 : 0}]
    set to_name [get_full_name $to]
    set edges [[lindex [$from vertices] 0] out_edge_iterator]
    set delays {}
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[get_full_name [$edge to_pin]] ne $to_name} continue
        foreach arc [$edge timing_arcs] {
            if {[$arc from_edge_name] eq $from_rise && [$arc to_edge_name] eq $to_rise} {
                lappend delays [expr {[lindex [$edge arc_delays $arc] $index] * 1e9}]
            }
        }
    }
    $edges finish
    if {![llength $delays]} {
        return ""
    }
    # Conditional arcs share their pins and edges, and the timer takes the worst of them for the side
    return [tcl::mathfunc::[expr {$side eq "late" ? "max" : "min"}] {*}$delays]
}

# Measured factors
# A path report has the launch clock and data path above "data arrival time" and the capture clock
# below it. Setup paths are late above and early below, hold paths the other way round.
set least_delay 0.005
set tolerance 0.001
set categories {}
set wrong {}
set mismatches {}
foreach report [path_reports $probes] {
    lassign $report path_side options
    with_output_to_variable text [list report_checks {*}$options]
    set block 0
    set previous {}
    foreach line [split $text \n] {
        if {[string match Startpoint:* [string trim $line]]} {
            set block 1
            set previous {}
            continue
        }
        if {[string match "*data arrival time*" $line]} {
            set block 2
            set previous {}
            continue
        }
        if {[string match "*data required time*" $line]} {
            set block 0
            continue
        }
        if {!$block || ![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+([v^])\s+(\S+)\s+\((.+)\)\s*$} $line -> increment at mark name description]} {
            continue
        }
        set port [expr {$description in {in out}}]
        set pin [pin_by_name $name $port]
        set rise [expr {$mark eq "^" ? "rise" : "fall"}]
        set current [list $pin $rise $port]
        if {![llength $previous] || $pin eq "NULL"} {
            set previous $current
            continue
        }
        lassign $previous from from_rise from_port
        set previous $current
        # The report puts an input's driver and wire delays on the input's own line
        if {$from eq "NULL" || $from_port} continue

        set kind net
        if {!$port && !$from_port && [get_full_name [$from instance]] eq [get_full_name [$pin instance]]} {
            set kind cell
        }
        set network [expr {[sta::is_clock $pin] ? "clock" : "data"}]
        set side [expr {($block == 1) == ($path_side eq "max") ? "late" : "early"}]
        set raw [raw_delay $from $from_rise $pin $rise $side]
        if {$raw eq "" || $raw < $least_delay} continue

        set ratio [expr {$increment / $raw}]
        set category "$side $kind $network"
        dict lappend categories $category $ratio
        set expected [expected_factor $corner $side $kind $network]
        if {abs($ratio - $expected) > $tolerance + 2e-6 / $raw} {
            dict incr wrong $category
            dict set mismatches [format "%s: %s %s -> %s %.4f, expected %.3f" $category [get_full_name $from] $from_rise $name $ratio $expected] 1
        }
    }
}

# Result
set failed 0
puts [format "  %-18s %6s %9s %9s %9s" arcs count expected lowest highest]
foreach side {late early} {
    foreach kind {cell net} {
        foreach network {clock data} {
            set category "$side $kind $network"
            set expected [expected_factor $corner $side $kind $network]
            if {![dict exists $categories $category]} {
                puts [format "  %-18s %6d %9.3f %9s %9s  none measured" $category 0 $expected - -]
                set failed 1
                continue
            }
            set ratios [dict get $categories $category]
            set lowest [tcl::mathfunc::min {*}$ratios]
            set highest [tcl::mathfunc::max {*}$ratios]
            set flag ""
            if {[dict exists $wrong $category]} {
                set flag "  [dict get $wrong $category] wrong"
            }
            puts [format "  %-18s %6d %9.3f %9.4f %9.4f%s" $category [llength $ratios] $expected $lowest $highest $flag]
        }
    }
}
foreach mismatch [lrange [dict keys $mismatches] 0 9] {
    puts "  $mismatch"
}
if {[dict size $mismatches]} {
    set failed 1
}
exit $failed
