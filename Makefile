# Grenadier-RXDSP: build, test and sign-off of rxdsp

TOP        := rxdsp
TAIL_BANKS ?= 3
BUILD_DIR  ?= build

.DEFAULT_GOAL := all

include tools/tools.mk
include tools/bench.mk
include flow/flow.mk
include tools/equiv.mk

.PHONY: all model cases check-cases check-model signoff-ci signoff-early signoff ci

all: place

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
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants --out $(BUILD_DIR)/signoff/ci

signoff-early: $(PNR_DIR)/2_place.def
	signoff run signoff/$(TOP).toml --early $(PNR_DIR)/2_place.def --out $(BUILD_DIR)/signoff/early

signoff:
	signoff run signoff/$(TOP).toml --out $(BUILD_DIR)/signoff/full
