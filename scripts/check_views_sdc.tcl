# A mode's written constraints against the constraints themselves and the interface (CHECK_STEP constraints, then views)

source flow/settings.tcl
source scripts/check_views_interface.tcl

set step   $::env(CHECK_STEP)
set mode   $::env(VIEW_MODE)
set views  $::env(VIEWS_DIR)
set work   $::env(CHECK_DIR)
set top    rxdsp
set corner slow_1p08V_125C
set view   [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$views/${top}_$mode.sdc"}]
file mkdir $work
set constraints_copy $work/sdc_${mode}_constraints.sdc
set view_copy        $work/sdc_${mode}_view.sdc
set arrivals_file    $work/sdc_${mode}_arrivals.tsv

# The reference register of a port budget may differ from the constraints' own choice when the view was
# written with other parasitics loaded. Its clock arrival must then be within 10 ps of the constraints'
# register, the tolerance of the timing models' port slacks, since every budget moves with it.
set reference_tolerance 0.010

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

proc ns {seconds} { format %.4f [sta::time_sta_ui $seconds] }

foreach lib [dict get $view_corner_libs $corner] { read_liberty $lib }
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_verilog $::env(PNR_DIR)/6_final.v
link_design $top

# Constraints at the slow corner as the views session reads them, here on routed parasitics
if {$step eq "constraints"} {
    read_spef $views/${top}_$corner.spef
    set ::SIGNOFF_CORNER $corner
    set ::clock_tree_built 1
    read_sdc constraints/${top}_$mode.sdc
    write_sdc -no_timestamp -digits 4 $constraints_copy

    # Clock arrival, midway between early and late, of the constraints' reference registers and the view's
    set input [open $view]
    set text [read $input]
    close $input
    set names {}
    set out [open $arrivals_file w]
    foreach clock {dsp_clk cfg_clk} {
        set chosen [get_full_name [lindex [at_mean_arrival $clock] end]]
        lappend names $chosen
        puts $out "mean\t$clock\t[format %.4f [mean_clock_arrival $clock]]\t$chosen"
    }
    foreach reference [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} $text] {
        regexp {\{([^\}]+)\}} $reference -> name
        lappend names $name
    }
    foreach name [lsort -unique $names] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            puts $out "arrival\t$name\t-"
            continue
        }
        set vertex [lindex [$pin vertices] 0]
        set early [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]
        set late [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]
        puts $out "arrival\t$name\t[ns [expr {($early + $late) / 2}]]"
    }
    close $out
    exit
}

# Written view, read back and compared
if {$step ne "views"} { fail "CHECK_STEP is constraints or views, not $step" }
foreach file [list $constraints_copy $arrivals_file] {
    if {![file exists $file]} { fail "$file is missing: run the constraints step first" }
}
read_sdc $view
write_sdc -no_timestamp -digits 4 $view_copy

# Commands of a written SDC, each with its objects resolved to kind:name and every list of objects sorted
proc commands {file} {
    set reader [interp create -safe]
    foreach kind {ports pins clocks cells nets lib_cells lib_pins} {
        $reader eval [list proc get_$kind {args} "string cat $kind: \[lindex \$args end\]"]
    }
    $reader eval {
        proc current_design {args} {}
        proc canonical {command args} {
            set words [list $command]
            foreach word $args {
                if {[llength $word] > 1 && [string match *:* [lindex $word 0]]} { set word [lsort $word] }
                lappend words $word
            }
            lappend ::found $words
        }
        set found {}
    }
    $reader eval [list proc unknown {command args} {canonical $command {*}$args}]
    set input [open $file]
    set text [read $input]
    close $input
    $reader eval $text
    set found [$reader eval {set found}]
    interp delete $reader
    return $found
}

