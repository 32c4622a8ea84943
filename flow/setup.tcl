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

# Clock network
# A leaf net drives the clock pin of a register or a macro. Every other net of the clock network is trunk, from the
# root down to the last buffer above the leaves, and runs through the clock gates into the trees behind them.
# Returns the trunk nets and the leaf nets.
proc clock_network {} {
    set block [ord::get_db_block]
    set trunk {}
    set leaves {}
    foreach clock_port {dsp_clk cfg_clk} {
        set queue [list [[$block findBTerm $clock_port] getNet]]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            set is_leaf 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set out "NULL"
                if {[$master isBlock] || ([$master isSequential] && [$inst findITerm GCLK] eq "NULL")} {
                    set is_leaf 1
                } elseif {[$inst findITerm GCLK] ne "NULL"} {
                    set out [$inst findITerm GCLK]
                } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
                    set out [$inst findITerm X]
                    if {$out eq "NULL"} { set out [$inst findITerm Y] }
                }
                if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
            }
            if {$is_leaf} { lappend leaves $net } else { lappend trunk $net }
        }
    }
    return [list $trunk $leaves]
}

# Room beside the clock cells
# Each trunk pin rises to Metal4 through a stack whose landing takes the trunk rule's width and spacing. Two such
# pins in abutting cells stand closer than that, and the router then steps one of them sideways on Metal2 or
# Metal3, so every cell of the clock network keeps a few empty sites on each side in every legalization.
proc pad_clock_cells {} {
    global clock_cell_padding
    lassign [clock_network] trunk leaves
    set cells {}
    foreach net [concat $trunk $leaves] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend cells [[$iterm getInst] getName] }
        }
    }
    if {[llength $cells]} {
        set_placement_padding -instances [get_cells $cells] -left $clock_cell_padding -right $clock_cell_padding
    }
    return [llength $cells]
}
