# Settings of the derivative rxdsp4 (four tail banks), read over flow/settings.tcl

# Floorplan
# The outline is derived from the synthesized area at 60% until the derivative's RTL freezes after its first full
# pass; it is then fixed here from the placed area at 60%, 1.5:1 (scripts/die_outline.py), as for release 1.0.
set frozen_die {}