# Reference registers: each pin the view names must be within tolerance of the constraints' choice
set arrival {}
set mean {}
set input [open $arrivals_file]
foreach line [split [read $input] \n] {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        mean    { dict set mean [lindex $fields 1] [lrange $fields 2 3] }
        arrival { dict set arrival [lindex $fields 1] [lindex $fields 2] }
    }
}
close $input
set failures 0
proc differ {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

proc references {commands} {
    set found {}
    foreach command $commands {
        set at [lsearch -exact $command -reference_pin]
        if {$at < 0} continue
        set clock [lindex $command [expr {[lsearch -exact $command -clock] + 1}]]
        dict set found [string range [lindex [lindex $command $at+1] 0] 5 end] [string range [lindex $clock 0] 7 end]
    }
    return $found
}

proc without_references {commands} {
    lmap command $commands {
        set at [lsearch -exact $command -reference_pin]
        if {$at >= 0} { lset command $at+1 reference } else { set command }
    }
}

set expected [commands $constraints_copy]
set written [commands $view_copy]
dict for {pin clock} [references $written] {
    lassign [dict get $mean $clock] clock_mean chosen
    set chosen_arrival [dict get $arrival $chosen]
    set pin_arrival [dict get $arrival $pin]
    if {$pin_arrival eq "-"} {
        differ "reference pin $pin of $clock is not in the netlist"
        continue
    }
    set offset [expr {$pin_arrival - $chosen_arrival}]
    puts [format "reference %s: view %s at %.4f ns, constraints %s at %.4f ns, mean %.4f ns, offset %+.4f ns" \
        $clock $pin $pin_arrival $chosen $chosen_arrival $clock_mean $offset]
    if {abs($offset) > $reference_tolerance} { differ "reference pin $pin of $clock is [format %+.4f $offset] ns from the constraints' one" }
}
foreach {clock} [dict keys $mean] {
    if {$clock ni [dict values [references $written]] && $clock in [dict values [references $expected]]} {
        differ "the view has no reference pin for $clock"
    }
}

# Command by command
set expected_set {}
foreach command [without_references $expected] { dict incr expected_set $command }
set written_set {}
foreach command [without_references $written] { dict incr written_set $command }
set counts {}
dict for {command count} $expected_set {
    dict incr counts [lindex $command 0]
    if {![dict exists $written_set $command]} {
        differ "constraints only: [string range $command 0 200]"
    } elseif {[dict get $written_set $command] != $count} {
        differ "[dict get $written_set $command] times in the view, $count in the constraints: [string range $command 0 200]"
    }
}
dict for {command count} $written_set {
    if {![dict exists $expected_set $command]} { differ "view only: [string range $command 0 200]" }
}
puts "commands compared: [join [lmap {name count} [lsort -stride 2 $counts] { string cat "$name $count" }] {, }]"

# Clocks and port budgets of the interface
dict for {clock values} [dict get $interface_clocks $mode] {
    lassign $values period setup hold
    foreach wanted [list \
        [list create_clock -name $clock -period [format %.4f $period] ports:$clock] \
        [list set_clock_uncertainty -setup [format %.4f $setup] $clock] \
        [list set_clock_uncertainty -hold [format %.4f $hold] $clock]] {
        if {![dict exists $written_set $wanted]} { differ "the view lacks: $wanted" }
    }
}
set delays {}
set bounds {}
foreach command $written {
    set name [lindex $command 0]
    if {$name in {set_input_delay set_output_delay}} {
        set side [expr {"-max" in $command ? "max" : "-min" in $command ? "min" : "both"}]
        set clock [string range [lindex [lindex $command [expr {[lsearch -exact $command -clock] + 1}]] 0] 7 end]
        foreach port [lindex $command end] {
            foreach each [expr {$side eq "both" ? {max min} : $side}] {
                dict set delays [string range $port 6 end] $each [list $clock [lindex $command 1]]
            }
        }
    } elseif {$name eq "set_max_delay" && "-ignore_clock_latency" in $command} {
        foreach through {-from -to} {
            set at [lsearch -exact $command $through]
            if {$at < 0} continue
            foreach object [lindex $command $at+1] {
                if {[string match ports:* $object]} { dict set bounds [string range $object 6 end] [lindex $command end] }
            }
        }
    }
}
set checked 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    set group [interface_group $name]
    if {$group eq ""} {
        differ "port $name is in no group of the interface"
        continue
    }
    set budget [dict get [interface_field $group budget] $mode]
    if {$budget eq "-"} continue
    incr checked
    if {$budget eq "bound"} {
        if {![dict exists $bounds $name] || [dict get $bounds $name] != 6.4} { differ "port $name has no 6.4 ns bound without clock latency" }
        continue
    }
    set clock [interface_field $group clock]
    foreach side {max min} value [list $budget 0.0] {
        if {![dict exists $delays $name $side]} {
            differ "port $name has no -$side delay"
        } elseif {[lindex [dict get $delays $name $side] 0] ne $clock || [lindex [dict get $delays $name $side] 1] != $value} {
            differ "port $name -$side delay is [dict get $delays $name $side], the interface gives $clock $value"
        }
    }
}
puts "ports checked against the interface's budgets: $checked"

if {$failures} {
    puts "FAIL: $view: $failures differences"
    exit 1
}
puts "PASS: $view matches constraints/${top}_$mode.sdc and the interface's budgets"
