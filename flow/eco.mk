# Release 1.1: the PCS code map and ID change, as an ECO on the routed database of release 1.0
#
# The patches in eco/ are applied to a copy of the RTL, the testbench and the model in $(ECO_SRC). The copy's
# vectors are written again by its own model. Release 1.0's files are never touched.

ECO_NAME    = eco1
ECO_DIR     = $(BUILD_DIR)/$(ECO_NAME)
ECO_SRC     = $(ECO_DIR)/src
ECO_PATCHES = eco/code_map_rtl.patch eco/code_map_bench.patch
ECO_COPIED  = $(RTL_FILES) $(wildcard tests/tb/*.sv tests/scan/*.sv tests/xcheck/*.sv model/*.py)

.PHONY: eco-src

eco-src: $(ECO_SRC)/patched.stamp

$(ECO_SRC)/patched.stamp: $(ECO_PATCHES) $(ECO_COPIED)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl model $(ECO_SRC)/
	cp -r tests/tb tests/scan tests/xcheck $(ECO_SRC)/tests/
	rm -rf $(ECO_SRC)/model/__pycache__
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	python3 $(ECO_SRC)/model/make_cases.py --tail-banks $(TAIL_BANKS) --seed 1 --output $(ECO_SRC)/tests/cases \
	  > $(ECO_SRC)/cases.log 2>&1 || { tail -20 $(ECO_SRC)/cases.log; exit 1; }
	touch $@
