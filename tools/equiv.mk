# Equivalence of the last netlist of the flow with the RTL
#
#   make equiv                   the synthesized netlist against the RTL
#   make equiv EQUIV_NETLIST=F   another netlist of the same top, for example the placed one
#   EQUIV_RTL=FILES              other RTL than the design's, such as the patched copy of an ECO
#   EQUIV_REMOVE_PORTS=scan_out  outputs that the check leaves out: the scan outputs of a stitched netlist
#   make equiv-netlists          two netlists of the layout against each other (below)
#
# The checker refuses paths through a symbolic link and inputs in its working folder, so it runs in the build
# folder's real path with the reference and the netlist one folder below.

EQUIV_DIR     ?= $(BUILD_DIR)/equiv
EQUIV_NETLIST ?= $(SYNTH_DIR)/$(DESIGN_TOP).v
EQUIV_LIBS     = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(KIT_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_WALL    ?= 1800
EQUIV_REMOVE_PORTS ?=
EQUIV_RTL     ?= $(RTL_FILES)
EQUIV_HINTS   ?= $(SYNTH_DIR)/stages

.PHONY: equiv

equiv: $(EQUIV_NETLIST)
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(DESIGN_TOP) --names slang $(addprefix --lib ,$(EQUIV_LIBS)) --blackbox RM_IHPSG13_1P_64x64_c2_bm_bist \
	  $(addprefix --remove-port ,$(EQUIV_REMOVE_PORTS)) \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(EQUIV_RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	if [ -n "$(EQUIV_REMOVE_PORTS)" ]; then \
	  python3 scripts/remove_ports.py $(DESIGN_TOP) $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v $(EQUIV_REMOVE_PORTS); \
	else cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v; fi
	cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$(foreach lib,$(EQUIV_LIBS),'$(lib)',)]" | sed 's/,]/]/'; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['dsp_clk', 'cfg_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; } > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; \
	  tail -5 equiv.log; [ $$status -eq 0 ] || { echo "equivalence: exit $$status, not proved"; exit 1; }

# Equivalence of two netlists of the layout, register by register
#
#   make equiv-netlists EQUIV_GOLDEN=A.v EQUIV_NETLIST=B.v EQUIV_DIR=D
#
# For a netlist whose clock gates were split into copies after synthesis: the registers pair one to one
# (strict mode), the copies of a clock gate are taken for the gate, and the scan ports are compared too.
# Synthesis gives some enables two gates under the same parent, and a copy of one cannot then be told from
# a copy of the other (27 gates without a partner on the layout of run R11). Both netlists' library gates
# are therefore read as the enables of their flops; a copy on the wrong enable still fails (561 registers
# without a partner).
EQUIV_GOLDEN ?=

.PHONY: equiv-netlists

equiv-netlists: $(EQUIV_GOLDEN) $(EQUIV_NETLIST)
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cp $(EQUIV_GOLDEN) $(EQUIV_DIR)/in/golden.v
	cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
	{ echo "input_paths:"; \
	  echo "  - 'in/golden.v'"; \
	  echo "  - 'in/net.v'"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$(foreach lib,$(EQUIV_LIBS),'$(lib)',)]" | sed 's/,]/]/'; \
	  echo "registers: paired"; \
	  echo "cloned_gates: allow"; \
	  echo "clock_gates: as_enables"; \
	  echo "clock: ['dsp_clk', 'cfg_clk']"; \
	  echo "control_rule: off"; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; } > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; \
	  tail -2 equiv.log; [ $$status -eq 0 ] || { echo "equivalence: exit $$status, not proved"; exit 1; }

# A layout netlist against the synthesized netlist of the same RTL, registers free
#
#   make equiv-from-synth EQUIV_GOLDEN=SYNTH.v EQUIV_NETLIST=B.v EQUIV_DIR=D EQUIV_REMOVE_PORTS=scan_out
#
# For a netlist that a patch made from another synthesis, so that the patched RTL's synthesis hints do not fit it.
# The golden is proved equal to the RTL beforehand (make equiv). The ports removed are taken off both netlists.
# The file verdict in EQUIV_DIR holds one word: equivalent, different or undecided.
.PHONY: equiv-from-synth

equiv-from-synth: $(EQUIV_GOLDEN) $(EQUIV_NETLIST)
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	if [ -n "$(EQUIV_REMOVE_PORTS)" ]; then \
	  python3 scripts/remove_ports.py $(DESIGN_TOP) $(EQUIV_GOLDEN) $(EQUIV_DIR)/in/golden.v $(EQUIV_REMOVE_PORTS) && \
	  python3 scripts/remove_ports.py $(DESIGN_TOP) $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v $(EQUIV_REMOVE_PORTS); \
	else cp $(EQUIV_GOLDEN) $(EQUIV_DIR)/in/golden.v && cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v; fi
	{ echo "input_paths:"; \
	  echo "  - 'in/golden.v'"; \
	  echo "  - 'in/net.v'"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$(foreach lib,$(EQUIV_LIBS),'$(lib)',)]" | sed 's/,]/]/'; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "clock: ['dsp_clk', 'cfg_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; } > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; \
	  case $$status in 0) echo equivalent;; 1) echo different;; *) echo undecided;; esac > verdict; \
	  grep -v 'search is at work' equiv.log | tail -3 | cut -c1-400; \
	  [ $$status -eq 0 ] || { echo "equivalence: exit $$status, not proved"; exit 1; }
