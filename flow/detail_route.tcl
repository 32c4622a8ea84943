# Detailed routing

set ::clock_tree_built 1
source flow/setup.tcl

set reports $::env(PNR_DIR)/reports

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports/5_2_route_drc.rpt -verbose 1
check_antennas -report_file $reports/5_2_antennas.txt

write_db $::env(OUTPUT_DB)
