# Global routing, timing repair on routed estimates and antennas

set ::clock_tree_built 1
source flow/setup.tcl

set reports $::env(PNR_DIR)/reports

# Global routing
# The router writes a congestion report only where there is congestion, so older reports go first.
file delete -force $reports/5_1_congestion.rpt $reports/5_1_congestion_repair.rpt
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose

# Repair on routed estimates
# Setup reads worse on global routes than it will once extracted, so only misses are repaired here.
pad_clock_cells
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -max_passes $place_repair_passes
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt

# Antennas
# Diodes go in on the global routes, with a margin under the kit's ratios for the detours of detailed routing.
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement
estimate_parasitics -global_routing

write_db $::env(OUTPUT_DB)

report_design_area > $reports/5_1_area.txt
report_worst_slack -max -digits 3 > $reports/5_1_slack.txt
report_worst_slack -min -digits 3 >> $reports/5_1_slack.txt
report_tns -max -digits 3 >> $reports/5_1_slack.txt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/5_1_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $reports/5_1_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_limits.txt
