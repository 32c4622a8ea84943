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

# Data pins only, so that a scan hop between the same units is not taken for the group's path
proc data_pins_of {pattern} {
    get_pins -quiet "$pattern/D"
}

proc bank {number} {
    return "g_bank\\\[$number\\\].u_bank"
}

proc worst {title from to} {
    set paths {}
    if {[llength $from] && [llength $to]} {
        set paths [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1 -endpoint_path_count 1]
    }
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

# Tail cascade: a bank's stream into the hop register of the bank two below it, or into the combiner
for {set number 3} {$number < $banks} {incr number} {
    set into [expr {$number - 2}]
    worst "bank $number sums into bank $into" [cells_of "[bank $number].*"] [data_pins_of "[bank $into].sum_out*"]
}
for {set number 0} {$number < min($banks, 3)} {incr number} {
    worst "bank $number sums into the combiner" [cells_of "[bank $number].*"] [data_pins_of "u_echo_tail_sum.tail_sum_c6*"]
}

# Error broadcast, history words and readback, by bank
set engine [cells_of "u_lms_engine.*"]
set history [cells_of "u_tx_history.*"]
for {set number 0} {$number < $banks} {incr number} {
    set pins [data_pins_of "[bank $number].*"]
    worst "error broadcast into bank $number" $engine $pins
    worst "history words into bank $number" $history $pins
    worst "bank $number readback into the combiner" [cells_of "[bank $number].*"] [data_pins_of "u_echo_tail_sum.rb_*"]
}
worst "combined readback into the register port" [cells_of "u_echo_tail_sum.*"] [data_pins_of "u_cfg_cdc.*"]

# PCS pins
worst "PCS inputs" [get_ports pcs_*] [all_registers]
worst "PCS outputs" [all_registers] [get_ports pcs_*]
worst "every register path, recovery included" [all_registers] [all_registers -data_pins]
close $out
