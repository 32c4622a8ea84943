# Clock trees, trunk rules, port budgets and hold

source flow/setup.tcl

set reports $::env(PNR_DIR)/reports
set block [ord::get_db_block]

# Trees
# IHP's Liberty limits every output to a fanout of 8, clock cells too, so the leaf clusters hold 8 sinks at most.
set_cts_config -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter
estimate_parasitics -placement
# Cells inside the trunk take a trunk wire at both pins, so their input and output pins must lie far enough apart
# for two landings of the trunk rule on Metal4. The small buffers' pins do not, and serve only at the leaves.
clock_tree_synthesis -max_skew $cts_max_skew -apply_ndr none -max_slew $cts_max_slew -no_inverters \
    -root_buf $cts_root_buffer -buf_list $cts_trunk_buffers -sink_clustering_buffer $cts_leaf_buffers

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
    # Its input pin goes right under the port, so that the port net drops straight down on the trunk layers
    set input_box [[[$root getMaster] findMTerm A] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax] - [$input_box xMin] - [$input_box xMax]) / 2}]
    set core [$block getCoreArea]
    set site [expr {round($site_width * [$block getDefUnits])}]
    set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site) * $site}]
    set y [expr {[$core yMax] - [[$root getMaster] getHeight]}]
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == $y} { $root setOrient [$row getOrient] }
    }
    $root setLocation $x $y
    $root setPlacementStatus FIRM
}

# Port budgets on the built tree
# The constraints count port delays from the mean clock arrival, which only exists once the tree is in.
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement

# SRAM clocks ahead of the registers
# The tree builder hangs each SRAM clock pin in a leaf cluster like a register's, where it can land after most
# registers and make the hold on its inputs harder still. Each SRAM gets a buffer of its own beside its clock
# pin, on the net above its leaf cell, or higher where that is still later than the registers' median less a lead.
set arrivals {}
foreach pin [all_registers -clock dsp_clk -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] ref_name] eq $sram_cell} continue
    lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set sram_number 0
foreach pin [get_pins */A_CLK] {
    set arrival [get_property $pin arrival_max_rise]
    set iterm [sta::sta_to_db_pin $pin]
    set leaf_net [$iterm getNet]
    set leaf_cell [[$leaf_net getFirstOutput] getInst]
    if {![regexp {^sg13g2_buf_} [[$leaf_cell getMaster] getName]]} {
        error "SRAM clocks: [get_full_name $pin] is driven by [$leaf_cell getName], not a buffer of the tree"
    }
    set stage [expr {$arrival - [get_property [get_pins [$leaf_cell getName]/A] arrival_max_rise]}]

    # Up the tree from the leaf cell, through buffers only
    set cell $leaf_cell
    while 1 {
        set target [[$cell findITerm A] getNet]
        set estimate [expr {[get_property [get_pins [$cell getName]/A] arrival_max_rise] + $stage}]
        if {$estimate <= $median - $sram_clock_lead} break
        set driver [$target getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} break
        set cell [$driver getInst]
    }

    incr sram_number
    set buffer [odb::dbInst_create $block [$leaf_cell getMaster] "sram_clkbuf_$sram_number"]
    set net [odb::dbNet_create $block "sram_clknet_$sram_number"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $target
    [$buffer findITerm X] connect $net
    $iterm disconnect
    $iterm connect $net
    # Buffers left without loads go, up the tree
    set net $leaf_net
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set cell [[lindex [$net getITerms] 0] getInst]
        if {![regexp {^sg13g2_buf_} [[$cell getMaster] getName]]} break
        set above [[$cell findITerm A] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        set net $above
    }

    # Beside the pin, on the side of the macro that its pins face
    set pin_box [$iterm getBBox]
    set macro_box [[$iterm getInst] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set reach [expr {round(($macro_halo + 2.0) * [$block getDefUnits])}]
    if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
        set y [expr {[$macro_box yMin] - $reach}]
    } else {
        set y [expr {[$macro_box yMax] + $reach}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "SRAM clocks: %s at %.3f ns against a median of %.3f ns, on %s (about %.3f ns)" \
        [get_full_name $pin] $arrival $median [$target getName] $estimate]
}

# Early clocks for the launch registers of a critical path (a derivative's setting)
if {[llength $early_clock_registers]} {
    source flow/early_clocks.tcl
    early_clocks $early_clock_registers $early_clock_lead
}
detailed_placement
estimate_parasitics -placement

# Trunk and leaf nets
# The trunk gets twice the minimum width and spacing on Metal4 and Metal5, the leaves stay on Metal2 and Metal3.
create_ndr -name $trunk_rule -width [list Metal4:Metal5 $trunk_width] -spacing [list Metal4:Metal5 $trunk_spacing]
lassign [clock_network] trunk_nets leaf_nets
foreach net $trunk_nets {
    assign_ndr -ndr $trunk_rule -net [$net getName]
}
layout_net_layers Metal4-Metal5 [lmap net $trunk_nets { $net getName }]
layout_net_layers Metal2-Metal3 [lmap net $leaf_nets { $net getName }]
puts "Clock tree: [llength $trunk_nets] trunk nets on Metal4-Metal5, [llength $leaf_nets] leaf nets on Metal2-Metal3"

estimate_parasitics -placement

report_clock_skew -digits 3 > $reports/3_cts_skew.txt
report_clock_latency -digits 3 >> $reports/3_cts_skew.txt

# Setup, then hold at both corners
# The SRAMs' inputs need up to a nanosecond of hold at the slow corner, and a small margin keeps routed hold there.
puts "Clock tree: [pad_clock_cells] clock cells padded by $clock_cell_padding sites"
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
