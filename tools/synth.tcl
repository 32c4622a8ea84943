# Synthesis of the block at the slow corner

source flow/settings.tcl
set top     $::env(DESIGN_TOP)
set out_dir $::env(SYNTH_DIR)
set_thread_count $::env(TOOL_THREADS)

# Kit views
# The standard cells come first because the first Liberty file sets the units.
foreach lef [list $tech_lef $cell_lef $sram_lef] { read_lef $lef }
foreach lib [dict get $corner_libs $setup_corner] { read_liberty $lib }
set_dont_use $synth_dont_use

# Registers stay as written, with their own polarity, so that the netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates
set_clock_gating -cells $synth_clock_gate -min_bits $synth_clock_gate_min_bits

# Design
set options {}
foreach parameter $::env(SYNTH_PARAMETERS) { lappend options -parameter $parameter }
# Bits of unpacked arrays are named as the open reader names them (by whole-array bit, as in m[31]), so that
# the sign-off's comparison with the RTL, which reads it that way, pairs every register by name.
read_rtl -arrays bits -top $top {*}$options {*}$::env(SYNTH_RTL)
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

# The resets and scan_mode get an input delay on their clock in place of their asynchronous bound, for synthesis
# alone. gatesyn gates no enable behind a reset that it does not time against the clock, and it does not count a
# delay bound as that. Layout and sign-off keep the bound of the constraints.
foreach {port clock} $synth_timed_async_inputs {
    unset_path_exceptions -from [get_ports $port]
    set_input_delay 0 -clock $clock [get_ports $port]
}

synthesize -effort $synth_effort -stages $out_dir/stages
write_netlist $out_dir/$top.v

# Reports
report_results > $out_dir/report_results.txt
report_estimate -path_count 20 > $out_dir/report_estimate.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
write_cell_counts -netlist $out_dir/$top.v -top $top $out_dir/cell_counts_raw.txt

# Cell counts by kind
set counts [dict create cells 0 buffers 0 ties 0 registers 0 clock_gates 0 macros 0]
set areas  [dict create cells 0.0 buffers 0.0 ties 0.0 registers 0.0 clock_gates 0.0 macros 0.0]
set raw [open $out_dir/cell_counts_raw.txt]
while {[gets $raw line] >= 0} {
    if {[scan $line " %d %f %s" number area cell] != 3 || $cell eq "cells"} continue
    set kinds cells
    switch -glob -- $cell {
        sg13g2_buf_*    { lappend kinds buffers }
        sg13g2_dlygate* { lappend kinds buffers }
        sg13g2_tie*     { lappend kinds ties }
        sg13g2_*df*     { lappend kinds registers }
        sg13g2_*lgcp*   { lappend kinds clock_gates }
        RM_*            { lappend kinds macros }
    }
    foreach kind $kinds {
        dict incr counts $kind $number
        dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    }
}
close $raw

set report [open $out_dir/counts.txt w]
puts $report [format "%-12s %8s %12s" kind cells area_um2]
foreach kind {cells buffers ties registers clock_gates macros} {
    puts $report [format "%-12s %8d %12.1f" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
set logic_cells [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]
set logic_area  [expr {[dict get $areas cells] - [dict get $areas buffers] - [dict get $areas ties]}]
puts $report [format "%-12s %8d %12.1f" logic_cells $logic_cells $logic_area]
close $report
