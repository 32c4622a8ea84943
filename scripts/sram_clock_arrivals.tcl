# Clock arrival at each SRAM against the dsp_clk registers, on the extracted routed design (slow corner)
#
# The plan asks for SRAM clocks on time or slightly early, never late. This prints the arrival at each
# macro's A_CLK beside the spread of the scan flops' clock pins on dsp_clk, and each macro's lead on the
# flops' median. It reports; it judges nothing.

set skip_constraints 1
set ::clock_tree_built 1
source flow/setup.tcl
read_sdc $::env(FUNC_SDC)
set_extraction_rules_file $kit_dir/IHP_rcx_patterns.rules
extract_parasitics -for_timing

set dsp_clock [get_clocks dsp_clk]
set arrivals {}
foreach pin [get_pins -quiet */CLK] {
    if {![string match sg13g2_sdf* [get_property [get_property $pin instance] ref_name]]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_full_name $clocks] ne "dsp_clk"} continue
    lappend arrivals [get_property $pin arrival_max_rise]
}
set count [llength $arrivals]
if {$count == 0} { error "sram clocks: no dsp_clk flop clock pin found" }
set arrivals [lsort -real $arrivals]
set median [lindex $arrivals [expr {$count / 2}]]
puts [format "dsp_clk flops: %d clock pins, earliest %.3f ns, median %.3f ns, latest %.3f ns" \
    $count [lindex $arrivals 0] $median [lindex $arrivals end]]
set macros [get_pins -quiet *u_macro/A_CLK]
if {[llength $macros] == 0} { error "sram clocks: no SRAM clock pin found" }
foreach pin $macros {
    set arrival [get_property $pin arrival_max_rise]
    puts [format "%-45s %.3f ns, %+.0f ps against the median" [get_full_name $pin] $arrival \
        [expr {($arrival - $median) * 1000.0}]]
}
