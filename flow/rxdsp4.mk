# Derivative rxdsp4: the block at four tail banks (544 echo taps, nine SRAMs), release 2.0
#
# The derivative carries release 1.1's function. Its sources are a copy: release 1.0's RTL, testbench and model,
# release 1.1's patches (eco/), then the derivative's own patches (derivative/), the first of which sets the
# default of TAIL_BANKS to 4. The copy's model writes its vectors at four banks. Its design description, bench,
# synthesis and equivalence reference read that copy, and its flow runs in its own build folder with its own
# settings (flow/rxdsp4.tcl) over the block's. Nothing under rtl/, tests/, model/ or eco/ changes.
#
#   make rxdsp4                 GDS and hand-off views of the derivative, with the view checks
#   make rxdsp4-place           through placement (trial and floorplan work)
#   make rxdsp4-final           through the routed netlist and DEF, without the readback mend
#   make rxdsp4-eco             the readback mend as an ECO on that routed database
#   make bench-rxdsp4           every bench run on the copy at four banks
#   make bench-rxdsp4-cross     the four-bank bench on release 1.1's three-bank RTL, which must fail
#   make bench-rxdsp4-idle-bank the four-bank bench on a variant whose bank 3 is idle, which must fail
#   make bench-rxdsp4-dfe-clamp-variant  the dfe_clamp run on a variant whose DFE accumulators wrap, which must fail
#   make bench-rxdsp4-cross-mend the four-bank bench on the copy without the readback mend, which must fail
#   make model-check-dfe-clamp-rxdsp4    the dfe_clamp run's cases through the reference model

