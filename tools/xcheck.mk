# Four-state simulation of a netlist with Poppy, from X, in which no output may be unknown in or after reset
#
#   make xcheck                  the final netlist
#   make xcheck NETLIST=FILE.v   any other netlist of rxdsp, for example the synthesized one
#   make xcheck XCHECK_CYCLES=N  N dsp_clk cycles after the release (400 by default)

NETLIST ?= $(PNR_DIR)/6_final.v
XCHECK_DIR ?= $(BUILD_DIR)/xcheck
XCHECK_CYCLES ?= 400
XCHECK_THREADS ?= 4
XCHECK_TOP = tb_xcheck
XCHECK_TB = tests/xcheck/tb_xcheck.sv

# The SRAM model needs FUNCTIONAL. Timing checks are off, as the netlist runs without delays.
XCHECK_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
XCHECK_CELL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
XCHECK_MODELS = $(XCHECK_SRAM_DIR)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                $(XCHECK_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(XCHECK_CELL_DIR)/sg13g2_stdcell.v \
                $(XCHECK_CELL_DIR)/sg13g2_udp.v
XCHECK_SIM = poppy sim --threads $(XCHECK_THREADS) -nospecify -DFUNCTIONAL --top $(XCHECK_TOP)

.PHONY: xcheck

xcheck:
	@test -f $(NETLIST) || { echo "xcheck: no netlist $(NETLIST)"; exit 1; }
	@mkdir -p $(XCHECK_DIR)
	@$(XCHECK_SIM) $(XCHECK_MODELS) $(NETLIST) $(XCHECK_TB) +cycles=$(XCHECK_CYCLES) > $(XCHECK_DIR)/xcheck.log 2>&1; \
	status=$$?; \
	grep -E '^(ERROR|FATAL|xcheck|XCHECK)' $(XCHECK_DIR)/xcheck.log; \
	if [ $$status -ne 0 ]; then echo "xcheck: the simulator exited with $$status"; exit 1; fi; \
	grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log || { echo "xcheck: no pass line in $(XCHECK_DIR)/xcheck.log"; exit 1; }
