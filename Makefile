# ============================================================================
# Makefile
# Chital-LSH graph builder: simulation, layout and sign-off
# ============================================================================
SHELL := /bin/bash
.DEFAULT_GOAL := help

# Every stage's output is kept, intermediate or not: the sign-off command
# reads the synthesized netlists and the saved databases.
.SECONDARY:

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include $(wildcard checks/*.mk)
include $(wildcard eco/*.mk)
include flow/eco.mk
include flow/metal.mk
include flow/l4.mk
include flow/g1200.mk

VERILATOR ?= verilator
PYTHON    ?= python3
SIGNOFF   ?= signoff

# Unchanged sources keep the dates they had when last built
CONTENT_DATES := $(shell $(PYTHON) flow/content_dates.py $(BUILD)/.content_dates.json)

BENCH_RUNS := $(shell $(PYTHON) -c "import json; print(' '.join(r.replace(' ', ',') for r in json.load(open('designs/lsh_builder.json'))['bench']['plusargs']))")

# ----------------------------------------------------------------------------
# Help
# ----------------------------------------------------------------------------
.PHONY: help
help:
	@echo "make ci          the checks of continuous integration"
	@echo "make model-test  reference model against its second formulation"
	@echo "make bench       top-level testbench, every run"
	@echo "make unit        unit testbenches"
	@echo "make synth       synthesis of every level"
	@echo "make place       layout through detailed placement"
	@echo "make signoff     every level to GDS, then the sign-off command"
	@echo "make handoff     hand-off views of the frozen, ECO, fixed, four-lane and 1.2 GHz databases"

# ----------------------------------------------------------------------------
# Model and cases
# ----------------------------------------------------------------------------
.PHONY: model-test cases
model-test:
	$(PYTHON) model/test_lsh_model.py

cases:
	$(PYTHON) model/make_cases.py

# ----------------------------------------------------------------------------
# Top-level testbench
# ----------------------------------------------------------------------------
BENCH_DIR    := $(BUILD)/bench_rtl
BENCH_CHECKS := $(sort $(wildcard tb/*_check.sv))
BENCH_SRC    := tb/lsh_builder_tb.sv $(BENCH_CHECKS) $(wildcard tb/*.svh) $(RTL_FILES) $(RTL_INCS) \
                $(wildcard sim/*.v)

# The project's own build also binds the merge event queue check and the
# protocol checks, each in a file of its own.
$(BENCH_DIR)/lsh_builder_tb: $(BENCH_SRC)
	mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Itb -Irtl \
	    --top-module lsh_builder_tb -Mdir $(BENCH_DIR) -o lsh_builder_tb -j 4 \
	    tb/lsh_builder_tb.sv $(BENCH_CHECKS) $(RTL_FILES) $(wildcard sim/*.v) > $(BENCH_DIR)/build.log 2>&1

# $(call run_bench,BINARY,LOG_DIR,NAME,WORK_DIR[,PLUSARGS]) runs every bench
# run, with PLUSARGS added to each. A run passes on its own BENCH PASS line
# with no BENCH FAIL.
define run_bench
	@cd $(4) || exit 1; pass=0; fail=0; \
	for run in $(BENCH_RUNS); do \
	    args=$$(echo $$run | tr ',' ' '); \
	    if $(1) $$args $(5) +queue_check +period_ns=0.89286 > $(2)/$$run.log 2>&1 \
	       && grep -qx "BENCH PASS" $(2)/$$run.log && ! grep -q "BENCH FAIL" $(2)/$$run.log; then \
	        pass=$$((pass + 1)); echo "pass  $$run"; \
	    else \
	        fail=$$((fail + 1)); echo "FAIL  $$run (see $(2)/$$run.log)"; \
	    fi; \
	done; \
	echo "$(3): $$pass passed, $$fail failed"; test $$fail -eq 0
endef

.PHONY: bench
bench: $(BENCH_DIR)/lsh_builder_tb
	$(call run_bench,$(abspath $<),$(abspath $(BENCH_DIR)),bench,.)

# ----------------------------------------------------------------------------
# Unit testbenches
# ----------------------------------------------------------------------------
UNIT_DIR := $(BUILD)/unit
UNIT_WINDOW_LANES := 3 4 6

WINDOW_SRC := $(wildcard rtl/lsh_window*.v) rtl/lsh_clock_gate.v sim/ICGx1_ASAP7_75t_R.v

$(UNIT_DIR)/window_%/lsh_window_tb: tb/unit/lsh_window_tb.sv $(WINDOW_SRC) $(RTL_INCS)
	mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal -Irtl -GLANES=$* --top-module lsh_window_tb -Mdir $(@D) \
	    -o lsh_window_tb tb/unit/lsh_window_tb.sv $(WINDOW_SRC) > $(@D)/build.log 2>&1

define unit_bench
$$(UNIT_DIR)/$(1)/$(1)_tb: tb/unit/$(1)_tb.sv $$(RTL_FILES) $$(RTL_INCS) $$(wildcard sim/*.v)
	mkdir -p $$(@D)
	$$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Irtl --top-module $(1)_tb -Mdir $$(@D) \
	    -o $(1)_tb tb/unit/$(1)_tb.sv $$(RTL_FILES) $$(wildcard sim/*.v) > $$(@D)/build.log 2>&1
endef
$(foreach u,lsh_tile lsh_merge lsh_ring lsh_read_latency,$(eval $(call unit_bench,$(u))))

UNIT_BINARIES := $(foreach l,$(UNIT_WINDOW_LANES),$(UNIT_DIR)/window_$(l)/lsh_window_tb) \
                 $(UNIT_DIR)/lsh_tile/lsh_tile_tb $(UNIT_DIR)/lsh_merge/lsh_merge_tb \
                 $(UNIT_DIR)/lsh_ring/lsh_ring_tb $(UNIT_DIR)/lsh_read_latency/lsh_read_latency_tb

# $(call run_units,BINARIES,NAME,WORK_DIR) runs each unit bench at seeds 1 to 3.
define run_units
	@cd $(3) || exit 1; pass=0; fail=0; \
	for binary in $(1); do \
	    for seed in 1 2 3; do \
	        log=$$(dirname $$binary)/seed$$seed.log; \
	        if $$binary +seed=$$seed > $$log 2>&1 && grep -Eq "^(BENCH )?PASS" $$log && ! grep -q "FAIL" $$log; then \
	            pass=$$((pass + 1)); \
	        else \
	            fail=$$((fail + 1)); echo "FAIL  $$binary +seed=$$seed (see $$log)"; \
	        fi; \
	    done; \
	done; \
	echo "$(2): $$pass passed, $$fail failed"; test $$fail -eq 0
endef

.PHONY: unit
unit: $(UNIT_BINARIES)
	$(call run_units,$(abspath $(UNIT_BINARIES)),unit,.)

# ----------------------------------------------------------------------------
# Integration gate
# ----------------------------------------------------------------------------
# The tile through placement must leave no unconstrained endpoint, no
# constraint that matches nothing, no illegal macro and no open supply.
$(BUILD)/lsh_tile/reports/gate.log: $(BUILD)/lsh_tile/3_place.odb flow/gate.tcl
	mkdir -p $(@D)
	$(call pnr_stage,lsh_tile,flow/gate.tcl,reports/gate.log)
	grep -qx "GATE PASS" $@ || { grep -E "^FAIL" $@; rm -f $@; false; }

.PHONY: gate
gate: $(BUILD)/lsh_tile/reports/gate.log

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
.PHONY: check-tests checks
check-tests: $(BUILD)/lsh_tile/3_place.odb
	tests/checks/run_tests.sh
	PNR="$(PNR)" tests/gate/run_tests.sh
	$(MAKE) read-latency-tests
	tests/eco/run_tests.sh
	tests/metal/run_tests.sh
	tests/power_breakdown/run_tests.sh
	PNR="$(PNR)" tests/stage_figures/run_tests.sh
	$(MAKE) l4-schedule schedule-tests

# The databases are read, so that dont_touch is checked too.
checks: $(foreach l,$(LEVELS),$(BUILD)/$(l)/3_place.odb)
	OPENROAD="$(PNR)" LAYOUT=odb checks/run_checks.sh $(LEVELS)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
CI_CHECKS ?= lock,design,bench,coverage,mutants

ECO_CONFIGS   := lsh_tile_eco lsh_builder_eco
METAL_CONFIGS := lsh_tile_metal lsh_builder_metal
L4_CONFIGS    := lsh_tile_l4 lsh_merge_l4 lsh_builder_l4
G1200_CONFIGS := lsh_tile_1200 lsh_merge_1200 lsh_builder_1200
ECO_CI_CHECKS ?= lock,design,bench

# Each configuration's run is a target of its own, so that CI can run them
# side by side, each in its own folder.
ci_checks = $(if $(filter $(1),$(LEVELS)),$(CI_CHECKS),$(ECO_CI_CHECKS))
CI_RUNS   := $(addprefix ci-run-,lsh_builder lsh_tile lsh_merge $(ECO_CONFIGS) $(METAL_CONFIGS) $(L4_CONFIGS) \
                 $(G1200_CONFIGS))

.PHONY: signoff-ci signoff-early $(CI_RUNS)
$(CI_RUNS): ci-run-%: eco-src metal-src l4-src g1200-src
	@mkdir -p $(BUILD)/ci
	$(SIGNOFF) run signoff/$*.toml --only $(call ci_checks,$*) --out $(BUILD)/ci/$* > $(BUILD)/ci/$*.log 2>&1 \
	    || { tail -40 $(BUILD)/ci/$*.log; exit 1; }
	@grep -E "^(PASS|FAIL|SIGNOFF)" $(BUILD)/ci/$*.log | sed 's/^/$*: /'

signoff-ci: $(CI_RUNS)

# Each level is judged on its placed layout, where the scan chains are
# stitched and the scan ports' exceptions match real paths.
signoff-early: $(foreach l,$(LEVELS),$(BUILD)/$(l)/3_place.odb)
	for level in $(LEVELS); do \
	    $(SIGNOFF) run signoff/$$level.toml --early $(BUILD)/$$level/3_place.def \
	        --out $(BUILD)/ci/$$level.early || exit 1; \
	done

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The sign-off runs and the layout checks go side by side, the longest run
# first.
CI_JOBS ?= 4

.PHONY: ci ci-layout
ci:
	$(MAKE) model-test
	mkdir -p $(BUILD)/ci
	$(MAKE) eco-src metal-src l4-src g1200-src
	$(MAKE) -j $(CI_JOBS) --output-sync=target $(CI_RUNS) ci-layout
	@echo "ci: $(words $(CI_RUNS)) passed, 0 failed"

ci-layout:
	$(MAKE) place-lsh_builder
	$(MAKE) gate
	$(MAKE) equiv-lsh_tile
	$(MAKE) signoff-early g1200-early
	$(MAKE) checks check-tests

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------
# Every level to GDS, the late change on the routed tile and top, the metal
# fix on the changed tile and its top, the four-lane tile and its top, the
# 1.2 GHz grade's tile, merge and top, the spare inventory of the four
# tiles, each configuration's whole sign-off run (partitions first, one run
# at a time) and the project's own checks on the five databases. Runs
# outside CI.
.PHONY: signoff signoff-runs project-checks release
signoff:
	$(MAKE) gds final-images
	$(MAKE) eco metal l4 g1200 spare-inventory
	$(MAKE) signoff-runs
	$(MAKE) project-checks
	$(MAKE) eco-project-checks
	$(MAKE) metal-project-checks
	$(MAKE) l4-project-checks
	$(MAKE) g1200-project-checks

# Every partition's run comes before the tops, which read their reports.
ALL_CONFIGS := $(LEVELS) $(ECO_CONFIGS) $(METAL_CONFIGS) $(L4_CONFIGS) $(G1200_CONFIGS)
TOP_CONFIGS := $(filter lsh_builder%,$(ALL_CONFIGS))

signoff-runs:
	status=0; \
	for config in $(filter-out $(TOP_CONFIGS),$(ALL_CONFIGS)) $(TOP_CONFIGS); do \
	    $(SIGNOFF) run signoff/$$config.toml || status=1; \
	done; \
	exit $$status

project-checks:
	status=0; \
	for target in flat-timing scan-shift read-latency bench-4state ir-sum; do \
	    $(MAKE) $$target || { status=1; echo "project check $$target failed"; }; \
	done; \
	OPENROAD="$(PNR)" LAYOUT=odb checks/run_checks.sh $(LEVELS) || status=1; \
	exit $$status

# The same checks on the late change's, the metal fix's, the four-lane and
# the 1.2 GHz databases: that database's tile in all four places, its merge
# (the frozen one through a link, or the grade's own), the patched sources
# and the configurations' sign-off reports. NAME_FLAT_SDC and
# NAME_SIM_PLUSARGS, where set, give the database's own top constraints and
# four-state run arguments.
# $(call database_checks,NAME,DIR,SOURCES,TILE_CONFIG,TOP_CONFIG,OWN_CHECKS[,MERGE_CONFIG]),
# where the configurations are the runs whose IR drops are summed. The
# merge's run is lsh_merge unless MERGE_CONFIG names another.
define database_checks
$(1)_CHECKS := $(1)-flat-timing $(1)-scan-shift $(1)-read-latency $(1)-bench-4state $(1)-ir-sum $(6)

.PHONY: $(1)-project-checks $(1)-flat-timing $(1)-scan-shift $(1)-read-latency $(1)-bench-4state $(1)-ir-sum
$(1)-project-checks:
	status=0; \
	for target in $$($(1)_CHECKS); do \
	    $$(MAKE) --no-print-directory $$$$target || { status=1; echo "$(1) project check $$$$target failed"; }; \
	done; \
	exit $$$$status

$(1)-flat-timing:
	$$(MAKE) --no-print-directory flat-timing TILE_DIR=$(2)/lsh_tile MERGE_DIR=$(2)/lsh_merge \
	    TOP_DIR=$(2)/lsh_builder FLAT_DIR=$(2)/flat_timing $$(if $$($(1)_FLAT_SDC),FLAT_SDC=$$($(1)_FLAT_SDC))

$(1)-scan-shift:
	$$(MAKE) --no-print-directory scan-shift SCAN_NETLISTS=$(2) SCAN_DIR=$(2)/scan_shift

$(1)-read-latency: $(3)/.stamp
	$$(MAKE) --no-print-directory read-latency RTL_FILES="$$(patsubst rtl/%,$(3)/rtl/%,$$(RTL_FILES))" \
	    LATENCY_BENCH=$(3)/tb/unit/lsh_read_latency_tb.sv LATENCY_DIR=$(2)/read_latency

$(1)-bench-4state: $(3)/.stamp
	$$(MAKE) --no-print-directory bench-4state RTL_FILES="$$(patsubst rtl/%,$(3)/rtl/%,$$(RTL_FILES))" \
	    SIM_DIR=$(2)/bench_4state SIM_BENCH=$(3)/tb/lsh_builder_tb.sv SIM_INC=$(3)/tb \
	    SIM_PLUSARGS="+case_dir=$(3)/tests/cases/ $$($(1)_SIM_PLUSARGS)"

$(1)-ir-sum:
	$$(MAKE) --no-print-directory ir-sum \
	    IR_LEVELS="--level lsh_tile=$$(BUILD)/signoff/$(4) --level lsh_builder=$$(BUILD)/signoff/$(5) \
	               --level lsh_merge=$$(BUILD)/signoff/$(or $(7),lsh_merge)"
endef

$(eval $(call database_checks,eco,$(ECO_DIR),$(ECO_SRC),lsh_tile_eco,lsh_builder_eco,\
    eco-except-check eco-frame-check eco-top-layout-check))
$(eval $(call database_checks,metal,$(METAL_DIR),$(METAL_SRC),lsh_tile_metal,lsh_builder_metal,\
    metal-frame-check metal-top-layout-check))
$(eval $(call database_checks,l4,$(L4_DIR),$(L4_SRC),lsh_tile_l4,lsh_builder_l4,\
    l4-frame-check l4-floorplan-check l4-top-layout-check l4-power-breakdown l4-schedule,lsh_merge_l4))
g1200_FLAT_SDC     := $(G1200_SRC)/constraints/lsh_builder.sdc
g1200_SIM_PLUSARGS := +period_ns=0.83333
$(eval $(call database_checks,g1200,$(G1200_DIR),$(G1200_SRC),lsh_tile_1200,lsh_builder_1200,\
    g1200-frame-check g1200-floorplan-check g1200-stage-figures g1200-top-layout-check g1200-power-breakdown \
    g1200-schedule,lsh_merge_1200))

# Release: every configuration against the release bars, after make signoff.
# A top's run reads its partitions' sign-off reports.
RELEASE_CONFIGS ?= $(ALL_CONFIGS)

release:
	status=0; \
	for config in $(RELEASE_CONFIGS); do \
	    $(SIGNOFF) run signoff/$$config.toml --release --out $(BUILD)/release/$$config || status=1; \
	done; \
	exit $$status
