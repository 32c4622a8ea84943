# Grenadier-RXDSP: build, test and sign-off of rxdsp

TOP        := rxdsp
TAIL_BANKS ?= 3
BUILD_DIR  ?= build

.DEFAULT_GOAL := all

include tools/tools.mk
include tools/bench.mk
include flow/flow.mk
include flow/eco.mk
include flow/rxdsp4.mk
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
SIGNOFF_CORES ?= $(TOOL_THREADS)
SIGNOFF_RUN = signoff run signoff/$(TOP).toml -j $(SIGNOFF_CORES)

signoff-ci:
	$(SIGNOFF_RUN) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/ci

# Constraints and taps on the placed design
signoff-early: $(PNR_DIR)/2_place.def
	$(SIGNOFF_RUN) --early $(PNR_DIR)/2_place.def --out $(BUILD_DIR)/signoff/early

# The layout's checks of the whole run, on the routed design; the checks on files that only the flow makes
SIGNOFF_LAYOUT = placement,macros,grid,routing,antenna,slack,clocks,electrical,sdc,constrained,exceptions,corners,parasitics
signoff-layout: $(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.gds
	$(SIGNOFF_RUN) --only $(SIGNOFF_LAYOUT) --out $(BUILD_DIR)/signoff/layout

# Whole sign-off and the project's own checks, for release 1.0, the ECO of release 1.1 and the derivative rxdsp4
# Every step runs to the end before the verdict. Under the release bars an item on the sign-off's pending list
# fails too; with SIGNOFF_FLAGS= it says SIGNOFF OPEN instead. An own check's failure passes only if
# signoff/pending has a row whose key is the make target.
SIGNOFF_OWN     = scan-shift xcheck check-floorplan check-derates check-clock-tree check-sram-clocks check-views
SIGNOFF_CONFIGS = $(TOP) $(TOP)_$(ECO_NAME) $(D4_NAME)
SIGNOFF_CHECKS  = $(SIGNOFF_OWN) $(ECO_OWN) $(D4_OWN)
SIGNOFF_SUMMARY = $(BUILD_DIR)/signoff/summary.txt
# Release bars: nothing may be open. Figures are recorded in runs of their own (--record), never here.
SIGNOFF_FLAGS  ?= --release

signoff: all eco-all rxdsp4
	@mkdir -p $(BUILD_DIR)/signoff
	@rm -f $(SIGNOFF_SUMMARY)
	@failed=0; summary=$(SIGNOFF_SUMMARY); \
	for config in $(SIGNOFF_CONFIGS); do \
	  log=$(BUILD_DIR)/signoff/full_$$config.log; \
	  { signoff run signoff/$$config.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/full_$$config 2>&1; \
	    echo "signoff exit $$?"; } | tee $$log; \
	  code=$$(sed -n 's/^signoff exit //p' $$log | tail -n 1); \
	  verdict=$$(grep '^SIGNOFF ' $$log | tail -n 1 | cut -d ' ' -f 1,2); \
	  case "$$code $$verdict" in \
	    "0 SIGNOFF PASS") result=pass ;; \
	    "0 SIGNOFF OPEN") result="fail, listed in signoff/pending (SIGNOFF OPEN)" ;; \
	    *) result="FAIL ($${verdict:-no verdict}, exit $$code)"; failed=1 ;; \
	  esac; \
	  printf '%-24s %s\n' "signoff $$config" "$$result" >> $$summary; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then \
	    result=pass; grep -q "^$$check[[:space:]]" signoff/pending && result="pass (its row in signoff/pending can go)"; \
	  elif grep -q "^$$check[[:space:]]" signoff/pending; then result="fail, listed in signoff/pending"; \
	  else result=FAIL; failed=1; fi; \
	  printf '%-24s %s\n' $$check "$$result" >> $$summary; \
	done; \
	echo; echo "Sign-off summary"; cat $$summary; \
	if [ $$failed -ne 0 ]; then echo "signoff: FAIL"; exit 1; fi; \
	echo "signoff: pass, no failure outside signoff/pending"

