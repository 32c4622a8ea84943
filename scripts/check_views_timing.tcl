# Port slacks of a corner's timing model against the flat routed block in mission mode (CHECK_STEP flat, then model)

source flow/settings.tcl
source scripts/check_views_interface.tcl

set step    $::env(CHECK_STEP)
set corner  $::env(VIEW_CORNER)
set views   $::env(VIEWS_DIR)
set work    $::env(CHECK_DIR)
set top     rxdsp
set mode    func
file mkdir $work
set flat_file $work/flat_$corner.tsv

# Tolerances, model minus flat
# Of the arcs compared here, only a model's input setup and hold checks carry the derates it was written with. An
# input therefore agrees with flat to within the interpolation in the model's slew and load tables and the driver's
# delay into the lumped pin capacitance, at most 2 ps in the release 1.0 views (pcs_in hold, slow corner). We allow
# 5 ps either way, so that a model written with another corner's derates fails. Its input hold checks move by the
# difference in late clock derate over the clock tree's cells: the fast model with the slow set (1.12 for 1.09)
# reads 20 to 22 ps tighter at the dsp_clk inputs and 5.8 to 6.5 ps at the cfg_clk inputs, and the slow model
# with the fast set reads 45 to 49 ps looser. Its input setup checks and its outputs stay as they were.
# An output may read up to 10 ps looser and 40 ps tighter. Its clock-to-output arc carries no derates, so the
# wrapper's derates scale it whole: its wires take the late cell derate (1.12, not 1.05), and at the fast corner
# its clock tree takes the data derate (1.12, not 1.09). That makes the outputs tighter, by up to 31 ps at the fast
# corner (pcs_out setup), and only the interpolation makes them looser, under 2 ps. For the same reason the
# outputs cannot show which derates a model was written with.
# Ports that mission mode bounds instead of budgeting are reported, not judged: a model has no arc for a bound
# without clock latency.
set input_tolerance          0.005
set output_looser_tolerance  0.010
set output_tighter_tolerance 0.040

proc ns {text} {
    if {$text in {INF -INF {}}} { return $text }
    format %.4f $text
}

# Worst setup and hold slack of the paths from an input or to an output, INF where none is constrained
proc port_slacks {port} {
    set through [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    lmap side {max min} {
        set worst INF
        foreach end [find_timing_paths $through $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            set slack [sta::time_sta_ui [$end slack]]
            if {$worst eq "INF" || $slack < $worst} { set worst $slack }
        }
        ns $worst
    }
}

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

# Flat block, in openroad
if {$step eq "flat"} {
    set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$views/${top}_$corner.spef"}]
    foreach lib [dict get $view_corner_libs $corner] { read_liberty $lib }
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_verilog $::env(PNR_DIR)/6_final.v
    link_design $top

    # Parasitics ahead of the constraints, so that the budgets' reference register is chosen on routed wires
    read_spef $spef
    set ::SIGNOFF_CORNER $corner
    set ::clock_tree_built 1
    read_sdc constraints/${top}_$mode.sdc

    set out [open $flat_file w]
    puts $out "spef\t$spef"
    # The corner's derates as the constraints set them, for the model's wrapper
    write_sdc -no_timestamp -digits 4 $work/flat_$corner.sdc
    set input [open $work/flat_$corner.sdc]
    set derates [lsearch -all -inline -regexp [split [read $input] \n] {^set_timing_derate }]
    close $input
    if {![llength $derates]} { fail "the constraints set no derates at $corner" }
    foreach line $derates { puts $out "derate\t$line" }
    # Clock arrival at the reference register of the port budgets, for the model's wrapper
    foreach clock {dsp_clk cfg_clk} {
        set words [at_mean_arrival $clock]
        if {[llength $words] != 4} { fail "no reference register for $clock" }
        set pin [lindex $words end]
        set vertex [lindex [$pin vertices] 0]
        set early [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]]
        set late  [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]]
        puts $out "reference\t$clock\t[get_full_name $pin]\t[ns $early]\t[ns $late]"
    }
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[interface_group $name] eq ""} continue
        puts $out "slack\t$name\t[join [port_slacks $port] \t]"
    }
    close $out
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    exit
}

if {$step ne "model"} { fail "CHECK_STEP is flat or model, not $step" }

# Model in a wrapper, in sta
if {![file exists $flat_file]} { fail "$flat_file is missing: run the flat step first" }
set flat {}
set reference {}
set derates {}
set input [open $flat_file]
foreach line [split [read $input] \n] {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        reference { dict set reference [lindex $fields 1] [lrange $fields 3 4] }
        slack     { dict set flat [lindex $fields 1] [lrange $fields 2 3] }
        derate    { lappend derates [lindex $fields 1] }
    }
}
close $input
if {[dict size $reference] != 2 || ![dict size $flat] || ![llength $derates]} {
    fail "$flat_file lacks reference arrivals, slacks or derates"
}

set model [expr {[info exists ::env(CHECK_MODEL)] ? $::env(CHECK_MODEL) : "$views/${top}_$corner.lib"}]
foreach lib [dict get $view_corner_libs $corner] {
    if {[string match *stdcell* [file tail $lib]]} { read_liberty $lib }
}
read_liberty $model
set cell [lindex [get_lib_cells */$top] 0]
if {$cell eq ""} { fail "$model has no cell $top" }
set names {}
set declarations {}
set connections {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    set direction [sta::liberty_port_direction $port]
    if {$direction ni {input output}} continue
    set name [get_full_name $port]
    set range ""
    if {[$port is_bus]} { regexp {(\[\d+:\d+\])$} [$port bus_name] -> range }
    lappend names $name
    lappend declarations "  $direction $range $name;"
    lappend connections "    .$name\($name\)"
}
$ports finish
set wrapper $work/${top}_wrapper.v
set output [open $wrapper w]
puts $output "module ${top}_wrapper ([join $names {, }]);"
puts $output [join $declarations \n]
puts $output "  $top u_block (\n[join $connections ,\n]\n  );\nendmodule"
close $output
read_verilog $wrapper
link_design ${top}_wrapper

