# Equivalence proofs of the derivative's mutant survivors
#
#   make proofs-rxdsp4-mutants                   every survivor; fails unless each of MUTANT_PROOFS is proved
#   make proofs-rxdsp4-mutants MUTANT_OPEN=      the proofs alone, without the survivors that stay open
#   make proofs-rxdsp4-mutants-caught            a mutant that the bench catches, whose proof must fail
#   make mutant-proof-27 MUTANT_WALL=1800 MUTANT_SEARCH=1700 MUTANT_WORK=...   one mutant with a longer search
#
# Each mutant is proved on the unit that holds it, inside the surroundings of derivative/mutants/units.sv, in
# three steps from the dsp reset: the unit's netlist against the mutant's netlist, then each netlist against
# its own RTL. Only exit 0 of all three counts as proved. The proofs run MUTANT_AT_ONCE at a time.

MUTANT_DIR         = derivative/mutants
MUTANT_UNITS       = $(MUTANT_DIR)/units.sv
MUTANT_WORK        = $(D4_DIR)/mutant_proofs
MUTANT_SURVIVORS   = 14 27 93 94 104
MUTANT_OPEN       ?= 14 27 93 104
MUTANT_PROOFS     ?= $(filter-out $(MUTANT_OPEN),$(MUTANT_SURVIVORS))
MUTANT_CAUGHT     ?= 90
MUTANT_WALL       ?= 900
MUTANT_THREADS    ?= 4
MUTANT_AT_ONCE    ?= 2
# Seconds of the relation search, which the checker otherwise caps below the wall budget (EQCHECK_SEARCH_S),
# and the power-up of registers that no reset sets (unset_registers); empty gives the checker's defaults
MUTANT_SEARCH     ?=
MUTANT_UNSET      ?=
MUTANT_RESET_TICKS = 25
# The kit's functional model of the SRAM, for a mutant whose SRAM is not a box
MUTANT_SRAM_MODELS = $(BENCH_SRAM_DIR)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                     $(BENCH_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Unit of each mutant: surroundings, parameters, sources, held inputs, and its SRAM as a box (the default) or
# the kit's model
MUTANT_TOP_14       = lms_engine_unit
MUTANT_SOURCES_14   = lms_engine.sv
MUTANT_CONSTANTS_14 =

MUTANT_TOP_27       = echo_bank_unit
MUTANT_PARAMS_27    = BANK=0
MUTANT_SOURCES_27   = clock_gate.sv sram_64x64.sv echo_bank.sv
MUTANT_CONSTANTS_27 = scan_en: 0, scan_mode: 0

MUTANT_TOP_93       = echo_bank_unit
MUTANT_PARAMS_93    = BANK=2
MUTANT_SOURCES_93   = $(MUTANT_SOURCES_27)
MUTANT_CONSTANTS_93 = $(MUTANT_CONSTANTS_27)

MUTANT_TOP_94       = dfe_unit
MUTANT_SOURCES_94   = clock_gate.sv dfe.sv
MUTANT_CONSTANTS_94 = scan_en: 0

MUTANT_TOP_104       = tx_history_unit
MUTANT_SOURCES_104   = clock_gate.sv sram_64x64.sv tx_history.sv
MUTANT_CONSTANTS_104 = scan_en: 0, scan_mode: 0
# The mutation writes into the SRAM, so a box would show it at its pins whatever the reads see
MUTANT_SRAM_104      = model

MUTANT_TOP_90       = $(MUTANT_TOP_104)
MUTANT_SOURCES_90   = $(MUTANT_SOURCES_104)
MUTANT_CONSTANTS_90 = $(MUTANT_CONSTANTS_104)
MUTANT_SRAM_90      = $(MUTANT_SRAM_104)

.PHONY: proofs-rxdsp4-mutants proofs-rxdsp4-mutants-caught

# One mutant; its verdict file tells the result, so a failed proof does not stop the others
mutant-proof-%: rxdsp4-src
	@mkdir -p $(MUTANT_WORK)
	@MUTANT=$* MUTANT_PATCH=$(abspath $(MUTANT_DIR)/$*.patch) MUTANT_TOP=$(MUTANT_TOP_$*) MUTANT_PARAMS="$(MUTANT_PARAMS_$*)" \
	  MUTANT_SOURCES="$(MUTANT_SOURCES_$*)" MUTANT_CONSTANTS="$(MUTANT_CONSTANTS_$*)" \
	  MUTANT_SRAM=$(or $(MUTANT_SRAM_$*),box) MUTANT_SRAM_MODELS="$(MUTANT_SRAM_MODELS)" MUTANT_UNITS=$(abspath $(MUTANT_UNITS)) \
	  MUTANT_RTL=$(abspath $(D4_SRC)/rtl) MUTANT_WORK=$(MUTANT_WORK)/$* KIT_DIR=$(KIT_DIR) MUTANT_WALL=$(MUTANT_WALL) \
	  MUTANT_THREADS=$(MUTANT_THREADS) MUTANT_RESET_TICKS=$(MUTANT_RESET_TICKS) MUTANT_SEARCH=$(MUTANT_SEARCH) \
	  MUTANT_UNSET=$(MUTANT_UNSET) \
	  bash tools/mutant_proof.sh > $(MUTANT_WORK)/$*.log 2>&1 || true

# A line of the summary: mutant, unit, verdict and what it means for the target, then the steps
MUTANT_NOTE_PROVED = proved
MUTANT_NOTE_OPEN_PROVED = proved, it can leave MUTANT_OPEN
MUTANT_NOTE_OPEN = not proved, stays argued equivalent
define mutant_line
verdict=$$(cat $(MUTANT_WORK)/$(1)/verdict 2>/dev/null || echo failed); \
if [ $$verdict = proved ]; then note="$(if $(filter $(1),$(MUTANT_OPEN)),$(MUTANT_NOTE_OPEN_PROVED),$(MUTANT_NOTE_PROVED))"; \
else note="$(if $(filter $(1),$(MUTANT_OPEN)),$(MUTANT_NOTE_OPEN),FAIL)"; fi; \
[ "$$note" != FAIL ] || failed=1; \
printf '%-4s %-24s %-10s %s\n' $(1) "$(strip $(MUTANT_TOP_$(1)) $(MUTANT_PARAMS_$(1)))" $$verdict "$$note"; \
sed 's/^/     /' $(MUTANT_WORK)/$(1)/steps.txt 2>/dev/null || tail -n 5 $(MUTANT_WORK)/$(1).log;
endef

# Every mutant of both lists, then a line each. A mutant without a verdict file counts as failed.
proofs-rxdsp4-mutants: rxdsp4-src
	@rm -rf $(MUTANT_WORK) && mkdir -p $(MUTANT_WORK)
	@start=$$(date +%s); failed=0; \
	$(MAKE) --no-print-directory -j $(MUTANT_AT_ONCE) $(addprefix mutant-proof-,$(MUTANT_PROOFS) $(MUTANT_OPEN)); \
	{ $(foreach mutant,$(MUTANT_PROOFS) $(MUTANT_OPEN),$(call mutant_line,$(mutant))) } > $(MUTANT_WORK)/summary.txt \
	  || failed=1; \
	cat $(MUTANT_WORK)/summary.txt; \
	echo "mutant proofs: $$(( $$(date +%s) - start )) s"; \
	if [ $$failed -ne 0 ]; then \
	  echo "mutant proofs: FAIL, not every mutant of MUTANT_PROOFS ($(MUTANT_PROOFS)) is proved"; exit 1; fi; \
	echo "mutant proofs: pass, $(words $(MUTANT_PROOFS)) of $(words $(MUTANT_PROOFS)) proved ($(MUTANT_PROOFS))"

# The machinery on a mutant that is not equivalent: the proof must end as different and the target must fail
proofs-rxdsp4-mutants-caught: rxdsp4-src
	@if $(MAKE) --no-print-directory proofs-rxdsp4-mutants MUTANT_PROOFS=$(MUTANT_CAUGHT) MUTANT_OPEN= \
	    MUTANT_WORK=$(D4_DIR)/mutant_proofs_caught; then \
	  echo "mutant proofs, caught mutant $(MUTANT_CAUGHT): FAIL, its proof passed"; exit 1; fi; \
	  for mutant in $(MUTANT_CAUGHT); do \
	    grep -qx different $(D4_DIR)/mutant_proofs_caught/$$mutant/verdict || \
	      { echo "mutant proofs, caught mutant $$mutant: FAIL, the proof did not end as different"; exit 1; }; \
	  done; \
	echo "mutant proofs, caught mutant $(MUTANT_CAUGHT): pass, the target fails and the proof ends as different"
