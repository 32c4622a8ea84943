# Scan shift simulation of a layout netlist with Poppy, from X, with the kit's cell and SRAM models
#
#   make scan-shift                                  the final netlist and the layout's chain report
#   make scan-shift NETLIST=FILE.v CHAINS=FILE.txt   any other netlist and its report

NETLIST ?= $(PNR_DIR)/6_final.v
CHAINS ?= $(PNR_DIR)/reports/scan_chains.txt
SCAN_DIR ?= $(BUILD_DIR)/scan_shift
SCAN_THREADS ?= 4
SCAN_TOP = tb_scan_shift
SCAN_TB = tests/scan/tb_scan_shift.sv

# The SRAM model needs FUNCTIONAL. Timing checks are off, as the netlist runs without delays.
SCAN_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SCAN_CELL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SCAN_MODELS = $(SCAN_SRAM_DIR)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
              $(SCAN_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(SCAN_CELL_DIR)/sg13g2_stdcell.v \
              $(SCAN_CELL_DIR)/sg13g2_udp.v
SCAN_SIM = poppy sim --threads $(SCAN_THREADS) -nospecify -DFUNCTIONAL --top $(SCAN_TOP)

.PHONY: scan-shift

scan-shift:
	@test -f $(NETLIST) || { echo "scan-shift: no netlist $(NETLIST)"; exit 1; }
	@test -f $(CHAINS) || { echo "scan-shift: no chain report $(CHAINS)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	python3 scripts/scan_lengths.py $(CHAINS) $(SCAN_DIR)/lengths.hex
	@$(SCAN_SIM) $(SCAN_MODELS) $(NETLIST) $(SCAN_TB) +lengths=$(SCAN_DIR)/lengths.hex > $(SCAN_DIR)/shift.log 2>&1; \
	status=$$?; \
	grep -E '^chain|SCAN' $(SCAN_DIR)/shift.log; \
	test $$status -eq 0 && grep -q '^SCAN PASS' $(SCAN_DIR)/shift.log
