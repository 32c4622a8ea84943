# Timing repair on the routed design, on extracted wires

set ::clock_tree_built 1
source flow/setup.tcl

set reports $::env(PNR_DIR)/reports

# Repair rounds
# The layout's extraction reads setup tens of picoseconds better than sign-off's, so the rounds aim for a margin
# on both setup and hold. Each round reroutes what it changed and keeps the round only if it gained.
set_routing_layers -signal $signal_layers -clock $clock_layers
pad_clock_cells
set rules $kit_dir/IHP_rcx_patterns.rules
set_extraction_rules_file $rules
layout_routed_repair $routed_setup_margin $routed_hold_margin $rules
check_antennas -report_file $reports/5_3_antennas.txt

write_db $::env(OUTPUT_DB)
