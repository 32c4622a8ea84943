# Implementation flow: synthesis, floorplan, scan, power grid, placement, clock trees, routing and GDS

ifndef TOOLS_MK
include tools/tools.mk
endif

DESIGN_TOP     ?= rxdsp
TAIL_BANKS     ?= 3
RTL_FILES      ?= $(sort $(wildcard rtl/*.sv))
FUNC_SDC       ?= constraints/rxdsp_func.sdc
SDC_HELPER_DIR ?= /opt/signoff
KIT_DIR        ?= $(FLOW_HOME)/platforms/ihp-sg13g2

BUILD_DIR ?= build
# A derivative's settings file, read over flow/settings.tcl by every script that reads the settings; empty for rxdsp
DESIGN_SETTINGS ?=
export DESIGN_SETTINGS
GDS_WRITER ?= klayout -zz -r
SYNTH_DIR  = $(BUILD_DIR)/synth
PNR_DIR    = $(BUILD_DIR)/pnr
STAMP_DIR  = $(BUILD_DIR)/stamps

# Environment of every stage. The constraints pick their derates from the sign-off corner.
FLOW_ENV = DESIGN_TOP=$(DESIGN_TOP) TAIL_BANKS=$(TAIL_BANKS) KIT_DIR=$(KIT_DIR) TOOL_THREADS=$(TOOL_THREADS) \
  SDC_HELPER_DIR=$(SDC_HELPER_DIR) SYNTH_DIR=$(SYNTH_DIR) PNR_DIR=$(PNR_DIR) \
  SIGNOFF_MODE=func SIGNOFF_CORNER=slow_1p08V_125C SIGNOFF_ROLE=slow LAYOUT_HOOKS=$(LAYOUT_HOOKS)

.PHONY: synth floorplan place cts route final gds views FORCE

synth: $(SYNTH_DIR)/$(DESIGN_TOP).v
floorplan: $(PNR_DIR)/1_3_pdn.odb
place: $(PNR_DIR)/2_place.odb $(PNR_DIR)/place.png
cts: $(PNR_DIR)/3_cts.odb
route: $(PNR_DIR)/5_3_repair.odb
final: $(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.v
gds: $(PNR_DIR)/6_final.gds $(PNR_DIR)/final.png

# Content stamps
# A stage reruns when the sum of its inputs changes. The stamp is rewritten only then, so make can go by its date.
# Each stage sums only its own sections of the settings.
# The heading Derivative is no stage's: a derivative's settings file enters its stamps whole (LAYOUT_COMMON).
SETTINGS_HEADINGS = Kit views|Layout|Synthesis|Floorplan|Scan|Power grid|Placement|Clock tree|Routing|Derivative
LAYOUT_SETTINGS   = Kit views|Layout

define stamp
	@mkdir -p $(@D)
	@{ awk -v want='^# ($(1))$$' -v all='^# ($(SETTINGS_HEADINGS))$$' \
	     '$$0 ~ all { keep = ($$0 ~ want) } keep' flow/settings.tcl; \
	   cat $(filter-out FORCE,$^); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define layout
	@mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/reports
	$(FLOW_ENV) INPUT_DB=$(2) OUTPUT_DB=$@ NETLIST=$(SYNTH_DIR)/$(DESIGN_TOP).v FUNC_SDC=$(SYNTH_DIR)/$(DESIGN_TOP).sdc \
	  $(PNR) flow/$(1).tcl > $(PNR_DIR)/logs/$(1).log 2>&1 || { rm -f $@; tail -40 $(PNR_DIR)/logs/$(1).log; exit 1; }
endef

# Synthesis
SYNTH_INPUTS = $(RTL_FILES) $(FUNC_SDC) $(wildcard constraints/*.tcl) tools/synth.tcl

$(STAMP_DIR)/synth.sum: $(SYNTH_INPUTS) FORCE
	$(call stamp,Kit views|Synthesis,$(SYNTH) TAIL_BANKS=$(TAIL_BANKS) $(RTL_FILES))

$(SYNTH_DIR)/$(DESIGN_TOP).v: $(STAMP_DIR)/synth.sum
	@mkdir -p $(SYNTH_DIR)
	$(FLOW_ENV) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) SYNTH_PARAMETERS="TAIL_BANKS=$(TAIL_BANKS)" \
	  $(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || { rm -f $@; tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	cp $(FUNC_SDC) $(SYNTH_DIR)/$(DESIGN_TOP).sdc
	@cat $(SYNTH_DIR)/counts.txt

$(SYNTH_DIR)/$(DESIGN_TOP).sdc: $(SYNTH_DIR)/$(DESIGN_TOP).v

# Floorplan, scan swap and power grid
LAYOUT_COMMON = flow/setup.tcl $(LAYOUT_HOOKS) $(SYNTH_DIR)/$(DESIGN_TOP).sdc $(DESIGN_SETTINGS)

$(STAMP_DIR)/floorplan.sum: $(SYNTH_DIR)/$(DESIGN_TOP).v flow/floorplan.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(LAYOUT_SETTINGS)|Floorplan|Scan,$(PNR))

$(PNR_DIR)/1_1_floorplan.odb: $(STAMP_DIR)/floorplan.sum
	$(call layout,floorplan,)

$(STAMP_DIR)/scan_swap.sum: $(PNR_DIR)/1_1_floorplan.odb flow/scan_swap.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(LAYOUT_SETTINGS)|Scan,$(PNR))

$(PNR_DIR)/1_2_scan.odb: $(STAMP_DIR)/scan_swap.sum
	$(call layout,scan_swap,$(PNR_DIR)/1_1_floorplan.odb)

$(STAMP_DIR)/pdn.sum: $(PNR_DIR)/1_2_scan.odb flow/pdn.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(LAYOUT_SETTINGS)|Power grid,$(PNR))

$(PNR_DIR)/1_3_pdn.odb: $(STAMP_DIR)/pdn.sum
	$(call layout,pdn,$(PNR_DIR)/1_2_scan.odb)

# Placement
$(STAMP_DIR)/place.sum: $(PNR_DIR)/1_3_pdn.odb flow/place.tcl flow/port_registers.tcl flow/scan_stitch.tcl flow/clock_gates.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(LAYOUT_SETTINGS)|Scan|Placement,$(PNR))

$(PNR_DIR)/2_place.odb: $(STAMP_DIR)/place.sum
	$(call layout,place,$(PNR_DIR)/1_3_pdn.odb)

$(PNR_DIR)/2_place.def $(PNR_DIR)/2_stitched.v: $(PNR_DIR)/2_place.odb

$(STAMP_DIR)/picture.sum: $(PNR_DIR)/2_place.def flow/picture.tcl FORCE
	$(call stamp,Kit views,$(VIEWER))

$(PNR_DIR)/place.png: $(STAMP_DIR)/picture.sum
	$(FLOW_ENV) DEF=$(PNR_DIR)/2_place.def IMAGE=$@ $(VIEWER) flow/picture.tcl > $(PNR_DIR)/logs/picture.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/logs/picture.log; exit 1; }

# Netlist of the placed design
$(PNR_DIR)/2_place.v: $(PNR_DIR)/2_place.odb flow/netlist.tcl
	$(FLOW_ENV) INPUT_DB=$(PNR_DIR)/2_place.odb NETLIST_OUT=$@ $(PNR) flow/netlist.tcl \
	  > $(PNR_DIR)/logs/netlist.log 2>&1 || { rm -f $@; tail -20 $(PNR_DIR)/logs/netlist.log; exit 1; }

# Clock trees
$(STAMP_DIR)/cts.sum: $(PNR_DIR)/2_place.odb flow/cts.tcl flow/early_clocks.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(LAYOUT_SETTINGS)|Placement|Clock tree,$(PNR))

$(PNR_DIR)/3_cts.odb: $(STAMP_DIR)/cts.sum
	$(call layout,cts,$(PNR_DIR)/2_place.odb)

# Global and detailed routing
$(STAMP_DIR)/global_route.sum: $(PNR_DIR)/3_cts.odb flow/global_route.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(LAYOUT_SETTINGS)|Placement|Routing,$(PNR))

$(PNR_DIR)/5_1_grt.odb: $(STAMP_DIR)/global_route.sum
	$(call layout,global_route,$(PNR_DIR)/3_cts.odb)

$(STAMP_DIR)/detail_route.sum: $(PNR_DIR)/5_1_grt.odb flow/detail_route.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(LAYOUT_SETTINGS)|Routing,$(PNR))

$(PNR_DIR)/5_2_route.odb: $(STAMP_DIR)/detail_route.sum
	$(call layout,detail_route,$(PNR_DIR)/5_1_grt.odb)

# Timing repair on the routed design
$(STAMP_DIR)/routed_repair.sum: $(PNR_DIR)/5_2_route.odb flow/routed_repair.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(LAYOUT_SETTINGS)|Routing,$(PNR))

$(PNR_DIR)/5_3_repair.odb: $(STAMP_DIR)/routed_repair.sum
	$(call layout,routed_repair,$(PNR_DIR)/5_2_route.odb)

# Clock cells moved clear of other trunk wires, their nets rerouted
$(STAMP_DIR)/trunk_pins.sum: $(PNR_DIR)/5_3_repair.odb flow/trunk_pins.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(LAYOUT_SETTINGS)|Routing,$(PNR))

$(PNR_DIR)/5_4_trunk_pins.odb: $(STAMP_DIR)/trunk_pins.sum
	$(call layout,trunk_pins,$(PNR_DIR)/5_3_repair.odb)

# Fill, final views and reports
$(STAMP_DIR)/finish.sum: $(PNR_DIR)/5_4_trunk_pins.odb flow/finish.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(LAYOUT_SETTINGS)|Routing,$(PNR))

$(PNR_DIR)/6_final.odb: $(STAMP_DIR)/finish.sum
	$(call layout,finish,$(PNR_DIR)/5_4_trunk_pins.odb)

$(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.v: $(PNR_DIR)/6_final.odb

# GDS
$(STAMP_DIR)/gds.sum: $(PNR_DIR)/6_final.def flow/gds.py FORCE
	$(call stamp,Kit views,$(GDS_WRITER))

$(PNR_DIR)/6_final.gds: $(STAMP_DIR)/gds.sum
	$(FLOW_ENV) DEF=$(PNR_DIR)/6_final.def GDS=$@ $(GDS_WRITER) flow/gds.py > $(PNR_DIR)/logs/gds.log 2>&1 \
	  || { rm -f $@; tail -20 $(PNR_DIR)/logs/gds.log; exit 1; }

$(STAMP_DIR)/final_picture.sum: $(PNR_DIR)/6_final.def flow/picture.tcl FORCE
	$(call stamp,Kit views,$(VIEWER))

$(PNR_DIR)/final.png: $(STAMP_DIR)/final_picture.sum
	$(FLOW_ENV) DEF=$(PNR_DIR)/6_final.def IMAGE=$@ $(VIEWER) flow/picture.tcl > $(PNR_DIR)/logs/final_picture.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/logs/final_picture.log; exit 1; }

# Hand-off views
# One session for each corner's timing model and parasitics (the slow one also writes the abstract and the
# netlist), and one for each mode's constraints. flow/views.tcl says why.
VIEWS_DIR    = $(BUILD_DIR)/views
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES   = func shift
VIEW_FILES   = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).lib) \
               $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN_TOP)_$(mode).sdc) \
               $(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEWS_DIR)/$(DESIGN_TOP).v $(VIEWS_DIR)/$(DESIGN_TOP).gds

views: $(VIEW_FILES)

$(STAMP_DIR)/views.sum: $(PNR_DIR)/6_final.odb flow/views.tcl $(LAYOUT_COMMON) $(FUNC_SDC) \
    $(foreach mode,$(VIEW_MODES),constraints/$(DESIGN_TOP)_$(mode).sdc) FORCE
	$(call stamp,$(LAYOUT_SETTINGS),$(PNR) $(VIEW_CORNERS))

$(VIEWS_DIR)/$(DESIGN_TOP)_%.lib: $(STAMP_DIR)/views.sum
	@mkdir -p $(VIEWS_DIR)
	$(FLOW_ENV) INPUT_DB=$(PNR_DIR)/6_final.odb VIEW_KIND=model VIEW_CORNER=$* VIEW_SDC=$(FUNC_SDC) VIEWS_DIR=$(VIEWS_DIR) \
	  $(PNR) flow/views.tcl > $(VIEWS_DIR)/model_$*.log 2>&1 || { rm -f $@; tail -20 $(VIEWS_DIR)/model_$*.log; exit 1; }

$(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEWS_DIR)/$(DESIGN_TOP).v: $(VIEWS_DIR)/$(DESIGN_TOP)_slow_1p08V_125C.lib

$(VIEWS_DIR)/$(DESIGN_TOP)_%.sdc: $(STAMP_DIR)/views.sum
	@mkdir -p $(VIEWS_DIR)
	$(FLOW_ENV) INPUT_DB=$(PNR_DIR)/6_final.odb VIEW_KIND=sdc VIEW_CORNER=slow_1p08V_125C \
	  VIEW_SDC=constraints/$(DESIGN_TOP)_$*.sdc VIEWS_DIR=$(VIEWS_DIR) \
	  $(PNR) flow/views.tcl > $(VIEWS_DIR)/sdc_$*.log 2>&1 || { rm -f $@; tail -20 $(VIEWS_DIR)/sdc_$*.log; exit 1; }

$(VIEWS_DIR)/$(DESIGN_TOP).gds: $(PNR_DIR)/6_final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Worst path of each bank-to-bank, broadcast, readback and PCS group
BANK_PATHS_DB ?= $(PNR_DIR)/2_place.odb
.PHONY: report-bank-paths
report-bank-paths: $(BANK_PATHS_DB)
	$(FLOW_ENV) INPUT_DB=$(BANK_PATHS_DB) FUNC_SDC=$(SYNTH_DIR)/$(DESIGN_TOP).sdc \
	  REPORT=$(PNR_DIR)/reports/bank_paths_$(basename $(notdir $(BANK_PATHS_DB))).txt \
	  $(PNR) scripts/report_bank_paths.tcl > $(PNR_DIR)/logs/bank_paths.log 2>&1 || { tail -20 $(PNR_DIR)/logs/bank_paths.log; exit 1; }
	@cat $(PNR_DIR)/reports/bank_paths_$(basename $(notdir $(BANK_PATHS_DB))).txt