# Own checks
.PHONY: check-floorplan check-derates check-clock-tree check-views

check-floorplan: $(PNR_DIR)/2_place.def
	DEF=$(PNR_DIR)/2_place.def TAIL_BANKS=$(TAIL_BANKS) KIT_DIR=$(KIT_DIR) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BUILD_DIR)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "FAIL|PASS|not judged" $(BUILD_DIR)/check_floorplan.log; exit $$status

check-clock-tree: $(PNR_DIR)/6_final.def
	DEF=$(PNR_DIR)/6_final.def REPORT=$(BUILD_DIR)/check_clock_tree.rpt KIT_DIR=$(KIT_DIR) \
	  openroad -no_init -no_splash -exit scripts/check_clock_tree.tcl > $(BUILD_DIR)/check_clock_tree.log 2>&1; \
	  status=$$?; grep -m 20 -E "^(trunk|leaf) .*FAIL:" $(BUILD_DIR)/check_clock_tree.log; \
	  grep -E "^clock |^(trunk|leaf) (nets|wire)|^CLOCK TREE" $(BUILD_DIR)/check_clock_tree.log; exit $$status

# Clock arrival at each SRAM against the dsp_clk registers' median, slow corner
.PHONY: check-sram-clocks report-sram-clocks
SRAM_CLOCKS_DB ?= $(PNR_DIR)/6_final.odb
check-sram-clocks: $(SRAM_CLOCKS_DB)
	$(FLOW_ENV) INPUT_DB=$(SRAM_CLOCKS_DB) FUNC_SDC=$(SYNTH_DIR)/$(DESIGN_TOP).sdc $(PNR) scripts/check_sram_clocks.tcl \
	  > $(BUILD_DIR)/check_sram_clocks.log 2>&1; \
	  status=$$?; grep -E "^dsp_clk registers|A_CLK|^SRAM CLOCKS" $(BUILD_DIR)/check_sram_clocks.log; \
	  grep -q "^SRAM CLOCKS PASS" $(BUILD_DIR)/check_sram_clocks.log && exit $$status; \
	  grep -q "^SRAM CLOCKS FAIL" $(BUILD_DIR)/check_sram_clocks.log || \
	    { tail -20 $(BUILD_DIR)/check_sram_clocks.log; echo "SRAM CLOCKS FAIL: no verdict, exit $$status"; }; exit 1

report-sram-clocks: check-sram-clocks

check-derates: $(SYNTH_DIR)/$(DESIGN_TOP).v
	NETLIST=$(SYNTH_DIR)/$(DESIGN_TOP).v KIT_DIR=$(KIT_DIR) \
	  sta -no_init -exit scripts/check_derates.tcl > $(BUILD_DIR)/check_derates.log 2>&1; \
	  status=$$?; tail -12 $(BUILD_DIR)/check_derates.log; exit $$status

# Checks of the hand-off views against the routed block; make views runs them
# A check passes only with its script's PASS line and exit status 0.
VIEW_CHECK_DIR      = $(BUILD_DIR)/check_views
VIEW_CHECK_SCRIPTS  = scripts/check_views_timing.tcl scripts/check_views_abstract.tcl scripts/check_views_sdc.tcl \
                      scripts/check_views_interface.tcl flow/settings.tcl
VIEW_CHECK_ENV      = KIT_DIR=$(KIT_DIR) VIEWS_DIR=$(VIEWS_DIR) PNR_DIR=$(PNR_DIR) CHECK_DIR=$(VIEW_CHECK_DIR)
VIEW_CHECK_OPENROAD = openroad -no_init -no_splash -threads 2 -exit
VIEW_CHECK_STA      = sta -no_init -threads 2 -exit

views: check-views
check-views: $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK_DIR)/timing_$(corner).pass) \
             $(foreach mode,$(VIEW_MODES),$(VIEW_CHECK_DIR)/sdc_$(mode).pass) $(VIEW_CHECK_DIR)/abstract.pass

