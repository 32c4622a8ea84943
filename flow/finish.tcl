# Filler cells, extraction and the final views

set ::clock_tree_built 1
source flow/setup.tcl

set reports $::env(PNR_DIR)/reports
set stem [file rootname $::env(OUTPUT_DB)]

# Fill
# Plain filler cells only: the kit's decap cells break M1.b.
filler_placement $fill_cells
check_placement
global_connect

write_db $::env(OUTPUT_DB)
write_def $stem.def
write_verilog -remove_cells $fill_cells $stem.v
write_verilog -include_pwr_gnd $stem.pg.v

# Reports on extracted wires
# The router's checker and the wiring trace run before extraction, which drops the router's patches.
detailed_route -check_only -output_drc $reports/6_final_drc.rpt
layout_check_wiring
set_extraction_rules_file $kit_dir/IHP_rcx_patterns.rules
extract_parasitics -for_timing
report_design_area > $reports/6_final_area.txt
report_worst_slack -max -digits 3 > $reports/6_final_slack.txt
report_worst_slack -min -digits 3 >> $reports/6_final_slack.txt
report_tns -max -digits 3 >> $reports/6_final_slack.txt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/6_final_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $reports/6_final_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_limits.txt
report_clock_skew -digits 3 > $reports/6_final_skew.txt
