# Sign-off configuration of rxdsp4, the derivative at four tail banks (release 2.0)
include = ["signoff/rxdsp4.limits.toml", "signoff/rxdsp.timing.toml"]
design = "derivative/rxdsp4.json"
patience = 4

[files]
synth = "build/rxdsp4/eco1/synth/rxdsp.v"
def = "build/rxdsp4/eco1/pnr/6_final.def"
gds = "build/rxdsp4/eco1/pnr/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[power]
workload = "test=workload,cases=cases"

[decks]
# Over 10,000 cells the release leaves the extra rules out as well
extra_rules = false

[frozen]
start = "build/rxdsp4/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "The readback mend reaches rxdsp4 by a functional ECO on the routed block laid out without it: an AND of the registered strobe and STATUS.primed's register, through a buffer beside that register, into the one gate that takes the strobe into the tail banks' direct reads. No cell is removed."

# Bounds of the ECO, derived in the specification's section on the derivative from the patch before the layout stage
[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 30
