# ============================================================================
# tools.mk
# Tool commands and the rules that call them
# ============================================================================
# Included by the project Makefile. Every other file names the steps, not
# the programs: synthesis, layout, simulation and equivalence.

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
SYNTH     ?= gatesyn
PNR       ?= laypnr
SIM       ?= poppy
EQUIV     ?= eqcheck

PNR_RUN   ?= $(PNR) -exit

THREADS   ?= 8
BUILD     ?= build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

RTL_FILES := $(sort $(wildcard rtl/*.v))
RTL_INCS  := $(sort $(wildcard rtl/*.vh))
LEVELS    := lsh_tile lsh_merge lsh_builder

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# One netlist per level at the slow corner. The partitions stay black boxes
# in the top's netlist.
# $(call synth_level,TOP,OUTPUT_DIR,RTL_FILES) writes OUTPUT_DIR/1_synth.v.
synth_level = mkdir -p $(2) && THREADS=$(THREADS) $(SYNTH) tools/synth.tcl $(1) $(2) $(3) > $(2)/synth.log 2>&1

# Every file of rtl/ is read, and the top module picks what it needs.
$(BUILD)/%/1_synth.v: tools/synth.tcl constraints/%.sdc $(RTL_FILES) $(RTL_INCS)
	$(call synth_level,$*,$(BUILD)/$*,$(RTL_FILES))

.PHONY: synth $(addprefix synth-,$(LEVELS))
synth: $(addprefix synth-,$(LEVELS))
$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD)/%/1_synth.v

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# A layout stage: $(call pnr_stage,LEVEL,SCRIPT,LOG[,VARIABLES]).
define pnr_stage
	DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) $(4) \
	    $(PNR_RUN) $(2) > $(BUILD)/$(1)/$(3) 2>&1
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The last netlist of the layout flow, scan flops and chains included, is
# proved against the RTL with scan_en held low. The scan outputs, which only
# the layout drives, are taken off both sides. The checker refuses linked
# paths and inputs in its working folder, so it runs in the real folder with
# its inputs one level below.
EQUIV_STAGE ?= 3_place
EQUIV_WALL  ?= 1800
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS     := $(foreach vt,RVT LVT SLVT,$(addprefix $(KIT_LIB_DIR)/asap7sc7p5t_, \
                   AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib \
                   SIMPLE_$(vt)_SS_nldm_211120.lib.gz))
MACRO_LIBS  := $(KIT_LIB_DIR)/fakeram_256x64.lib $(KIT_LIB_DIR)/fakeram7_256x34.lib

equiv_boxes_lsh_builder := --blackbox lsh_tile --blackbox lsh_merge
equiv_clocks_lsh_tile    := 'clk'
equiv_clocks_lsh_merge   := 'clk'
equiv_clocks_lsh_builder := 'clk', 'ring_clk'
equiv_rules_lsh_builder  := control_rule: off

$(BUILD)/%/equiv/report.json: $(BUILD)/%/$(EQUIV_STAGE).v $(RTL_FILES) $(RTL_INCS)
	rm -rf $(BUILD)/$*/equiv
	mkdir -p $(BUILD)/$*/equiv/in
	$(SYNTH) ref --top $* $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIBS)) $(equiv_boxes_$*) \
	    --remove-port scan_out --findings $(BUILD)/$*/equiv/in/ref.findings \
	    -o $(BUILD)/$*/equiv/in/ref.v $(RTL_FILES) > $(BUILD)/$*/equiv/ref.log 2>&1
	perl -0pe 's/\bscan_out,\s*//; s/,\s*scan_out\s*\)/)/; s/\boutput (\[\d+:\d+\] )?scan_out;/wire $$1scan_out;/' \
	    $< > $(BUILD)/$*/equiv/in/net.v
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$*'"; \
	  echo "verilog_design2_top: '$*'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach l,$(SS_LIBS) $(MACRO_LIBS),'$(l)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(equiv_clocks_$*)]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "$(equiv_rules_$*)"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(BUILD)/$*/equiv/job.yaml
	cd $(realpath $(BUILD))/$*/equiv && $(EQUIV) --config job.yaml > run.log 2>&1

.PHONY: equiv $(addprefix equiv-,$(LEVELS))
equiv: $(addprefix equiv-,$(LEVELS))
$(addprefix equiv-,$(LEVELS)): equiv-%: $(BUILD)/%/equiv/report.json

comma := ,
space := $(subst ,, )


# ----------------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------------
# The top-level testbench in four states: unknowns from reset or from the
# macros' unwritten words show up here and not in the two-state runs.
SIM_RUNS     ?= +test=resets +test=status +test=cases
SIM_DIR      ?= $(BUILD)/bench_4state
SIM_BENCH    ?= tb/lsh_builder_tb.sv
SIM_INC      ?= tb
SIM_PLUSARGS ?=

.PHONY: bench-4state
bench-4state:
	mkdir -p $(SIM_DIR)
	@pass=0; fail=0; \
	for run in $(SIM_RUNS); do \
	    log=$(SIM_DIR)/$${run#+test=}.log; \
	    if $(SIM) sim -I$(SIM_INC) --top lsh_builder_tb $(SIM_BENCH) $(RTL_FILES) $(wildcard sim/*.v) \
	           $$run +seed=1 $(SIM_PLUSARGS) +period_ns=0.89286 > $$log 2>&1 \
	       && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	        pass=$$((pass + 1)); echo "pass  $$run"; \
	    else \
	        fail=$$((fail + 1)); echo "FAIL  $$run (see $$log)"; \
	    fi; \
	done; \
	echo "bench-4state: $$pass passed, $$fail failed"; test $$fail -eq 0

# ----------------------------------------------------------------------------
# Netlist simulation
# ----------------------------------------------------------------------------
# $(call sim_netlist,FILE_LIST,TOP) compiles and runs a gate-level testbench
# in four states, with the cells' timing off.
SIM_THREADS ?= 4
sim_netlist = $(SIM) sim --threads $(SIM_THREADS) -nospecify -f $(1) --top $(2)

# $(sim_top) TOP FILES.. compiles and runs an RTL testbench in four states.
sim_top = $(SIM) sim --top
