# Clock trees, trunk rules, port budgets and hold

source flow/setup.tcl

set reports $::env(PNR_DIR)/reports
set block [ord::get_db_block]

# Trees
# IHP's Liberty limits every output to a fanout of 8, clock cells too, so the leaf clusters hold 8 sinks at most.
set_cts_config -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter
estimate_parasitics -placement
clock_tree_synthesis -max_skew $cts_max_skew -apply_ndr none -max_slew $cts_max_slew

# Root buffers at the clock pins
# The tree builder puts each root at the middle of its loads, 180 um from the dsp_clk pin, and the router then
# draws the whole port net at the minimum width it keeps near pins. Each root moves to just inside its pin.
foreach clock_port {dsp_clk cfg_clk} {
    set bterm [$block findBTerm $clock_port]
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} continue
    set root [[lindex $loads 0] getInst]
    set pin_box [lindex [$bterm getBPins] 0]
    set pin_box [$pin_box getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {[[$block getCoreArea] yMax] - [[$root getMaster] getHeight]}]
    $root setLocation $x $y
}

# Trunk and leaf nets
# A leaf net drives the clock pin of a register or a macro. Every other net of the clock network is trunk, from the
# root down to the last buffer above the leaves, and runs through the clock gates into the trees behind them. The
# trunk gets twice the minimum width and spacing on Metal4 and Metal5, the leaves stay on Metal2 and Metal3.
create_ndr -name $trunk_rule -width [list Metal4:Metal5 $trunk_width] -spacing [list Metal4:Metal5 $trunk_spacing]

set trunk_nets {}
set leaf_nets {}
foreach clock_port {dsp_clk cfg_clk} {
    set queue [list [[$block findBTerm $clock_port] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set is_leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set out "NULL"
            if {[$master isBlock] || ([$master isSequential] && [$inst findITerm GCLK] eq "NULL")} {
                set is_leaf 1
            } elseif {[$inst findITerm GCLK] ne "NULL"} {
                set out [$inst findITerm GCLK]
            } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
                set out [$inst findITerm X]
                if {$out eq "NULL"} { set out [$inst findITerm Y] }
            }
            if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
        if {$is_leaf} { lappend leaf_nets $net } else { lappend trunk_nets $net }
    }
}
foreach net $trunk_nets {
    assign_ndr -ndr $trunk_rule -net [$net getName]
}
layout_net_layers Metal4-Metal5 [lmap net $trunk_nets { $net getName }]
layout_net_layers Metal2-Metal3 [lmap net $leaf_nets { $net getName }]
puts "Clock tree: [llength $trunk_nets] trunk nets on Metal4-Metal5, [llength $leaf_nets] leaf nets on Metal2-Metal3"

# Port budgets on the built tree
# The constraints count port delays from the mean clock arrival, which only exists once the tree is in.
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement

report_clock_skew -digits 3 > $reports/3_cts_skew.txt
report_clock_latency -digits 3 >> $reports/3_cts_skew.txt

# Setup, then hold at both corners
# The SRAMs' inputs need up to a nanosecond of hold at the slow corner, and a small margin keeps routed hold there.
repair_design
repair_timing -setup -setup_margin $cts_setup_margin -max_passes $place_repair_passes
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

write_db $::env(OUTPUT_DB)

# Reports
report_design_area > $reports/3_cts_area.txt
report_worst_slack -max -digits 3 > $reports/3_cts_slack.txt
report_worst_slack -min -digits 3 >> $reports/3_cts_slack.txt
report_tns -max -digits 3 >> $reports/3_cts_slack.txt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/3_cts_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $reports/3_cts_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_cts_limits.txt
