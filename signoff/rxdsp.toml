# Sign-off configuration of rxdsp, the one and only level
include = ["signoff/rxdsp.limits.toml", "signoff/rxdsp.timing.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/synth/rxdsp.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[power]
workload = "test=workload"

[decks]
# Over 10,000 cells the release leaves the extra rules out as well
extra_rules = false