# The parasitics come with each corner's timing model
$(VIEWS_DIR)/$(DESIGN_TOP)_%.spef: $(VIEWS_DIR)/$(DESIGN_TOP)_%.lib ;

$(VIEW_CHECK_DIR)/timing_%.pass: $(VIEWS_DIR)/$(DESIGN_TOP)_%.lib $(VIEWS_DIR)/$(DESIGN_TOP)_%.spef $(PNR_DIR)/6_final.v \
    constraints/$(DESIGN_TOP)_func.sdc $(VIEW_CHECK_SCRIPTS)
	@mkdir -p $(@D); rm -f $@
	$(VIEW_CHECK_ENV) VIEW_CORNER=$* CHECK_STEP=flat $(VIEW_CHECK_OPENROAD) scripts/check_views_timing.tcl \
	  > $(VIEW_CHECK_DIR)/timing_flat_$*.log 2>&1 || { tail -20 $(VIEW_CHECK_DIR)/timing_flat_$*.log; exit 1; }
	$(VIEW_CHECK_ENV) VIEW_CORNER=$* CHECK_STEP=model $(VIEW_CHECK_STA) scripts/check_views_timing.tcl \
	  > $(VIEW_CHECK_DIR)/timing_$*.log 2>&1; status=$$?; log=$(VIEW_CHECK_DIR)/timing_$*.log; \
	  grep -E "^(FAIL|PASS)|^  [a-z_]+ +(setup|hold) " $$log || tail -20 $$log; \
	  test $$status -eq 0 && grep -q "^PASS" $$log && touch $@

$(VIEW_CHECK_DIR)/sdc_%.pass: $(VIEWS_DIR)/$(DESIGN_TOP)_%.sdc $(VIEWS_DIR)/$(DESIGN_TOP)_slow_1p08V_125C.spef \
    $(PNR_DIR)/6_final.v constraints/$(DESIGN_TOP)_%.sdc $(VIEW_CHECK_SCRIPTS)
	@mkdir -p $(@D); rm -f $@
	$(VIEW_CHECK_ENV) VIEW_MODE=$* CHECK_STEP=constraints $(VIEW_CHECK_OPENROAD) scripts/check_views_sdc.tcl \
	  > $(VIEW_CHECK_DIR)/sdc_constraints_$*.log 2>&1 || { tail -20 $(VIEW_CHECK_DIR)/sdc_constraints_$*.log; exit 1; }
	$(VIEW_CHECK_ENV) VIEW_MODE=$* CHECK_STEP=views $(VIEW_CHECK_OPENROAD) scripts/check_views_sdc.tcl \
	  > $(VIEW_CHECK_DIR)/sdc_$*.log 2>&1; status=$$?; log=$(VIEW_CHECK_DIR)/sdc_$*.log; \
	  grep -E "^(FAIL|PASS|reference)" $$log || tail -20 $$log; \
	  test $$status -eq 0 && grep -q "^PASS" $$log && touch $@

$(VIEW_CHECK_DIR)/abstract.pass: $(VIEWS_DIR)/$(DESIGN_TOP).lef $(PNR_DIR)/6_final.def $(VIEW_CHECK_SCRIPTS)
	@mkdir -p $(@D); rm -f $@
	$(VIEW_CHECK_ENV) $(VIEW_CHECK_OPENROAD) scripts/check_views_abstract.tcl > $(VIEW_CHECK_DIR)/abstract.log 2>&1; \
	  status=$$?; log=$(VIEW_CHECK_DIR)/abstract.log; grep -E "^(FAIL|PASS)" $$log || tail -20 $$log; \
	  test $$status -eq 0 && grep -q "^PASS" $$log && touch $@

