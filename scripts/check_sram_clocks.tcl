# Clock arrival at each SRAM against the dsp_clk registers, on the extracted routed design (slow corner)
#
# The plan asks for SRAM clocks on time or slightly early, never late. A macro whose A_CLK arrives after the
# median clock arrival of the dsp_clk registers fails, and so does one more than 0.5 ns before it.

proc fail {message} {
    puts "SRAM CLOCKS FAIL: $message"
    exit 1
}

# Design, constraints and parasitics
# VIEW_CORNER makes the layout setup load the slow corner alone. A Tcl error leaves no verdict line, which
# the make target counts as a failure.
set ::env(VIEW_CORNER) slow_1p08V_125C
set skip_constraints 1
set ::clock_tree_built 1
source flow/setup.tcl
read_sdc $::env(FUNC_SDC)
set_extraction_rules_file $kit_dir/IHP_rcx_patterns.rules
extract_parasitics -for_timing

set corners [sta::corners]
if {[llength $corners] != 1 || [[lindex $corners 0] name] ne $::env(VIEW_CORNER)} {
    fail "corners loaded: [llength $corners], the check needs $::env(VIEW_CORNER) alone"
}
if {[llength [get_clocks -quiet dsp_clk]] != 1} {
    fail "no clock dsp_clk in $::env(FUNC_SDC)"
}

# Macros
set macro_masters {}
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macro_masters [[$inst getMaster] getName] 1
        incr macros
    }
}

proc timed {arrival} {
    expr {[string is double -strict $arrival] && abs($arrival) < 1e6}
}

# Registers on dsp_clk
set arrivals {}
set untimed 0
foreach pin [all_registers -clock dsp_clk -edge_triggered -clock_pins] {
    if {[dict exists $macro_masters [get_property [get_property $pin instance] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[timed $arrival]} {
        lappend arrivals $arrival
    } else {
        incr untimed
    }
}
if {$untimed} {
    fail "$untimed dsp_clk register clock pins without an arrival"
}
set count [llength $arrivals]
if {$count == 0} {
    fail "no register clock pin on dsp_clk"
}
set arrivals [lsort -real $arrivals]
set middle [expr {$count / 2}]
if {$count % 2} {
    set median [lindex $arrivals $middle]
} else {
    set median [expr {([lindex $arrivals [expr {$middle - 1}]] + [lindex $arrivals $middle]) / 2.0}]
}
puts [format "dsp_clk registers: %d clock pins, earliest %.3f ns, median %.3f ns, latest %.3f ns" \
    $count [lindex $arrivals 0] $median [lindex $arrivals end]]

# SRAM clock pins
set pins [get_pins -quiet */A_CLK]
if {$macros == 0 || [llength $pins] != $macros} {
    fail "[llength $pins] A_CLK pins for $macros macros"
}

# Slightly early: the SRAMs' address and write data have about 5 ns to spare, and a clock this early takes
# under a tenth of it
set most_early 0.5
if {[info exists ::env(SRAM_CLOCK_MOST_EARLY)]} { set most_early $::env(SRAM_CLOCK_MOST_EARLY) }

set late 0
foreach pin $pins {
    set name [get_full_name $pin]
    set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
    if {$clocks ne "dsp_clk"} {
        puts "$name: clocked by '[join $clocks {, }]', not by dsp_clk alone"
        incr late
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![timed $arrival]} {
        puts "$name: no arrival ($arrival)"
        incr late
        continue
    }
    set lead [expr {($arrival - $median) * 1000.0}]
    if {$arrival > $median} {
        set result late
        incr late
    } elseif {$arrival < $median - $most_early} {
        set result "too early"
        incr late
    } else {
        set result pass
    }
    puts [format "%-45s %.3f ns, %+.0f ps against the median, %s" $name $arrival $lead $result]
}

if {$late} {
    fail "$late of [llength $pins] SRAM clock pins late, too early or untimed"
}
puts [format "SRAM CLOCKS PASS: %d SRAM clock pins at or up to %.2f ns before the median" [llength $pins] $most_early]
