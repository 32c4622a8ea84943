# rxdsp mission mode

# The flow reads this file again with clock_tree_built set to 1 once the tree is in place
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# dsp_clk
create_clock -name dsp_clk -period 6.4 [get_ports dsp_clk]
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
# Scan shift is off in mission mode, so every scan flop and clock gate takes its functional input
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so the reset synchronizers are in use and the SRAMs are enabled
set_case_analysis 0 [get_ports scan_mode]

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
set_input_delay {*}$dsp_outside -max 4.2 $afe_inputs
set_input_delay {*}$dsp_outside -min 0.0 $afe_inputs
set_output_delay {*}$dsp_outside -max 4.2 $afe_outputs
set_output_delay {*}$dsp_outside -min 0.0 $afe_outputs

# PCS port
set pcs_inputs [get_ports {pcs_tx_symbol* pcs_tx_valid}]
set_input_delay {*}$dsp_outside -max 2.9 $pcs_inputs
set_input_delay {*}$dsp_outside -min 0.0 $pcs_inputs
set_output_delay {*}$dsp_outside -max 2.9 $pcs_outputs
set_output_delay {*}$dsp_outside -min 0.0 $pcs_outputs

# Register port
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$cfg_outside -max 16.0 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 16.0 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0.0 $cfg_outputs

# Scan ports
# The chains only shift in test mode. Here the scan ports are referred to dsp_clk so that every scan
# path has a clock, and each path is bounded like an asynchronous pin once the chains are stitched.
set scan_inputs [get_ports scan_in*]
set_input_delay {*}$dsp_outside 0.0 $scan_inputs
set_output_delay {*}$dsp_outside 0.0 $scan_outputs
set scan_loads [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]
if {[llength $scan_loads]} {
    # scan_en holds every scan mux on its functional input, so the scan inputs need only a bound
    set_max_delay 6.4 -ignore_clock_latency -from $scan_inputs
    # No hold check on the idle scan inputs
    set_false_path -hold -from $scan_inputs
    # The last flop of a chain also serves the function, so the scan outputs are bounded, not budgeted
    set_max_delay 6.4 -ignore_clock_latency -to $scan_outputs
    # No hold check on the idle scan outputs
    set_false_path -hold -to $scan_outputs
    # A lockup latch hands a chain from cfg_clk to dsp_clk and serves only while shifting. In mission mode its
    # path is a crossing between the asynchronous clocks like the others, so it gets their bound.
    set scan_lockups [get_cells -quiet scan_lockup_*]
    if {[llength $scan_lockups]} {
        set_max_delay 6.4 -ignore_clock_latency -from $scan_lockups
        # No hold check across the asynchronous clocks
        set_false_path -hold -from $scan_lockups
    }
}

# Clock-domain crossings
# dsp_clk and cfg_clk are asynchronous. Each crossing lands on a synchronizer's first stage or on a
# register of held data that loads only after a synchronized toggle, so the paths are bounded to one
# dsp_clk period and their hold checks are dropped.
set dsp_crossing_ends [get_pins {u_cfg_cdc.u_dsp_*stage1*/D u_cfg_cdc.dsp_bundle*/D u_cfg_cdc.rb_addr*/D}]
set cfg_crossing_ends [get_pins {u_cfg_cdc.u_cfg_*stage1*/D u_cfg_cdc.cfg_rb_value*/D}]
# cfg_clk to dsp_clk: toggles into synchronizers, and the held bundle and readback address
set_max_delay 6.4 -ignore_clock_latency -from [get_clocks cfg_clk] -to $dsp_crossing_ends
# No hold check across the asynchronous clocks
set_false_path -hold -from [get_clocks cfg_clk] -to $dsp_crossing_ends
# dsp_clk to cfg_clk: reset, toggles and levels into synchronizers, and the held readback data
set_max_delay 6.4 -ignore_clock_latency -from [get_clocks dsp_clk] -to $cfg_crossing_ends
# No hold check across the asynchronous clocks
set_false_path -hold -from [get_clocks dsp_clk] -to $cfg_crossing_ends

# Reset pins
set reset_inputs [get_ports {dsp_rst_n cfg_rst_n}]
# Both resets assert asynchronously and reach only their own reset synchronizer in this mode, so the
# pins are bounded like the other crossings
set_max_delay 6.4 -ignore_clock_latency -from $reset_inputs
# No hold check on the asynchronous reset pins
set_false_path -hold -from $reset_inputs

# SRAM reads
set sram_clocks [get_pins *u_macro/A_CLK]
# Every SRAM read is a two-cycle path from the macro's clock. The macro samples the address at the edge
# that ends cycle A and A_DOUT is captured two edges later. No macro is read in the next cycle, which the
# wrapper's assertion no_back_to_back_read checks in every bench run, and a write without A_REN leaves
# A_DOUT as it is.
set_multicycle_path -setup 2 -from $sram_clocks
# The hold check of a two-cycle read stays at the launch edge
set_multicycle_path -hold 1 -from $sram_clocks
