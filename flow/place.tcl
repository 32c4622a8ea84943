# Timing-driven placement with ideal clocks

source flow/setup.tcl

set reports $::env(PNR_DIR)/reports

# Tie cells beside their loads
foreach tie $tie_cells { repair_tie_fanout $tie }

# Synchronizers
# Nothing may come between the stages of a synchronizer, so the net from each first stage stays as it is.
foreach pattern $synchronizer_first_stages {
    foreach stage [get_cells $pattern] {
        set_dont_touch [get_nets -of_objects [get_pins -of_objects $stage -filter "direction == output"]]
    }
}

# Port registers beside their pins
if {[llength $port_register_ports]} {
    source flow/port_registers.tcl
    place_port_registers $port_register_ports
}

# Global placement
# Routability-driven: the placer reads global routes and swells cells where they crowd. Placed on timing alone,
# global routing ended with 13 gcell edges over capacity at its first pass and 36 after repair; placed so, 4
# and 8 (both with the power grid's full-width via stacks).
global_placement -timing_driven -routability_driven -density $place_density
if {[llength $port_register_ports]} { release_port_registers }

# Scan chains
if {$scan_stitch_script ne ""} { source $scan_stitch_script }

# Netlist before the clock gates are split: the equivalence check proves it equal to the RTL, and the routed
# netlist equal to it
write_verilog $::env(PNR_DIR)/2_stitched.v

# Clock gates split by band
source flow/clock_gates.tcl
split_gates_by_band

# Electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

# Timing repair
# Without it the dsp reset reaches its 16,000 flops through chains of small buffers (0.44 ns over its bound
# after repair_design), and the FFE's partial sums miss by 0.24 ns.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin -max_passes $place_repair_passes

# Legal placement
# Legalization moves some cells to the far side of a macro wall, where their wires run round it and break the
# slew limit again, so the repair runs once more on legal places.
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
estimate_parasitics -placement

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def

# Reports at the slow corner
report_design_area > $reports/2_place_area.txt
report_worst_slack -max -digits 3 > $reports/2_place_slack.txt
report_tns -max -digits 3 >> $reports/2_place_slack.txt
report_checks -path_delay max -scenes $setup_corner -group_path_count 1 -format end -digits 3 \
    >> $reports/2_place_slack.txt
report_checks -path_delay max -scenes $setup_corner -group_path_count 10 -fields {slew capacitance fanout} \
    -digits 3 > $reports/2_place_paths.txt
report_checks -path_delay max -scenes $setup_corner -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max 0 -format end -digits 3 > $reports/2_place_failing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/2_place_limits.txt
