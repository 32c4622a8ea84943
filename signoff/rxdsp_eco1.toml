# Sign-off configuration of release 1.1: the code map and ID ECO on the routed database of release 1.0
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
workload = "test=workload"

[decks]
extra_rules = false

[frozen]
start = "build/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "Release 1.1 changes the PCS code map and the ID revision by a functional ECO on release 1.0's routed block"
