# ============================================================================
# scan_shift.mk
# Scan shift simulation of the final netlists
# ============================================================================

YOSYS         ?= yosys
SCAN_DIR      ?= $(BUILD)/scan_shift
SCAN_NETLISTS ?= $(BUILD)
SCAN_LEVELS   ?= $(LEVELS)

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Written from the slow corner's Liberty at run time. Liberty leaves out the
# clock gate, whose model comes from sim/ with the SRAMs'. The layout takes
# every gate to its LVT twin, and the tile's SRAM gates to the x4 one; their
# models are the same one renamed.
SCAN_CELLS  := $(BUILD)/scan_shift/models/cells.v
SCAN_GATE_L := $(foreach size,x1 x4,$(BUILD)/scan_shift/models/ICG$(size)_ASAP7_75t_L.v)
SCAN_MODELS := $(SCAN_CELLS) $(SCAN_GATE_L) $(wildcard sim/*.v)

$(BUILD)/scan_shift/models/ICG%_ASAP7_75t_L.v: sim/ICGx1_ASAP7_75t_R.v
	mkdir -p $(@D)
	sed 's/ICGx1_ASAP7_75t_R/ICG$*_ASAP7_75t_L/g' $< > $@

$(SCAN_CELLS): $(SS_LIBS)
	mkdir -p $(@D)
	$(YOSYS) -q -p '$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@' \
	    > $(@D)/models.log 2>&1 || { tail -5 $(@D)/models.log; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Shift runs
# ----------------------------------------------------------------------------
# Each level is traced, simulated and compared in SCAN_DIR/LEVEL, and the top
# links in the partitions' netlists. The simulator's command for a netlist,
# $(call sim_netlist,FILE_LIST,TOP), comes from the tool include.
scan_sim = $(if $(value sim_netlist),$(call sim_netlist,$(1),$(2)),echo "sim_netlist is not defined"; false)

.PHONY: scan-shift scan-shift-test
scan-shift: $(SCAN_CELLS) $(SCAN_GATE_L)
	@status=0; \
	for level in $(SCAN_LEVELS); do \
	    run=$(SCAN_DIR)/$$level; \
	    parts=$$level; \
	    [ $$level = lsh_builder ] && parts="$$level $(PARTITIONS)"; \
	    netlists=$$(for part in $$parts; do echo $(SCAN_NETLISTS)/$$part/6_final.v; done); \
	    if ! $(PYTHON) checks/scan_shift.py prepare $$level $$run $$netlists --models $(SCAN_MODELS); then \
	        status=1; continue; \
	    fi; \
	    if ! (cd $$run && $(call scan_sim,files.f,scan_shift_tb)) > $$run/sim.log 2>&1; then \
	        echo "$$level FAIL  simulation, see $$run/sim.log"; status=1; continue; \
	    fi; \
	    $(PYTHON) checks/scan_shift.py compare $$level $$run | tee $$run/result.txt; \
	    [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "scan-shift: every chain passed"; else echo "scan-shift: FAIL"; fi; \
	exit $$status

scan-shift-test: $(SCAN_CELLS) $(SCAN_GATE_L)
	tests/scan_shift/run_tests.sh
