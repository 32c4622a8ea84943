# Layout steps that need the place-and-route tool's own commands
#
# The flow's scripts (flow/) keep to OpenROAD's commands and call these procedures where a step has no
# OpenROAD command. flow/setup.tcl sources this file for every layout stage; another tool would bring its own
# file with the same procedures (see README.rst).

# Keeps each named net on a range of routing layers, such as "Metal4-Metal5".
proc layout_net_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# Timing repair on the routed design: setup and hold on extracted parasitics, with the routes kept legal.
proc layout_routed_repair {setup_margin hold_margin rules_file} {
    set_opt_config -area_per_period 10
    repair_routed_timing -rounds 6 -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules_file]
}

# Traces every net's wiring from its pins and prints the opens and shorts that it finds.
proc layout_check_wiring {} {
    check_wiring
}