D4_NAME     = rxdsp4
D4_BANKS    = 4
D4_DIR      = $(BUILD_DIR)/$(D4_NAME)
D4_SRC      = $(D4_DIR)/src
D4_PATCHES  = $(ECO_PATCHES) $(sort $(wildcard derivative/*.patch))
D4_SETTINGS = flow/rxdsp4.tcl

.PHONY: rxdsp4-src rxdsp4-base-src

rxdsp4-src: $(D4_SRC)/patched.stamp

# The derivative's patches apply in name order after release 1.1's
$(D4_SRC)/patched.stamp: $(D4_PATCHES) $(ECO_COPIED)
	$(call patched_copy,$(D4_SRC),$(D4_PATCHES),$(D4_BANKS))

D4_RTL = $(addprefix $(D4_SRC)/,$(sort $(wildcard rtl/*.sv)))
$(D4_RTL): $(D4_SRC)/patched.stamp ;

# The block is laid out from the same copy without the readback mend, and the mend is an ECO on its routed
# database with flow/eco.mk's rules (below)
D4_BASE_SRC     = $(D4_DIR)/base_src
D4_BASE_PATCHES = $(filter-out eco/readback_hold_rtl.patch,$(D4_PATCHES))

rxdsp4-base-src: $(D4_BASE_SRC)/patched.stamp

$(D4_BASE_SRC)/patched.stamp: $(D4_BASE_PATCHES) $(ECO_COPIED)
	$(call patched_copy,$(D4_BASE_SRC),$(D4_BASE_PATCHES),$(D4_BANKS))

D4_BASE_RTL = $(addprefix $(D4_BASE_SRC)/,$(sort $(wildcard rtl/*.sv)))
$(D4_BASE_RTL): $(D4_BASE_SRC)/patched.stamp ;

# The derivative's flow: the block's rules in a make of their own, whose build folder is the derivative's
D4_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(D4_DIR) TAIL_BANKS=$(D4_BANKS) RTL_FILES="$(D4_BASE_RTL)" \
          DESIGN_SETTINGS=$(D4_SETTINGS)
D4_SYNTH_DIR = $(D4_DIR)/synth
D4_PNR_DIR   = $(D4_DIR)/pnr

.PHONY: rxdsp4 rxdsp4-synth rxdsp4-place rxdsp4-final rxdsp4-gds rxdsp4-views

rxdsp4: rxdsp4-eco-gds rxdsp4-eco-views

rxdsp4-synth: $(D4_BASE_SRC)/patched.stamp
	$(D4_MAKE) synth

rxdsp4-place: $(D4_BASE_SRC)/patched.stamp
	$(D4_MAKE) place

rxdsp4-final: $(D4_BASE_SRC)/patched.stamp
	$(D4_MAKE) final

rxdsp4-gds: $(D4_BASE_SRC)/patched.stamp
	$(D4_MAKE) gds

rxdsp4-views: $(D4_BASE_SRC)/patched.stamp
	$(D4_MAKE) views

# The readback mend on the routed database, in $(D4_ECO_DIR)
# flow/eco.mk's rules run in the derivative's make, with the mended copy as the ECO's sources. The code map is in
# both copies, so the cones are taken against the block's own synthesis and come out empty.
D4_ECO_DIR      = $(D4_DIR)/$(ECO_NAME)
D4_ECO_MAKE     = $(D4_MAKE) ECO_SRC=$(D4_SRC) ECO_CONES_NETLIST=$(D4_SYNTH_DIR)/$(DESIGN_TOP).v -o $(D4_SRC)/patched.stamp
D4_ECO_PREREQ   = $(D4_SRC)/patched.stamp $(D4_BASE_SRC)/patched.stamp

.PHONY: rxdsp4-eco rxdsp4-eco-gds rxdsp4-eco-views equiv-eco-rxdsp4

rxdsp4-eco: $(D4_ECO_PREREQ)
	$(D4_ECO_MAKE) eco

rxdsp4-eco-gds: $(D4_ECO_PREREQ)
	$(D4_ECO_MAKE) eco-gds

rxdsp4-eco-views: $(D4_ECO_PREREQ)
	$(D4_ECO_MAKE) views-eco

# The routed ECO netlist against the mended copy's RTL, in release 1.1's three steps
equiv-eco-rxdsp4: $(D4_ECO_PREREQ)
	$(D4_ECO_MAKE) equiv-eco

# Sign-off of the derivative
D4_SIGNOFF_RUN = signoff run signoff/$(D4_NAME).toml -j $(SIGNOFF_CORES)

.PHONY: signoff-ci-rxdsp4 signoff-early-rxdsp4 signoff-layout-rxdsp4

signoff-ci-rxdsp4: $(D4_SRC)/patched.stamp
	$(D4_SIGNOFF_RUN) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/ci_$(D4_NAME)

# The same checks in two runs that CI starts side by side, since the mutant check alone takes as long as the
# bench and coverage together at four banks
.PHONY: signoff-ci-bench-rxdsp4 signoff-ci-mutants-rxdsp4
signoff-ci-bench-rxdsp4: $(D4_SRC)/patched.stamp
	$(D4_SIGNOFF_RUN) --only lock,design,bench,coverage --out $(BUILD_DIR)/signoff/ci_$(D4_NAME)

signoff-ci-mutants-rxdsp4: $(D4_SRC)/patched.stamp
	$(D4_SIGNOFF_RUN) --only mutants --out $(BUILD_DIR)/signoff/ci_mutants_$(D4_NAME)

signoff-early-rxdsp4: rxdsp4-place
	$(D4_SIGNOFF_RUN) --early $(D4_PNR_DIR)/2_place.def --out $(BUILD_DIR)/signoff/early_$(D4_NAME)

signoff-layout-rxdsp4: rxdsp4-eco-gds
	$(D4_SIGNOFF_RUN) --only $(SIGNOFF_LAYOUT) --out $(BUILD_DIR)/signoff/layout_$(D4_NAME)

# The project's own checks on the derivative's layout after the ECO, with release 1.1's rules. The floorplan check
# reads the block's placed database: the ECO moves no cell, which the sign-off's frozen check holds, and on a routed
# DEF the port register item meets the buffers that later stages put at the input pins, not the registers.
D4_OWN = scan-shift-rxdsp4 xcheck-rxdsp4 check-floorplan-rxdsp4 check-derates-rxdsp4 check-clock-tree-rxdsp4 \
         check-sram-clocks-rxdsp4 check-views-rxdsp4

.PHONY: $(D4_OWN) equiv-final-rxdsp4

check-floorplan-rxdsp4: rxdsp4-place
	$(D4_MAKE) check-floorplan

check-derates-rxdsp4: $(D4_ECO_PREREQ)
	$(D4_ECO_MAKE) check-derates-eco

check-clock-tree-rxdsp4: $(D4_ECO_PREREQ)
	$(D4_ECO_MAKE) check-clock-tree-eco

check-sram-clocks-rxdsp4: $(D4_ECO_PREREQ)
	$(D4_ECO_MAKE) check-sram-clocks-eco

check-views-rxdsp4: $(D4_ECO_PREREQ)
	$(D4_ECO_MAKE) check-views-eco

scan-shift-rxdsp4: $(D4_ECO_PREREQ)
	$(D4_ECO_MAKE) scan-shift-eco

# The patched four-state bench drives every code of release 1.1's map
xcheck-rxdsp4: $(D4_ECO_PREREQ)
	$(D4_ECO_MAKE) xcheck-eco

# The block's routed netlist against the copy without the mend, in the block's two steps
equiv-final-rxdsp4: rxdsp4-final
	$(D4_MAKE) equiv-final

# The derivative's bench and vectors on its copy: every run of release 1.1 at four banks
D4_BENCH_RTL    = $(addprefix $(D4_SRC)/,$(BENCH_RTL))
D4_TB           = $(D4_SRC)/tests/tb/cfg_master.sv $(D4_SRC)/tests/tb/tb_rxdsp.sv
D4_CASES        = $(D4_SRC)/tests/cases
# The dfe_clamp run goes in the entry of tone, saturation and limits, as in derivative/rxdsp4.json
D4_BENCH_RUNS  ?= $(patsubst tone%limits,tone%limits$(D4_COMMA)dfe_clamp,$(ECO_BENCH_RUNS))
D4_COMMA        = ,
D4_BENCH_TARGET ?= bench

.PHONY: bench-rxdsp4 bench-rxdsp4-cross bench-rxdsp4-cross-id bench-rxdsp4-idle-bank bench-rxdsp4-dfe-clamp-variant

bench-rxdsp4: rxdsp4-src
	@$(MAKE) --no-print-directory $(D4_BENCH_TARGET) BENCH_RTL="$(D4_BENCH_RTL)" BENCH_TB="$(D4_TB)" \
	  BENCH_DIR=$(D4_DIR)/bench BENCH_PLUSARGS=+cases=$(D4_CASES) BENCH_RUNS="$(D4_BENCH_RUNS)"

# Cross run 3: the derivative's bench and four-bank vectors on release 1.1's three-bank RTL, which must fail in
# every run (flow/eco.mk gives the rule). The runs that load the case files stop at the size of coef.hex. The
# code_map run compares the ID with the vectors first, so it is a second cross with its own message, whose logs
# go to id3 below. The depth run is left out, because it builds its own vectors with the tail frozen and sizes
# its readback from the ID, and so passes on three banks.
ECO_CROSS3_RTL    ?= $(ECO_BENCH_RTL)
ECO_CROSS3_TB     ?= $(D4_TB)
ECO_CROSS3_ARGS   ?= +cases=$(D4_CASES)
ECO_CROSS3_RUNS   ?= $(filter-out depth code_map,$(D4_BENCH_RUNS))
ECO_CROSS3_EXPECT ?= coef.hex does not hold 444 words for 3 tail banks
D4_CROSS_ID_EXPECT = reads 0x52440302, expected 0x52440402

bench-rxdsp4-cross: rxdsp4-src eco-src
	$(call eco_cross,3)
	@$(MAKE) --no-print-directory bench-rxdsp4-cross-id ECO_CROSS_DIR=$(ECO_CROSS_DIR)3/id \
	  ECO_CROSS3_RUNS=code_map ECO_CROSS3_EXPECT='$(D4_CROSS_ID_EXPECT)'

bench-rxdsp4-cross-id: rxdsp4-src eco-src
	$(call eco_cross,3)

# Cross run 4: the derivative's bench on a test-only variant whose bank 3 adapts and reads back but adds
# nothing to the echo estimate (derivative/variants/idle_bank3.patch, which the copy never takes). Every run that
# loads the case files must fail on a wrong afe_slicer_error, from symbol 576 or 577 on, where bank 3's first
# adapted coefficients reach the slicer. The depth and code_map runs freeze the tail and pass. Pointing the run
# at the copy itself (ECO_CROSS4_RTL='$$(D4_BENCH_RTL)') must make the target fail.
D4_IDLE_DIR   = $(D4_DIR)/bench_idle_bank
D4_IDLE_SRC   = $(D4_IDLE_DIR)/src
D4_IDLE_PATCH = derivative/variants/idle_bank3.patch

$(D4_IDLE_SRC)/patched.stamp: $(D4_SRC)/patched.stamp $(D4_IDLE_PATCH)
	rm -rf $(D4_IDLE_SRC)
	mkdir -p $(D4_IDLE_SRC)
	cp -r $(D4_SRC)/rtl $(D4_IDLE_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(D4_IDLE_SRC) < $(D4_IDLE_PATCH)
	touch $@

ECO_CROSS4_RTL    ?= $(addprefix $(D4_IDLE_SRC)/,$(BENCH_RTL))
ECO_CROSS4_TB     ?= $(D4_TB)
ECO_CROSS4_ARGS   ?= +cases=$(D4_CASES)
ECO_CROSS4_RUNS   ?= $(filter-out depth code_map,$(D4_BENCH_RUNS))
ECO_CROSS4_EXPECT ?= afe_slicer_error

bench-rxdsp4-idle-bank: ECO_CROSS_DIR = $(D4_IDLE_DIR)/cross
bench-rxdsp4-idle-bank: rxdsp4-src $(D4_IDLE_SRC)/patched.stamp
	$(call eco_cross,4)

# Cross run 5: the dfe_clamp run on a test-only variant whose DFE accumulators wrap around past their limits
# (derivative/variants/dfe_no_clamp.patch, which the copy never takes). Tap 5 wraps to the far limit on its
# first update past the top, and the next pulse's error shows it: 127 where the run holds it near 60.
# Pointing the run at the copy itself (ECO_CROSS5_RTL='$$(D4_BENCH_RTL)') must make the target fail.
D4_NO_CLAMP_DIR   = $(D4_DIR)/bench_dfe_no_clamp
D4_NO_CLAMP_SRC   = $(D4_NO_CLAMP_DIR)/src
D4_NO_CLAMP_PATCH = derivative/variants/dfe_no_clamp.patch

$(D4_NO_CLAMP_SRC)/patched.stamp: $(D4_SRC)/patched.stamp $(D4_NO_CLAMP_PATCH)
	rm -rf $(D4_NO_CLAMP_SRC)
	mkdir -p $(D4_NO_CLAMP_SRC)
	cp -r $(D4_SRC)/rtl $(D4_NO_CLAMP_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(D4_NO_CLAMP_SRC) < $(D4_NO_CLAMP_PATCH)
	touch $@

ECO_CROSS5_RTL    ?= $(addprefix $(D4_NO_CLAMP_SRC)/,$(BENCH_RTL))
ECO_CROSS5_TB     ?= $(D4_TB)
ECO_CROSS5_ARGS   ?= +cases=$(D4_CASES)
ECO_CROSS5_RUNS   ?= dfe_clamp
ECO_CROSS5_EXPECT ?= afe_slicer_error 127, expected

bench-rxdsp4-dfe-clamp-variant: ECO_CROSS_DIR = $(D4_NO_CLAMP_DIR)/cross
bench-rxdsp4-dfe-clamp-variant: rxdsp4-src $(D4_NO_CLAMP_SRC)/patched.stamp
	$(call eco_cross,5)

# Cross run 7: the derivative's bench and vectors on the block without the readback mend (the copy that is laid
# out before the ECO). Its fifo run must fail at the tail reads made with the strobe held high before priming,
# one in each bank.
ECO_CROSS7_RTL    ?= $(addprefix $(D4_BASE_SRC)/,$(BENCH_RTL))
ECO_CROSS7_TB     ?= $(D4_TB)
ECO_CROSS7_ARGS   ?= +cases=$(D4_CASES)
ECO_CROSS7_RUNS   ?= fifo
ECO_CROSS7_EXPECT ?= no cfg_ack within 400 cycles|read of 0x224 not acknowledged|read of 0x424 not acknowledged|read of 0x624 not acknowledged|read of 0x824 not acknowledged

.PHONY: bench-rxdsp4-cross-mend
bench-rxdsp4-cross-mend: rxdsp4-src $(D4_BASE_SRC)/patched.stamp
	$(call eco_cross,7)

# The dfe_clamp run's two cases through the reference model. The run builds them with the bench's own reference;
# a check-only copy of the bench (derivative/checks/tb_dump_cases.patch, which the derivative's copy never takes)
# writes them in the vector files' format, and derivative/dfe_clamp_model.py runs the derivative's model on
# their samples, symbols and register writes and compares every decision, error, gain and readback word, and
# requires the model's tap to sit at its limit. The -bad target changes one slicer error in the high case's
# stim file and must see the comparison fail.
D4_MODEL_CHECK_DIR   = $(D4_DIR)/dfe_clamp_model
D4_MODEL_CHECK_SRC   = $(D4_MODEL_CHECK_DIR)/src
D4_MODEL_CHECK_PATCH = derivative/checks/tb_dump_cases.patch
D4_MODEL_CHECK_CASES = dfe_clamp_high dfe_clamp_low
D4_MODEL_CHECK = python3 derivative/dfe_clamp_model.py --model $(D4_SRC)/model --tail-banks $(D4_BANKS)
# The symbol whose slicer error the -bad target changes: a pulse of the high case with tap 5 at its limit
D4_MODEL_CHECK_BAD_SYMBOL = 4940

$(D4_MODEL_CHECK_SRC)/patched.stamp: $(D4_SRC)/patched.stamp $(D4_MODEL_CHECK_PATCH)
	rm -rf $(D4_MODEL_CHECK_SRC)
	mkdir -p $(D4_MODEL_CHECK_SRC)
	cp -r $(D4_SRC)/tests $(D4_MODEL_CHECK_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(D4_MODEL_CHECK_SRC) < $(D4_MODEL_CHECK_PATCH)
	touch $@

.PHONY: model-check-dfe-clamp-rxdsp4 model-check-dfe-clamp-rxdsp4-bad

model-check-dfe-clamp-rxdsp4: rxdsp4-src $(D4_MODEL_CHECK_SRC)/patched.stamp
	rm -rf $(D4_MODEL_CHECK_DIR)/cases && mkdir -p $(D4_MODEL_CHECK_DIR)/cases
	@$(MAKE) --no-print-directory bench BENCH_RTL="$(D4_BENCH_RTL)" BENCH_DIR=$(D4_MODEL_CHECK_DIR)/bench \
	  BENCH_TB="$(D4_MODEL_CHECK_SRC)/tests/tb/cfg_master.sv $(D4_MODEL_CHECK_SRC)/tests/tb/tb_rxdsp.sv" \
	  BENCH_PLUSARGS="+cases=$(D4_CASES) +dump_cases=$(D4_MODEL_CHECK_DIR)/cases" BENCH_RUNS=dfe_clamp
	$(D4_MODEL_CHECK) --cases $(D4_MODEL_CHECK_DIR)/cases $(D4_MODEL_CHECK_CASES)

model-check-dfe-clamp-rxdsp4-bad: model-check-dfe-clamp-rxdsp4
	rm -rf $(D4_MODEL_CHECK_DIR)/bad && cp -r $(D4_MODEL_CHECK_DIR)/cases $(D4_MODEL_CHECK_DIR)/bad
	python3 -c "import sys; p, n = sys.argv[1], int(sys.argv[2]); w = open(p).read().split(); \
	  w[n] = '%08x' % (int(w[n], 16) ^ (1 << 10)); open(p, 'w').write('\n'.join(w) + '\n')" \
	  $(D4_MODEL_CHECK_DIR)/bad/dfe_clamp_high.stim.hex $(D4_MODEL_CHECK_BAD_SYMBOL)
	@if $(D4_MODEL_CHECK) --cases $(D4_MODEL_CHECK_DIR)/bad dfe_clamp_high > $(D4_MODEL_CHECK_DIR)/bad.log 2>&1; then \
	  cat $(D4_MODEL_CHECK_DIR)/bad.log; echo "model check on a changed case: FAIL, it passed"; exit 1; fi; \
	cat $(D4_MODEL_CHECK_DIR)/bad.log; \
	grep -q "symbol $(D4_MODEL_CHECK_BAD_SYMBOL): slicer error" $(D4_MODEL_CHECK_DIR)/bad.log || \
	  { echo "model check on a changed case: FAIL, not the changed symbol"; exit 1; }; \
	echo "model check on a changed case: pass, it fails at symbol $(D4_MODEL_CHECK_BAD_SYMBOL)"

.PHONY: report-bank-paths-rxdsp4
report-bank-paths-rxdsp4: $(D4_SRC)/patched.stamp
	$(D4_MAKE) report-bank-paths

# Small pictures of the derivative's layout for the run records (committed)
# The viewer leaves out cells that are drawn smaller than a few pixels, which at 720 pixels hides every
# standard cell of this die.
D4_PICTURE_WIDTH = 1000
runs/rxdsp4_place.png: $(D4_PNR_DIR)/2_place.def flow/picture.tcl
	DEF=$(D4_PNR_DIR)/2_place.def IMAGE=$@ IMAGE_WIDTH=$(D4_PICTURE_WIDTH) KIT_DIR=$(KIT_DIR) $(VIEWER) flow/picture.tcl \
	  > $(D4_DIR)/picture_place.log 2>&1 || { tail -20 $(D4_DIR)/picture_place.log; exit 1; }

runs/rxdsp4_final.png: $(D4_ECO_DIR)/pnr/6_final.def flow/picture.tcl
	DEF=$(D4_ECO_DIR)/pnr/6_final.def IMAGE=$@ IMAGE_WIDTH=$(D4_PICTURE_WIDTH) KIT_DIR=$(KIT_DIR) $(VIEWER) flow/picture.tcl \
	  > $(D4_DIR)/picture_final.log 2>&1 || { tail -20 $(D4_DIR)/picture_final.log; exit 1; }