# Clocks at the wrapper's pins, with no tree of their own
dict for {clock values} [dict get $interface_clocks $mode] {
    lassign $values period setup hold
    create_clock -name $clock -period $period [get_ports $clock]
    set_clock_uncertainty -setup $setup [get_clocks $clock]
    set_clock_uncertainty -hold $hold [get_clocks $clock]
}
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell [lindex $interface_driver 0] -pin [lindex $interface_driver 1] [all_inputs]
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# The grade's derates over the whole wrapper, as the top sets them. The model's clock-to-output arcs are written
# without derates, so the top's own derates are what scale them.
foreach line $derates { eval $line }

# Budgets from the reference register's clock arrival, where the flat block counts them from
foreach {group fields} $interface_groups {
    lassign $fields patterns direction clock edge layer load budgets
    set budget [dict get $budgets $mode]
    if {$budget eq "-"} continue
    set group_ports [get_ports $patterns]
    if {$load ne ""} { set_load $load $group_ports }
    # The same bounds as the constraints; the resets have no input delay in this mode
    if {$budget eq "bound"} {
        if {$direction eq "in"} {
            if {$group eq "scan_in"} {
                lassign [dict get $reference $clock] early late
                set_input_delay -clock $clock -max $late $group_ports
                set_input_delay -clock $clock -min $early $group_ports
            }
            set_max_delay 6.4 -ignore_clock_latency -from $group_ports
            set_false_path -hold -from $group_ports
        } else {
            # The flat block drops the reference register's arrival from an output bound without clock latency
            set_output_delay -clock $clock 0.0 $group_ports
            set_max_delay 6.4 -ignore_clock_latency -to $group_ports
            set_false_path -hold -to $group_ports
        }
        continue
    }
    lassign [dict get $reference $clock] early late
    if {$direction eq "in"} {
        set_input_delay -clock $clock -max [expr {$budget + $late}] $group_ports
        set_input_delay -clock $clock -min $early $group_ports
    } else {
        set_output_delay -clock $clock -max [expr {$budget - $late}] $group_ports
        set_output_delay -clock $clock -min [expr {-$early}] $group_ports
    }
}

# Comparison
puts [format "%-22s %-8s %10s %10s %8s %10s %10s %8s  %s" port group "setup" "flat" diff "hold" "flat" diff result]
set failures 0
set worst {}
set failed {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set group [interface_group $name]
    if {$group in {"" test clocks}} continue
    if {![dict exists $flat $name]} { fail "$name is in the model, not in the flat block" }
    set model_slacks [port_slacks $port]
    set row [list $name $group]
    set bound [expr {[dict get [interface_field $group budget] $mode] eq "bound"}]
    if {[interface_field $group direction] eq "in"} {
        set looser $input_tolerance
        set tighter $input_tolerance
    } else {
        set looser $output_looser_tolerance
        set tighter $output_tighter_tolerance
    }
    set verdict [expr {$bound ? "bound" : "ok"}]
    foreach side {setup hold} model_slack $model_slacks flat_slack [dict get $flat $name] {
        if {$model_slack eq "INF" || $flat_slack eq "INF"} {
            set diff [expr {$model_slack eq $flat_slack ? "-" : "missing"}]
            if {$diff eq "missing"} { set verdict FAIL }
        } else {
            set diff [format %.4f [expr {$model_slack - $flat_slack}]]
            set key "$group $side"
            if {![dict exists $worst $key] || abs($diff) > abs([lindex [dict get $worst $key] 0])} {
                dict set worst $key [list $diff $name $bound $looser $tighter]
            }
            if {!$bound && ($diff > $looser || -$diff > $tighter)} {
                set verdict FAIL
                dict set failed $key 1
            }
        }
        lappend row $model_slack $flat_slack $diff
    }
    if {$verdict eq "FAIL"} { incr failures }
    puts [format "%-22s %-8s %10s %10s %8s %10s %10s %8s  %s" {*}$row $verdict]
    dict unset flat $name
}
foreach name [dict keys $flat] {
    if {[interface_group $name] ni {test clocks}} { puts "FAIL: $name is in the flat block, not in the model"; incr failures }
}

puts ""
puts "model $model"
dict for {clock times} $reference { puts "reference arrival $clock early [lindex $times 0] late [lindex $times 1] ns" }
puts "worst difference by group, model minus flat (a positive one means the model is looser):"
foreach key [lsort [dict keys $worst]] {
    lassign [dict get $worst $key] diff name bound looser tighter
    if {$bound} {
        set judged "not judged"
    } else {
        set judged [expr {[dict exists $failed $key] ? "FAIL" : "ok"}]
        append judged [format " (%+.3f to %+.3f)" -$tighter $looser]
    }
    puts [format "  %-15s %+.4f ns  %-20s %s" $key $diff $name $judged]
}
set limits "inputs $input_tolerance ns either way, outputs $output_looser_tolerance ns looser or\
    $output_tighter_tolerance ns tighter"
if {$failures} { fail "$corner: $failures ports differ from flat by more than the tolerance ($limits)" }
puts "PASS: $corner: every budgeted port within the tolerance of flat ($limits)"
