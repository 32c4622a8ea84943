# Top-level testbench with Poppy, and with Verilator as the sign-off builds it
#
#   make bench                   Verilator-compatible build (poppy verilate), every run
#   make bench BENCH_RUNS=fifo   some runs only; a run may chain tests, as in tone,saturation,limits
#   make bench-four-state        each run in four states (poppy sim), from X
#   make bench-verilator         the plain Verilator build
#
# BENCH_RTL, BENCH_TB and BENCH_DIR point the bench at another copy (flow/eco.mk's bench-eco), and
# BENCH_PLUSARGS is added to every run, as in BENCH_PLUSARGS=+cases=build/eco1/src/tests/cases.

BENCH_RUNS ?= workload bursts dsp_reset cfg_reset resets registers freeze fifo tone,saturation,limits depth
BENCH_DIR ?= build/bench
BENCH_PERIOD_NS ?= 6.4
BENCH_SEED ?= 1
BENCH_THREADS ?= 4
BENCH_TOP = tb_rxdsp

BENCH_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_TB ?= tests/tb/cfg_master.sv tests/tb/tb_rxdsp.sv
BENCH_PLUSARGS ?=

# Kit models, used where they are installed; the SRAM model needs FUNCTIONAL
BENCH_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_CELL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_MODELS = $(BENCH_SRAM_DIR)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
               $(BENCH_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(BENCH_CELL_DIR)/sg13g2_stdcell.v \
               $(BENCH_CELL_DIR)/sg13g2_udp.v

BENCH_SOURCES = $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)
BENCH_OPTIONS = --binary --timing -Wno-fatal -Wno-SPECIFYIGN -DFUNCTIONAL --top-module $(BENCH_TOP)

# The resets run starts the design from random register and memory contents; the four-state
# runs start from X instead
BENCH_ARGS_resets = +verilator+rand+reset+2 +verilator+seed+$(BENCH_SEED)

BENCH_POPPY_BIN = $(BENCH_DIR)/poppy/V$(BENCH_TOP)
BENCH_VERILATOR_BIN = $(BENCH_DIR)/verilator/V$(BENCH_TOP)

$(BENCH_POPPY_BIN): $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	poppy verilate $(BENCH_OPTIONS) -j $(BENCH_THREADS) --Mdir $(BENCH_DIR)/poppy $(BENCH_SOURCES) \
	  > $(BENCH_DIR)/poppy_build.log 2>&1 || { tail -n 20 $(BENCH_DIR)/poppy_build.log; exit 1; }

$(BENCH_VERILATOR_BIN): $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	verilator $(BENCH_OPTIONS) -j $(BENCH_THREADS) --Mdir $(BENCH_DIR)/verilator $(BENCH_SOURCES) \
	  > $(BENCH_DIR)/verilator_build.log 2>&1 || { tail -n 20 $(BENCH_DIR)/verilator_build.log; exit 1; }

# One run: its log, its last line (the simulator's own closing lines start with "- "), its time
# and a failure flag for the whole target. $(1) is the command, $(2) the run, $(3) the log tag
# and $(4) the run's own arguments.
define bench_run
start=$$(date +%s.%N); \
$(1) +test=$(2) $(4) $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$(3)_$(2).log 2>&1; \
code=$$?; \
seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
last=$$(grep -v '^- ' $(BENCH_DIR)/$(3)_$(2).log | tail -n 1); \
printf '%-22s %6.1f s  %s\n' $(2) $$seconds "$$last"; \
if [ $$code -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(BENCH_DIR)/$(3)_$(2).log; then failed=1; fi;
endef

.PHONY: bench bench-four-state bench-verilator

bench: $(BENCH_POPPY_BIN)
	@failed=0; \
	$(foreach run,$(BENCH_RUNS),$(call bench_run,$(BENCH_POPPY_BIN),$(run),poppy,$(BENCH_ARGS_$(run)))) \
	test $$failed -eq 0

bench-verilator: $(BENCH_VERILATOR_BIN)
	@failed=0; \
	$(foreach run,$(BENCH_RUNS),$(call bench_run,$(BENCH_VERILATOR_BIN),$(run),verilator,$(BENCH_ARGS_$(run)))) \
	test $$failed -eq 0

bench-four-state:
	@mkdir -p $(BENCH_DIR)
	@failed=0; \
	$(foreach run,$(BENCH_RUNS),$(call bench_run,poppy sim --threads 1 -DFUNCTIONAL --top $(BENCH_TOP) $(BENCH_SOURCES),$(run),four_state)) \
	test $$failed -eq 0