# The timing check on a model written with another corner's derates, which it must fail
# The model comes from a scratch copy of the constraints, in its own folder next to the views. The target passes
# only on the check's FAIL line for the ports; a check that stops for any other reason fails it.
WRONG_DERATES_CORNER ?= fast_1p32V_m40C
WRONG_DERATES        ?= slow
WRONG_DERATES_DIR     = $(BUILD_DIR)/views_wrong_derates
ifeq ($(WRONG_DERATES),none)
WRONG_DERATES_EDIT = /^ *set_timing_derate /d
else
WRONG_DERATES_EDIT = /^if {\[string match fast\* \$$derate_corner\]} {/i set derate_corner $(WRONG_DERATES)
endif
WRONG_DERATES_SDC = $(WRONG_DERATES_DIR)/$(DESIGN_TOP)_func.sdc
WRONG_DERATES_LOG = $(WRONG_DERATES_DIR)/timing_$(WRONG_DERATES_CORNER).log

.PHONY: check-views-wrong-derates
check-views-wrong-derates: $(VIEW_CHECK_DIR)/timing_$(WRONG_DERATES_CORNER).pass $(PNR_DIR)/6_final.odb
	@test "$(abspath $(WRONG_DERATES_DIR))" != "$(abspath $(VIEWS_DIR))" || \
	  { echo "check-views-wrong-derates: WRONG_DERATES_DIR is the views folder"; exit 1; }
	rm -rf $(WRONG_DERATES_DIR); mkdir -p $(WRONG_DERATES_DIR)
	sed '$(WRONG_DERATES_EDIT)' $(FUNC_SDC) > $(WRONG_DERATES_SDC)
	@! cmp -s $(FUNC_SDC) $(WRONG_DERATES_SDC) || \
	  { echo "check-views-wrong-derates: the derates of $(FUNC_SDC) were not found"; exit 1; }
	$(FLOW_ENV) INPUT_DB=$(PNR_DIR)/6_final.odb VIEW_KIND=model VIEW_CORNER=$(WRONG_DERATES_CORNER) \
	  VIEW_SDC=$(WRONG_DERATES_SDC) VIEWS_DIR=$(WRONG_DERATES_DIR) $(PNR) flow/views.tcl \
	  > $(WRONG_DERATES_DIR)/model_$(WRONG_DERATES_CORNER).log 2>&1 || \
	  { tail -20 $(WRONG_DERATES_DIR)/model_$(WRONG_DERATES_CORNER).log; exit 1; }
	cp $(VIEW_CHECK_DIR)/flat_$(WRONG_DERATES_CORNER).tsv $(WRONG_DERATES_DIR)/
	$(VIEW_CHECK_ENV) CHECK_DIR=$(WRONG_DERATES_DIR) VIEW_CORNER=$(WRONG_DERATES_CORNER) CHECK_STEP=model \
	  CHECK_MODEL=$(WRONG_DERATES_DIR)/$(DESIGN_TOP)_$(WRONG_DERATES_CORNER).lib $(VIEW_CHECK_STA) \
	  scripts/check_views_timing.tcl > $(WRONG_DERATES_LOG) 2>&1; status=$$?; \
	  grep -E "^(FAIL|PASS)|^  [a-z_]+ +(setup|hold) " $(WRONG_DERATES_LOG) || tail -20 $(WRONG_DERATES_LOG); \
	  if test $$status -ne 0 && grep -qE "^FAIL: $(WRONG_DERATES_CORNER): [0-9]+ ports differ" $(WRONG_DERATES_LOG); then \
	    echo "check-views-wrong-derates: pass, the check fails on the $(WRONG_DERATES_CORNER) model written with derates $(WRONG_DERATES)"; \
	  else \
	    echo "check-views-wrong-derates: FAIL, the check does not fail on the $(WRONG_DERATES_CORNER) model written with derates $(WRONG_DERATES)"; \
	    exit 1; \
	  fi

# Trunk report among the hand-off views
# The view is written whatever the report finds, and check-clock-tree gives the verdict. A run that ends
# without the report's summary line fails.
CLOCK_TREE_VIEW = $(VIEWS_DIR)/$(DESIGN_TOP)_clock_tree.rpt
views: $(CLOCK_TREE_VIEW)

$(CLOCK_TREE_VIEW): $(PNR_DIR)/6_final.def scripts/check_clock_tree.tcl
	@mkdir -p $(VIEWS_DIR)
	DEF=$(PNR_DIR)/6_final.def REPORT=$@ KIT_DIR=$(KIT_DIR) \
	  openroad -no_init -no_splash -exit scripts/check_clock_tree.tcl > $(VIEWS_DIR)/clock_tree.log 2>&1; \
	  tail -n 1 $@ 2>/dev/null | grep -qE '^CLOCK TREE (PASS|FAIL: [0-9]+ nets(, [0-9]+ clocks)?)$$' || \
	  { rm -f $@; tail -20 $(VIEWS_DIR)/clock_tree.log; exit 1; }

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

# Continuous integration, the README's test command
# What the requirements ask of CI, for release 1.0 with the ECO of release 1.1 and for the derivative rxdsp4: the
# model, the bench, coverage and mutants, the flow through routing with the layout's checks, the early check,
# the floorplan check and the equivalence proofs. The GDS, the views, the scan shift and four-state simulations,
# the trunk report, the derate and SRAM clock checks run in make signoff.
# The lanes share no files once the four patched copies exist, so they run side by side, each in its own order.
# Each lane's log is printed when every lane has ended.
CI_SIM       = check-model check-cases bench signoff-ci bench-eco-cross-mend
CI_SIM_D4    = bench-rxdsp4-cross bench-rxdsp4-cross-mend bench-rxdsp4-idle-bank bench-rxdsp4-dfe-clamp-variant model-check-dfe-clamp-rxdsp4-bad \
               signoff-ci-bench-rxdsp4
CI_MUTANTS_D4 = signoff-ci-mutants-rxdsp4
CI_LAYOUT    = final check-floorplan signoff-early signoff-layout equiv-final eco equiv-eco
CI_LAYOUT_D4 = rxdsp4-final check-floorplan-rxdsp4 signoff-early-rxdsp4 signoff-layout-rxdsp4 equiv-eco-rxdsp4
CI_LANES     = SIM SIM_D4 MUTANTS_D4 LAYOUT LAYOUT_D4

ci:
	@mkdir -p $(BUILD_DIR)
	@$(MAKE) --no-print-directory eco-src eco-unmended-src rxdsp4-src rxdsp4-base-src
	@failed=0; \
	  $(foreach lane,$(CI_LANES),$(MAKE) --no-print-directory -j1 $(CI_$(lane)) > $(BUILD_DIR)/ci_$(lane).log 2>&1 & \
	    pid_$(lane)=$$!;) \
	  $(foreach lane,$(CI_LANES),wait $$pid_$(lane); status=$$?; echo "ci: lane $(lane) ($(CI_$(lane)))"; \
	    cat $(BUILD_DIR)/ci_$(lane).log; echo "ci: lane $(lane) exit $$status"; [ $$status -eq 0 ] || failed=1;) \
	  test $$failed -eq 0
	@echo "ci: every step passed"

# Small layout picture for the README and the run records (committed)
runs/place.png: $(PNR_DIR)/2_place.def flow/picture.tcl
	DEF=$(PNR_DIR)/2_place.def IMAGE=$@ IMAGE_WIDTH=720 KIT_DIR=$(KIT_DIR) $(VIEWER) flow/picture.tcl \
	  > $(BUILD_DIR)/picture_small.log 2>&1 || { tail -20 $(BUILD_DIR)/picture_small.log; exit 1; }

runs/final.png: $(PNR_DIR)/6_final.def flow/picture.tcl
	DEF=$(PNR_DIR)/6_final.def IMAGE=$@ IMAGE_WIDTH=720 KIT_DIR=$(KIT_DIR) $(VIEWER) flow/picture.tcl \
	  > $(BUILD_DIR)/picture_final.log 2>&1 || { tail -20 $(BUILD_DIR)/picture_final.log; exit 1; }
