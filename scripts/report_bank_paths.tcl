# Worst setup path of each group that is new or longer at four tail banks, on a placed or routed database
#
#   make report-bank-paths-rxdsp4 (placed database), BANK_PATHS_DB for another

source flow/setup.tcl
estimate_parasitics -placement

set report $::env(REPORT)
set banks [expr {$::env(TAIL_BANKS)}]
set last [expr {$banks - 1}]

proc cells_of {pattern} {
    get_cells -quiet $pattern
}

proc worst {title from to} {
    set paths [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        puts $::out [format "%-44s %s" $title "no path"]
        return
    }
    set path [lindex $paths 0]
    puts $::out [format "%-44s %8.3f  %s -> %s" $title [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set out [open $report w]
puts $out [format "%-44s %8s  %s" group "slack ns" "worst path"]

# Tail cascade
for {set bank 2} {$bank < $banks} {incr bank} {
    set into [expr {$bank - 2}]
    worst "bank $bank sums into bank $into" [cells_of "g_bank\\\[$bank\\\].u_bank.*"] [cells_of "g_bank\\\[$into\\\].u_bank.*"]
}
worst "bank 0 sums into the combiner" [cells_of "g_bank\\\[0\\\].u_bank.*"] [cells_of "u_echo_tail_sum.*"]

# Error broadcast, history words and readback, by bank
set engine [cells_of "u_lms_engine.*"]
set history [cells_of "u_tx_history.*"]
for {set bank 0} {$bank < $banks} {incr bank} {
    set cells [cells_of "g_bank\\\[$bank\\\].u_bank.*"]
    worst "error broadcast into bank $bank" $engine $cells
    worst "history words into bank $bank" $history $cells
    worst "bank $bank readback into the combiner" $cells [cells_of "u_echo_tail_sum.*"]
}
worst "combined readback into the register port" [cells_of "u_echo_tail_sum.*"] [cells_of "u_cfg_cdc.*"]

# PCS pins
worst "PCS inputs" [get_ports pcs_*] [all_registers]
worst "PCS outputs" [all_registers] [get_ports pcs_*]
worst "whole dsp_clk group" [all_registers] [all_registers]
close $out
