# rxdsp scan shift

# The flow reads this file again with clock_tree_built set to 1 once the tree is in place
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# dsp_clk
# Both clocks come from the tester at the 25 MHz shift rate, on their own pins
create_clock -name dsp_clk -period 40.0 [get_ports dsp_clk]
set_clock_uncertainty -setup 0.19 [get_clocks dsp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks dsp_clk]

# cfg_clk
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 1.2 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Grade derates
# Every cell carries 5% OCV plus 7% aging late. At the fast corner only hold binds, so clock cells
# carry 5% plus 4% there. Without a sign-off corner the slow set applies.
set derate_corner slow
if {[info exists ::SIGNOFF_CORNER]} {
    set derate_corner $::SIGNOFF_CORNER
} elseif {[info exists ::env(SIGNOFF_CORNER)]} {
    set derate_corner $::env(SIGNOFF_CORNER)
}
if {[string match fast* $derate_corner]} {
    set_timing_derate -late -clock -cell_delay 1.09
    set_timing_derate -late -data -cell_delay 1.12
} else {
    set_timing_derate -late -cell_delay 1.12
}
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95

# Transition limits
set_max_transition 0.8 [current_design]
set_max_transition -clock_path 0.4 [all_clocks]

# Test controls
# Test mode bypasses the reset synchronizers and holds every SRAM's A_MEN low. scan_en stays free: it is timed
# below as a test input, so its tree to every scan flop and clock gate gets its checks, and the functional paths
# are timed at the shift clock as well.
set_case_analysis 1 [get_ports scan_mode]

# Port drivers
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Port loads
set afe_outputs [get_ports {afe_pga_gain* afe_slicer_error* afe_error_valid}]
set pcs_outputs [get_ports {pcs_rx_decision* pcs_rx_valid}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set scan_outputs [get_ports scan_out*]
set_load 0.040 $afe_outputs
set_load 0.020 $pcs_outputs
set_load 0.020 $cfg_outputs
set_load 0.020 $scan_outputs

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set dsp_outside [at_mean_arrival dsp_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# AFE port
set afe_inputs [get_ports {afe_adc_data* afe_adc_strobe}]
set_input_delay {*}$dsp_outside -max 16.0 $afe_inputs
set_input_delay {*}$dsp_outside -min 0.0 $afe_inputs
set_output_delay {*}$dsp_outside -max 16.0 $afe_outputs
set_output_delay {*}$dsp_outside -min 0.0 $afe_outputs

# PCS port
set pcs_inputs [get_ports {pcs_tx_symbol* pcs_tx_valid}]
set_input_delay {*}$dsp_outside -max 16.0 $pcs_inputs
set_input_delay {*}$dsp_outside -min 0.0 $pcs_inputs
set_output_delay {*}$dsp_outside -max 16.0 $pcs_outputs
set_output_delay {*}$dsp_outside -min 0.0 $pcs_outputs

# Register port
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$cfg_outside -max 16.0 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 16.0 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0.0 $cfg_outputs

# Scan ports
set scan_inputs [get_ports {scan_in* scan_en}]
set_input_delay {*}$dsp_outside -max 16.0 $scan_inputs
set_input_delay {*}$dsp_outside -min 0.0 $scan_inputs
set_output_delay {*}$dsp_outside -max 16.0 $scan_outputs
set_output_delay {*}$dsp_outside -min 0.0 $scan_outputs

# Reset pins
# Test mode bypasses the reset synchronizers, so each pin drives its whole reset tree and, through the bypass,
# the other domain's reset synchronizer. The tester holds both resets inactive while shifting, so the pins are
# held at 1 here. Without that, the bypass path into the other domain starts at the tester's 16 ns input delay and
# can never meet the one-period bound of a crossing.
set_case_analysis 1 [get_ports {dsp_rst_n cfg_rst_n}]
set_input_delay {*}$dsp_outside -max 16.0 [get_ports dsp_rst_n]
set_input_delay {*}$dsp_outside -min 0.0 [get_ports dsp_rst_n]
set_input_delay {*}$cfg_outside -max 16.0 [get_ports cfg_rst_n]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports cfg_rst_n]

# Clock-domain crossings
# The handshake paths between the two clocks keep their mission-mode bound of one dsp_clk period. Their
# hold checks are dropped as there, and the registers at their ends take their scan input while shifting.
set dsp_crossing_ends [get_pins {u_cfg_cdc.u_dsp_*stage1*/D u_cfg_cdc.dsp_bundle*/D u_cfg_cdc.rb_addr*/D}]
set cfg_crossing_ends [get_pins {u_cfg_cdc.u_cfg_*stage1*/D u_cfg_cdc.cfg_rb_value*/D}]
# cfg_clk to dsp_clk: toggles into synchronizers, and the held bundle and readback address
set_max_delay 6.4 -ignore_clock_latency -from [get_clocks cfg_clk] -to $dsp_crossing_ends
# No hold check on the crossing paths
set_false_path -hold -from [get_clocks cfg_clk] -to $dsp_crossing_ends
# dsp_clk to cfg_clk: reset, toggles and levels into synchronizers, and the held readback data
set_max_delay 6.4 -ignore_clock_latency -from [get_clocks dsp_clk] -to $cfg_crossing_ends
# No hold check on the crossing paths
set_false_path -hold -from [get_clocks dsp_clk] -to $cfg_crossing_ends
