# Sign-off configuration of rxdsp4, the derivative at four tail banks (release 2.0)
include = ["signoff/rxdsp4.limits.toml", "signoff/rxdsp.timing.toml"]
design = "derivative/rxdsp4.json"
patience = 4

[files]
synth = "build/rxdsp4/synth/rxdsp.v"
def = "build/rxdsp4/pnr/6_final.def"
gds = "build/rxdsp4/pnr/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[power]
workload = "test=workload,cases=cases"

[decks]
# Over 10,000 cells the release leaves the extra rules out as well
extra_rules = false
