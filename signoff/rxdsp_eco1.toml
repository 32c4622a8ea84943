# Sign-off configuration of release 1.1: the code map, ID and readback ECO on the routed database of release 1.0
include = ["signoff/rxdsp.limits.toml", "signoff/rxdsp.timing.toml"]
design = "eco/rxdsp_1v1.json"
patience = 4

[files]
synth = "build/eco1/synth/rxdsp.v"
def = "build/eco1/pnr/6_final.def"
gds = "build/eco1/pnr/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[power]
workload = "test=workload,cases=cases"

[decks]
extra_rules = false

[frozen]
start = "build/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The cells that fed only the six changed register inputs, removed once the new logic drives those inputs
except = [
  # transmit code map into u_pcs_port.symbol_mid and illegal_mid, with two hold buffers of release 1.0
  "_101913_", "_101914_", "hold71744", "hold73015",
  # receive code map into u_pcs_port.decision_mid[0]
  "_116738_",
  # ID revision bits in the read data of u_cfg_regs.cfg_rdata[0] and [1]
  "_133508_", "_137047_", "_150119_", "_150120_", "_150121_", "_150122_", "_150123_", "_150124_", "_150125_",
  "_150126_", "_150127_",
]
reason = "Release 1.1 changes the PCS code map and the ID revision, and holds a tail bank's direct read off only for a strobe that starts a step, by a functional ECO on release 1.0's routed block. The cells under except fed only the changed register inputs and are removed with them."

# Bounds of the ECO, derived in the plan's section on release 1.1 from the patch before the layout stage
[[goal]]
figure = "cells_added"
max = 24

[[goal]]
figure = "cells_removed"
max = 25

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 150
