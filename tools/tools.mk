# Tool command lines for synthesis, layout, simulation and equivalence

TOOLS_MK := 1

TOOL_THREADS ?= 8

# Synthesis
SYNTH = gatesyn tools/synth.tcl

# Layout
PNR = laypnr -no_init -no_splash -threads $(TOOL_THREADS) -exit
# The layout steps that need the tool's own commands, as Tcl procedures that the flow calls
LAYOUT_HOOKS = tools/layout_hooks.tcl

# Pictures of a layout, from its DEF
VIEWER = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(TOOL_THREADS) -exit

# Simulation
SIM = poppy sim --threads $(TOOL_THREADS)

# Equivalence
EQUIV = eqcheck

# Equivalence proofs of the derivative's mutant survivors
include tools/mutant_proofs.mk
