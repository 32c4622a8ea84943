# Release 1.1: the PCS code map and ID change and the readback mend, as an ECO on the routed database of release 1.0
#
# The patches in eco/ are applied to a copy of the RTL, the testbench and the model in $(ECO_SRC). The copy's
# vectors are written again by its own model. Release 1.0's files are never touched. The derivative's make
# (flow/rxdsp4.mk) runs the same rules on its own database for the mend.

ECO_NAME    = eco1
ECO_DIR     = $(BUILD_DIR)/$(ECO_NAME)
ECO_SRC     = $(ECO_DIR)/src
ECO_PATCHES = eco/code_map_rtl.patch eco/code_map_bench.patch eco/readback_hold_rtl.patch eco/readback_hold_bench.patch
ECO_COPIED  = $(wildcard rtl/*.sv) $(wildcard tests/tb/*.sv tests/scan/*.sv tests/xcheck/*.sv model/*.py)

.PHONY: eco-src eco-unmended-src

eco-src: $(ECO_SRC)/patched.stamp

# A patched copy: $(1) is its folder, $(2) the patches in order and $(3) the bank count of its vectors
define patched_copy
	rm -rf $(1)
	mkdir -p $(1)/tests
	cp -r rtl model $(1)/
	cp -r tests/tb tests/scan tests/xcheck $(1)/tests/
	rm -rf $(1)/model/__pycache__
	for patch in $(2); do patch -p1 --no-backup-if-mismatch -d $(1) < $$patch || exit 1; done
	python3 $(1)/model/make_cases.py --tail-banks $(3) --seed 1 --output $(1)/tests/cases \
	  > $(1)/cases.log 2>&1 || { tail -20 $(1)/cases.log; exit 1; }
	touch $(1)/patched.stamp
endef

$(ECO_SRC)/patched.stamp: $(ECO_PATCHES) $(ECO_COPIED)
	$(call patched_copy,$(ECO_SRC),$(ECO_PATCHES),$(TAIL_BANKS))

# The same copy without the readback mend
ECO_UNMENDED_SRC     = $(ECO_DIR)/unmended
ECO_UNMENDED_PATCHES = $(filter-out eco/readback_hold_rtl.patch,$(ECO_PATCHES))

eco-unmended-src: $(ECO_UNMENDED_SRC)/patched.stamp

$(ECO_UNMENDED_SRC)/patched.stamp: $(ECO_UNMENDED_PATCHES) $(ECO_COPIED)
	$(call patched_copy,$(ECO_UNMENDED_SRC),$(ECO_UNMENDED_PATCHES),$(TAIL_BANKS))

# Synthesis of the patched RTL, with release 1.0's script and settings
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_PNR_DIR   = $(ECO_DIR)/pnr
# Named from rtl/ itself, so that a command line that sets RTL_FILES cannot point the copy at itself
ECO_RTL       = $(addprefix $(ECO_SRC)/,$(sort $(wildcard rtl/*.sv)))
ECO_LIBERTY   = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: eco-synth eco eco-gds

eco-synth: $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v
eco: $(ECO_PNR_DIR)/6_final.def $(ECO_PNR_DIR)/6_final.v
eco-gds: $(ECO_PNR_DIR)/6_final.gds $(ECO_PNR_DIR)/final.png

$(ECO_RTL): $(ECO_SRC)/patched.stamp ;

# Synthesis of a patched copy with release 1.0's script and settings: $(1) its stamp, $(2) its folder, $(3) its RTL
define copy_synthesis
$$(STAMP_DIR)/$(1).sum: $(3) $$(FUNC_SDC) $$(wildcard constraints/*.tcl) tools/synth.tcl FORCE
	$$(call stamp,Kit views|Synthesis,$$(SYNTH) TAIL_BANKS=$$(TAIL_BANKS) $(3))

$(2)/$$(DESIGN_TOP).v: $$(STAMP_DIR)/$(1).sum
	@mkdir -p $(2)
	$$(FLOW_ENV) SYNTH_DIR=$(2) SYNTH_RTL="$(3)" SYNTH_SDC=$$(FUNC_SDC) SYNTH_PARAMETERS="TAIL_BANKS=$$(TAIL_BANKS)" \
	  $$(SYNTH) > $(2)/synth.log 2>&1 || { rm -f $$@; tail -40 $(2)/synth.log; exit 1; }
	cp $$(FUNC_SDC) $(2)/$$(DESIGN_TOP).sdc
	@cat $(2)/counts.txt

$(2)/$$(DESIGN_TOP).sdc: $(2)/$$(DESIGN_TOP).v
endef

$(eval $(call copy_synthesis,eco_synth,$(ECO_SYNTH_DIR),$(ECO_RTL)))

# The patch, in two parts. The code map's changed register inputs and the cells that feed them are copied from the
# synthesis of the copy without the readback mend, whose cones the mend's resynthesis would reshape. The mend is
# one gate on the registered strobe's way into the banks (flow/eco_mend.py).
ECO_CONES_SRC       = $(ECO_UNMENDED_SRC)
ECO_CONES_SYNTH_DIR = $(ECO_DIR)/cones_synth
ECO_CONES_RTL       = $(addprefix $(ECO_CONES_SRC)/,$(sort $(wildcard rtl/*.sv)))
ECO_CONES_NETLIST  ?= $(ECO_CONES_SYNTH_DIR)/$(DESIGN_TOP).v

$(ECO_CONES_RTL): $(ECO_CONES_SRC)/patched.stamp ;

$(eval $(call copy_synthesis,eco_cones_synth,$(ECO_CONES_SYNTH_DIR),$(ECO_CONES_RTL)))

$(ECO_DIR)/patch.tcl: $(SYNTH_DIR)/$(DESIGN_TOP).v $(ECO_CONES_NETLIST) $(PNR_DIR)/6_final.v flow/eco_cones.py \
    flow/eco_mend.py
	@mkdir -p $(ECO_DIR)
	python3 flow/eco_cones.py --liberty $(ECO_LIBERTY) --old $(SYNTH_DIR)/$(DESIGN_TOP).v --new $(ECO_CONES_NETLIST) \
	  --prefix $(ECO_NAME) --tcl $(ECO_DIR)/patch_cones.tcl --report $(ECO_DIR)/patch.rpt
	python3 flow/eco_mend.py --liberty $(ECO_LIBERTY) --netlist $(SYNTH_DIR)/$(DESIGN_TOP).v \
	  --routed $(PNR_DIR)/6_final.v --tcl $(ECO_DIR)/patch_mend.tcl --report $(ECO_DIR)/mend.rpt
	cat $(ECO_DIR)/patch_cones.tcl $(ECO_DIR)/patch_mend.tcl > $@

# The ECO stage on release 1.0's routed database
$(STAMP_DIR)/eco.sum: $(PNR_DIR)/6_final.odb $(ECO_DIR)/patch.tcl flow/eco.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(LAYOUT_SETTINGS)|Routing,$(PNR))

$(ECO_PNR_DIR)/6_final.odb: $(STAMP_DIR)/eco.sum
	@mkdir -p $(ECO_PNR_DIR)/logs
	$(FLOW_ENV) INPUT_DB=$(PNR_DIR)/6_final.odb OUTPUT_DB=$@ ECO_PATCH=$(ECO_DIR)/patch.tcl \
	  ECO_REPORTS=$(ECO_PNR_DIR)/reports FUNC_SDC=$(SYNTH_DIR)/$(DESIGN_TOP).sdc \
	  $(PNR) flow/eco.tcl > $(ECO_PNR_DIR)/logs/eco.log 2>&1 || { rm -f $@; tail -40 $(ECO_PNR_DIR)/logs/eco.log; exit 1; }
	@cat $(ECO_PNR_DIR)/reports/eco_timing.txt | head -3

$(ECO_PNR_DIR)/6_final.def $(ECO_PNR_DIR)/6_final.v: $(ECO_PNR_DIR)/6_final.odb

$(STAMP_DIR)/eco_gds.sum: $(ECO_PNR_DIR)/6_final.def flow/gds.py FORCE
	$(call stamp,Kit views,$(GDS_WRITER))

$(ECO_PNR_DIR)/6_final.gds: $(STAMP_DIR)/eco_gds.sum
	$(FLOW_ENV) DEF=$(ECO_PNR_DIR)/6_final.def GDS=$@ $(GDS_WRITER) flow/gds.py > $(ECO_PNR_DIR)/logs/gds.log 2>&1 \
	  || { rm -f $@; tail -20 $(ECO_PNR_DIR)/logs/gds.log; exit 1; }

$(ECO_PNR_DIR)/final.png: $(ECO_PNR_DIR)/6_final.def flow/picture.tcl
	$(FLOW_ENV) DEF=$(ECO_PNR_DIR)/6_final.def IMAGE=$@ $(VIEWER) flow/picture.tcl > $(ECO_PNR_DIR)/logs/picture.log 2>&1 \
	  || { tail -20 $(ECO_PNR_DIR)/logs/picture.log; exit 1; }

# Equivalence of the ECO netlist with the patched RTL, in three steps
# The patched RTL's own synthesis is proved equal to it with that synthesis's hints. The patch applied to the placed
# database of release 1.0 gives a stitched netlist of release 1.1, which is proved equal to that synthesized netlist
# with scan_en held off; the hints do not fit it, since its cells come from release 1.0's synthesis. The routed ECO
# netlist is then compared with the stitched one register by register, with its split clock gates read as enables.
# Proved directly against the patched RTL, the stitched netlist left the readback path's cones undecided after
# half an hour, with either synthesis's hints.
.PHONY: equiv-eco equiv-eco-synth equiv-eco-stitched equiv-eco-cross
$(ECO_DIR)/2_stitched.v: $(PNR_DIR)/2_place.odb $(ECO_DIR)/patch.tcl flow/eco.tcl
	$(FLOW_ENV) INPUT_DB=$(PNR_DIR)/2_place.odb OUTPUT_DB=$(ECO_DIR)/2_stitched.odb ECO_PATCH=$(ECO_DIR)/patch.tcl ECO_NETLIST=$@ \
	  ECO_REPORTS=$(ECO_DIR)/stitched_reports FUNC_SDC=$(SYNTH_DIR)/$(DESIGN_TOP).sdc \
	  $(PNR) flow/eco.tcl > $(ECO_DIR)/stitched.log 2>&1 || { rm -f $@; tail -20 $(ECO_DIR)/stitched.log; exit 1; }

equiv-eco-synth: $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v
	$(MAKE) equiv EQUIV_RTL="$(ECO_RTL)" EQUIV_NETLIST=$(ECO_SYNTH_DIR)/$(DESIGN_TOP).v \
	  EQUIV_HINTS=$(ECO_SYNTH_DIR)/stages EQUIV_DIR=$(ECO_DIR)/equiv_synth

equiv-eco-stitched: equiv-eco-synth $(ECO_DIR)/2_stitched.v
	$(MAKE) equiv-from-synth EQUIV_GOLDEN=$(ECO_SYNTH_DIR)/$(DESIGN_TOP).v EQUIV_NETLIST=$(ECO_DIR)/2_stitched.v \
	  EQUIV_DIR=$(ECO_DIR)/equiv_stitched EQUIV_REMOVE_PORTS=scan_out

equiv-eco: equiv-eco-stitched $(ECO_PNR_DIR)/6_final.v
	$(MAKE) equiv-netlists EQUIV_GOLDEN=$(ECO_DIR)/2_stitched.v EQUIV_NETLIST=$(ECO_PNR_DIR)/6_final.v \
	  EQUIV_DIR=$(ECO_DIR)/equiv_final

# The stitched step against release 1.0's synthesized netlist, which must find a difference at the changed
# register inputs. An undecided end or a pass fails this target.
equiv-eco-cross: $(SYNTH_DIR)/$(DESIGN_TOP).v $(ECO_DIR)/2_stitched.v
	@$(MAKE) --no-print-directory equiv-from-synth EQUIV_GOLDEN=$(SYNTH_DIR)/$(DESIGN_TOP).v \
	  EQUIV_NETLIST=$(ECO_DIR)/2_stitched.v EQUIV_DIR=$(ECO_DIR)/equiv_cross EQUIV_REMOVE_PORTS=scan_out; \
	  if [ "$$(cat $(ECO_DIR)/equiv_cross/verdict 2>/dev/null)" = different ]; then \
	    echo "equiv-eco-cross: pass, release 1.0's synthesized netlist differs from the ECO netlist"; \
	  else echo "equiv-eco-cross: FAIL, the step did not end with a difference"; exit 1; fi

# Views and project checks of the ECO layout
# They run the release's own rules in a make of their own, whose build folder is the ECO's. The ECO's netlists and
# layout are taken as they are (-o), so that make never rebuilds them there from release 1.0's RTL.
ECO_BUILT = $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v $(ECO_SYNTH_DIR)/$(DESIGN_TOP).sdc \
            $(foreach file,6_final.odb 6_final.def 6_final.v 6_final.gds,$(ECO_PNR_DIR)/$(file))
ECO_MAKE  = $(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) $(addprefix -o ,$(ECO_BUILT))
ECO_CHAINS = $(PNR_DIR)/reports/scan_chains.txt
ECO_OWN    = scan-shift-eco xcheck-eco check-floorplan-eco check-derates-eco check-clock-tree-eco check-sram-clocks-eco \
             check-views-eco

.PHONY: views-eco $(ECO_OWN) eco-all

eco-all: eco-gds views-eco

views-eco: $(ECO_BUILT)
	$(ECO_MAKE) views

check-views-eco: $(ECO_BUILT) check-abstract-eco
	$(ECO_MAKE) check-views

# The ECO keeps the outline, pins and blockages, so its abstract must equal release 1.0's
ECO_ABSTRACT     ?= $(ECO_DIR)/views/$(DESIGN_TOP).lef
ECO_ABSTRACT_REF ?= $(VIEWS_DIR)/$(DESIGN_TOP).lef
.PHONY: check-abstract-eco
check-abstract-eco: $(ECO_BUILT)
	$(ECO_MAKE) $(ECO_ABSTRACT)
	$(MAKE) --no-print-directory $(ECO_ABSTRACT_REF)
	@grep -v '^#' $(ECO_ABSTRACT_REF) > $(ECO_DIR)/abstract_1v0.lef
	@grep -v '^#' $(ECO_ABSTRACT) > $(ECO_DIR)/abstract_1v1.lef
	@if cmp -s $(ECO_DIR)/abstract_1v0.lef $(ECO_DIR)/abstract_1v1.lef; then \
	  echo "PASS: $(ECO_ABSTRACT) equals $(ECO_ABSTRACT_REF)"; \
	else diff $(ECO_DIR)/abstract_1v0.lef $(ECO_DIR)/abstract_1v1.lef | head -10; \
	  echo "FAIL: $(ECO_ABSTRACT) differs from $(ECO_ABSTRACT_REF)"; exit 1; fi

check-clock-tree-eco: $(ECO_BUILT)
	$(ECO_MAKE) check-clock-tree

check-sram-clocks-eco: $(ECO_BUILT)
	$(ECO_MAKE) check-sram-clocks

check-derates-eco: $(ECO_BUILT)
	$(ECO_MAKE) check-derates

scan-shift-eco: $(ECO_BUILT) $(ECO_CHAINS)
	$(ECO_MAKE) scan-shift CHAINS=$(ECO_CHAINS)

# The patched four-state bench drives every code of the new map, the illegal 11 included
xcheck-eco: $(ECO_BUILT) $(ECO_SRC)/patched.stamp
	$(ECO_MAKE) xcheck XCHECK_TB=$(ECO_SRC)/tests/xcheck/tb_xcheck.sv

# The ECO adds no placement stage, so its floorplan check reads the final layout
check-floorplan-eco: $(ECO_PNR_DIR)/6_final.def
	DEF=$(ECO_PNR_DIR)/6_final.def TAIL_BANKS=$(TAIL_BANKS) KIT_DIR=$(KIT_DIR) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(ECO_DIR)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "FAIL|PASS|not judged" $(ECO_DIR)/check_floorplan.log; exit $$status

# Release 1.1's bench and vectors on the patched RTL: 1.0's runs and code_map, every run passing.
# ECO_BENCH_TARGET=bench-verilator builds it with plain Verilator, as the sign-off does.
ECO_BENCH_RTL    = $(addprefix $(ECO_SRC)/,$(BENCH_RTL))
ECO_TB           = $(ECO_SRC)/tests/tb/cfg_master.sv $(ECO_SRC)/tests/tb/tb_rxdsp.sv
ECO_CASES        = $(ECO_SRC)/tests/cases
ECO_BENCH_RUNS  ?= $(BENCH_RUNS) code_map
ECO_BENCH_TARGET ?= bench

.PHONY: bench-eco bench-eco-cross bench-eco-cross1 bench-eco-cross2 bench-eco-cross-mend

bench-eco: eco-src
	@$(MAKE) --no-print-directory $(ECO_BENCH_TARGET) BENCH_RTL="$(ECO_BENCH_RTL)" BENCH_TB="$(ECO_TB)" \
	  BENCH_DIR=$(ECO_DIR)/bench BENCH_PLUSARGS=+cases=$(ECO_CASES) BENCH_RUNS="$(ECO_BENCH_RUNS)"

# Cross runs, each of which must fail: every listed run ends without BENCH PASS, prints BENCH FAIL, and
# its log holds each of the expected messages (separated by |). The target passes only then, and prints
# each run's first failing lines. Pointing a cross run at matching files (for example
# ECO_CROSS1_RTL="$(ECO_BENCH_RTL)") must make the target fail.
#   1: release 1.1's bench and vectors on release 1.0's RTL
#   2: release 1.0's bench and vectors (tests/tb, tests/cases) on release 1.1's RTL
#   6: release 1.1's bench and vectors on its RTL without the readback mend, whose fifo run must fail at the
#      tail reads made with the strobe held high before priming
ECO_CROSS_DIR     = $(ECO_DIR)/cross
ECO_CROSS1_RTL   ?= $(BENCH_RTL)
ECO_CROSS1_TB    ?= $(ECO_TB)
ECO_CROSS1_ARGS  ?= +cases=$(ECO_CASES)
ECO_CROSS1_RUNS  ?= $(ECO_BENCH_RUNS)
ECO_CROSS1_EXPECT ?= ID reads 0x52440301|code 11 is never sent
ECO_CROSS2_RTL   ?= $(ECO_BENCH_RTL)
ECO_CROSS2_TB    ?= tests/tb/cfg_master.sv tests/tb/tb_rxdsp.sv
ECO_CROSS2_ARGS  ?=
ECO_CROSS2_RUNS  ?= $(BENCH_RUNS)
ECO_CROSS2_EXPECT ?= ID reads 0x52440302|pcs_rx_decision 10, expected 11
ECO_CROSS6_RTL   ?= $(addprefix $(ECO_UNMENDED_SRC)/,$(BENCH_RTL))
ECO_CROSS6_TB    ?= $(ECO_TB)
ECO_CROSS6_ARGS  ?= +cases=$(ECO_CASES)
ECO_CROSS6_RUNS  ?= fifo
ECO_CROSS6_EXPECT ?= no cfg_ack within 400 cycles|read of 0x224 not acknowledged|read of 0x424 not acknowledged|read of 0x624 not acknowledged

# $(1) is the cross run's number
define eco_cross
	@rm -rf $(ECO_CROSS_DIR)$(1); mkdir -p $(ECO_CROSS_DIR)$(1)
	@echo "cross $(1): bench $(firstword $(ECO_CROSS$(1)_TB)) ..., RTL $(firstword $(ECO_CROSS$(1)_RTL)) ..., $(or $(ECO_CROSS$(1)_ARGS),default cases)"
	@$(MAKE) --no-print-directory bench BENCH_RTL="$(ECO_CROSS$(1)_RTL)" BENCH_TB="$(ECO_CROSS$(1)_TB)" \
	  BENCH_DIR=$(ECO_CROSS_DIR)$(1) BENCH_PLUSARGS="$(ECO_CROSS$(1)_ARGS)" BENCH_RUNS="$(ECO_CROSS$(1)_RUNS)" \
	  && echo "cross $(1): every run passed" || true
	@failed=0; \
	for run in $(ECO_CROSS$(1)_RUNS); do \
	  log=$$(ls $(ECO_CROSS_DIR)$(1)/*_$$run.log 2>/dev/null | head -n 1); \
	  if [ -z "$$log" ] || [ ! -f "$$log" ]; then echo "cross $(1) $$run: UNEXPECTED, no log"; failed=1; continue; fi; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] || ! grep -q 'BENCH FAIL' $$log; then \
	    echo "cross $(1) $$run: UNEXPECTED, the run did not fail ($$last)"; failed=1; continue; fi; \
	  missing=""; expect='$(ECO_CROSS$(1)_EXPECT)'; \
	  IFS='|'; for text in $$expect; do grep -qF "$$text" $$log || missing="$$missing [$$text]"; done; unset IFS; \
	  if [ -n "$$missing" ]; then echo "cross $(1) $$run: UNEXPECTED, fails without$$missing"; failed=1; \
	  else echo "cross $(1) $$run: fails as expected"; fi; \
	  grep -m 3 '^ERROR' $$log | sed 's/^/    /'; \
	done; \
	if [ $$failed -ne 0 ]; then echo "CROSS $(1) FAIL"; exit 1; fi; echo "CROSS $(1) PASS: every run failed as expected"
endef

bench-eco-cross1: eco-src
	$(call eco_cross,1)

bench-eco-cross2: eco-src
	$(call eco_cross,2)

bench-eco-cross-mend: eco-src $(ECO_UNMENDED_SRC)/patched.stamp
	$(call eco_cross,6)

bench-eco-cross: bench-eco-cross1 bench-eco-cross2 bench-eco-cross-mend
