# Settings of the derivative rxdsp4 (four tail banks), read over flow/settings.tcl

# Floorplan
# Frozen outline in um: the placed area of run R15 (2,987,138 um2) at 60% of the core, 1.5:1 (scripts/die_outline.py)
set frozen_die {2761.29 1840.86}

# Placement
# The data ports' registers are fixed beside their pins, as the port budgets assume
set port_register_ports {afe_* pcs_* cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_rdata*}

# Clock tree
# The FFE's half-select registers launch the block's longest path (run R16): their clock is taken higher up
set early_clock_registers {u_ffe.second_half* u_ffe.second_update*}
set clock_cell_padding 3

# Routing
# One clock gate found no column clear of the trunk wires within twelve sites in five rounds, nor within 24, since
# its row had no gap as wide as the gate there (run R18). Three empty sites each side of a clock cell leave it room.
set trunk_pin_sites 24
