# Kit views, corners, constraints and grade for every layout stage

source flow/settings.tcl
# Steps that need the layout tool's own commands: layout_net_layers, layout_routed_repair, layout_check_wiring
source $::env(LAYOUT_HOOKS)

# Corners
# A session that writes a hand-off view loads its one corner alone (VIEW_CORNER)
if {[info exists ::env(VIEW_CORNER)]} {
    set corner_libs [dict create $::env(VIEW_CORNER) [dict get $view_corner_libs $::env(VIEW_CORNER)]]
}
define_corners {*}[dict keys $corner_libs]
dict for {corner libs} $corner_libs {
    foreach lib $libs { read_liberty -corner $corner $lib }
}

# Design
if {$::env(INPUT_DB) ne ""} {
    read_db $::env(INPUT_DB)
} else {
    read_lef -tech $tech_lef
    read_lef -library $cell_lef
    read_lef -library $sram_lef
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN_TOP)
}

# Constraints
# The constraints apply the grade's derates for the sign-off corner in the environment (the slow one). A session
# holds one set, so the fast corner also gets 1.12 on clock cells where 1.09 is asked, which only adds hold
# pessimism there. Scan shift and mission paths are timed together, so the test controls are left free and
# repair buffers the scan enable.
# The mission-mode constraints drop the hold check on the idle scan inputs. Shift mode checks it, so the flow
# takes that exception back once the chains are stitched, and hold repair covers the first flop of each chain.
proc read_flow_constraints {} {
    global free_test_ports
    read_sdc $::env(FUNC_SDC)
    unset_case_analysis [get_ports $free_test_ports]
    set scan_inputs [get_ports -quiet scan_in*]
    if {[llength [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]]} {
        unset_path_exceptions -hold -from $scan_inputs
    }
}
if {![info exists skip_constraints]} {
    read_flow_constraints
}

# Wire parasitics
# The kit's fitted values. Metal1 gets a token capacitance because its fitted value is negative.
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
set_layer_rc -via Via1 -resistance 2.0E-3
set_layer_rc -via Via2 -resistance 2.0E-3
set_layer_rc -via Via3 -resistance 2.0E-3
set_layer_rc -via Via4 -resistance 2.0E-3
set_layer_rc -via TopVia1 -resistance 0.4E-3
set_layer_rc -via TopVia2 -resistance 0.22E-3
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
set_wire_rc -clock  -resistance 2.48603E-03 -capacitance 1.44812E-04

# Cell choice
set_dont_use $layout_dont_use
