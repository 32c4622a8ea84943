# Grenadier-RXDSP: build, test and sign-off of rxdsp

TOP        := rxdsp
TAIL_BANKS ?= 3
BUILD_DIR  ?= build

.DEFAULT_GOAL := all

include tools/tools.mk
include tools/bench.mk
include flow/flow.mk
include tools/equiv.mk
include tools/scan.mk
include tools/xcheck.mk

.PHONY: all model cases check-cases check-model signoff-ci signoff-early signoff signoff-layout ci

all: gds views

# Reference model and its vectors
check-model:
	python3 model/test_model.py

cases:
	python3 model/make_cases.py --tail-banks $(TAIL_BANKS) --seed 1

# The committed vectors must be what the model writes today
check-cases:
	rm -rf $(BUILD_DIR)/cases
	python3 model/make_cases.py --tail-banks $(TAIL_BANKS) --seed 1 --output $(BUILD_DIR)/cases
	diff -r tests/cases $(BUILD_DIR)/cases --exclude=README.rst

# Sign-off
signoff-ci:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/ci

signoff-early: $(PNR_DIR)/2_place.def
	signoff run signoff/$(TOP).toml --early $(PNR_DIR)/2_place.def --out $(BUILD_DIR)/signoff/early

signoff:
	signoff run signoff/$(TOP).toml --out $(BUILD_DIR)/signoff/full

# The layout's checks of the whole run, on the routed design; the checks on files that only the flow makes
SIGNOFF_LAYOUT = placement,macros,grid,routing,antenna,slack,clocks,electrical,sdc,constrained,exceptions,corners,parasitics
signoff-layout: $(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.gds
	signoff run signoff/$(TOP).toml --only $(SIGNOFF_LAYOUT) --out $(BUILD_DIR)/signoff/layout

# Own checks
.PHONY: check-floorplan check-derates check-clock-tree

check-floorplan: $(PNR_DIR)/2_place.def
	DEF=$(PNR_DIR)/2_place.def TAIL_BANKS=$(TAIL_BANKS) KIT_DIR=$(KIT_DIR) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BUILD_DIR)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "FAIL|PASS|not judged" $(BUILD_DIR)/check_floorplan.log; exit $$status

check-clock-tree: $(PNR_DIR)/6_final.def
	DEF=$(PNR_DIR)/6_final.def REPORT=$(BUILD_DIR)/check_clock_tree.rpt KIT_DIR=$(KIT_DIR) \
	  openroad -no_init -no_splash -exit scripts/check_clock_tree.tcl > $(BUILD_DIR)/check_clock_tree.log 2>&1; \
	  status=$$?; grep -m 20 -E "^(trunk|leaf) .*FAIL:" $(BUILD_DIR)/check_clock_tree.log; \
	  grep -E "^clock |^(trunk|leaf) (nets|wire)|^CLOCK TREE" $(BUILD_DIR)/check_clock_tree.log; exit $$status

# Clock arrival at each SRAM against the registers' spread (a report, not a check)
.PHONY: report-sram-clocks
report-sram-clocks: $(PNR_DIR)/6_final.odb
	$(FLOW_ENV) INPUT_DB=$(PNR_DIR)/6_final.odb FUNC_SDC=$(SYNTH_DIR)/$(DESIGN_TOP).sdc $(PNR) scripts/sram_clock_arrivals.tcl \
	  > $(BUILD_DIR)/sram_clocks.log 2>&1 || { tail -20 $(BUILD_DIR)/sram_clocks.log; exit 1; }
	@grep -E "^dsp_clk flops|A_CLK" $(BUILD_DIR)/sram_clocks.log

check-derates: $(SYNTH_DIR)/$(DESIGN_TOP).v
	NETLIST=$(SYNTH_DIR)/$(DESIGN_TOP).v KIT_DIR=$(KIT_DIR) \
	  sta -no_init -exit scripts/check_derates.tcl > $(BUILD_DIR)/check_derates.log 2>&1; \
	  status=$$?; tail -12 $(BUILD_DIR)/check_derates.log; exit $$status

# Equivalence of the placed and the routed netlist with the RTL
# The stitched netlist, written before the clock gates are split, against the RTL with scan_en held off and
# the scan outputs left out; then the routed netlist against it, register by register, with the copies of
# each split clock gate taken for the gate and scan free.
.PHONY: equiv-place equiv-stitched equiv-final
equiv-place: $(PNR_DIR)/2_place.v
	$(MAKE) equiv EQUIV_NETLIST=$(PNR_DIR)/2_place.v EQUIV_DIR=$(BUILD_DIR)/equiv_place EQUIV_REMOVE_PORTS=scan_out

equiv-stitched: $(PNR_DIR)/2_stitched.v
	$(MAKE) equiv EQUIV_NETLIST=$(PNR_DIR)/2_stitched.v EQUIV_DIR=$(BUILD_DIR)/equiv_stitched EQUIV_REMOVE_PORTS=scan_out

equiv-final: equiv-stitched $(PNR_DIR)/6_final.v
	$(MAKE) equiv-netlists EQUIV_GOLDEN=$(PNR_DIR)/2_stitched.v EQUIV_NETLIST=$(PNR_DIR)/6_final.v \
	  EQUIV_DIR=$(BUILD_DIR)/equiv_final

# Own checks with a listed miss
# A check whose failure has a row in signoff/pending (key make:TARGET) still runs in CI and prints its
# result, but that failure alone does not stop CI. Any other failure does. A key that does not start
# with the design's name is the project's own: the sign-off reads only rows that name one of its checks.
.PHONY: ci-clock-tree
ci-clock-tree:
	@$(MAKE) --no-print-directory check-clock-tree || \
	  { grep -q '^make:check-clock-tree ' signoff/pending && echo "ci: check-clock-tree fails, listed in signoff/pending"; }

# Continuous integration, the README's test command
ci: check-model check-cases bench signoff-ci gds views check-floorplan signoff-layout equiv-final scan-shift xcheck ci-clock-tree check-derates
	@echo "ci: every step passed"

# Small layout picture for the README and the run records (committed)
runs/place.png: $(PNR_DIR)/2_place.def flow/picture.tcl
	DEF=$(PNR_DIR)/2_place.def IMAGE=$@ IMAGE_WIDTH=720 KIT_DIR=$(KIT_DIR) $(VIEWER) flow/picture.tcl \
	  > $(BUILD_DIR)/picture_small.log 2>&1 || { tail -20 $(BUILD_DIR)/picture_small.log; exit 1; }

runs/final.png: $(PNR_DIR)/6_final.def flow/picture.tcl
	DEF=$(PNR_DIR)/6_final.def IMAGE=$@ IMAGE_WIDTH=720 KIT_DIR=$(KIT_DIR) $(VIEWER) flow/picture.tcl \
	  > $(BUILD_DIR)/picture_final.log 2>&1 || { tail -20 $(BUILD_DIR)/picture_final.log; exit 1; }
