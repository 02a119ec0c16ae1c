#!/bin/sh
# ============================================================================
# run_tests.sh
# Each layout check fails on its faulty input
# ============================================================================
# tests/checks/run_tests.sh, with FLOW_HOME set. Regenerate the DEF inputs
# with tests/checks/make_inputs.tcl after changing it. The databases are
# written afresh at each run by tests/checks/make_databases.tcl.

cd "$(dirname "$0")/../.." || exit 1
: "${FLOW_HOME:?FLOW_HOME must name the flow scripts folder}"
OPENROAD=${OPENROAD:-openroad}
inputs=tests/checks
logs=build/checks/tests
mkdir -p "$logs"
failures=0
cases=0

# case NAME SCRIPT EXPECTED [VARIABLE=VALUE ..]
# EXPECTED is "pass" or the name of the one check that must fail.
case_run() {
    name=$1 script=$2 expected=$3
    shift 3
    log=$logs/$name.log
    cases=$((cases + 1))
    env DESIGN=lsh_tile "$@" "$OPENROAD" -exit -no_init checks/$script.tcl > "$log" 2>&1
    status=$?
    failed=$(sed -n 's/^FAIL  \(.\{22\}\).*/\1/p' "$log" | sed 's/ *$//' | sort -u | tr '\n' ',' | sed 's/,$//')
    if [ "$expected" = pass ]; then
        [ $status -eq 0 ] && [ -z "$failed" ] && grep -q "checks, 0 failed" "$log"
    else
        [ $status -ne 0 ] && [ "$failed" = "$expected" ]
    fi
    if [ $? -eq 0 ]; then
        printf "ok    %-16s %s\n" "$name" "${failed:-passes}"
    else
        printf "FAIL  %-16s exit %s, failed [%s], expected %s (%s)\n" "$name" $status "$failed" "$expected" "$log"
        failures=$((failures + 1))
    fi
}

# Floorplan and scan targets
case_run good         floorplan_targets pass              DEF=$inputs/tile_good.def
case_run sparse       floorplan_targets utilization       DEF=$inputs/tile_sparse.def
case_run wide         floorplan_targets outline           DEF=$inputs/tile_wide.def
case_run halo         floorplan_targets halos             DEF=$inputs/tile_halo.def
case_run pin_west     floorplan_targets "pins north"      DEF=$inputs/tile_pin_west.def
case_run turned       floorplan_targets "macro pin edges" DEF=$inputs/tile_turned.def
case_run east_north   floorplan_targets "macro pin edges" DEF=$inputs/tile_east_north.def
case_run arrival_west floorplan_targets "macro columns"   DEF=$inputs/tile_arrival_west.def
case_run unscanned    floorplan_targets "scan flops"      DEF=$inputs/tile_unscanned.def
case_run pin_m7       floorplan_targets "pin layers"      DEF=$inputs/tile_pin_m7.def
case_run router_m7    floorplan_targets "router layers"   DEF=$inputs/tile_good.def FLOW_DIR=$inputs/router_m7
case_run truncated    floorplan_targets read              DEF=$inputs/tile_truncated.def
case_run missing      floorplan_targets read              DEF=$inputs/no_such.def

# Spare cells
case_run no_spares    floorplan_targets "spare count"      DEF=$inputs/tile_no_spares.def
case_run spare_far    floorplan_targets "spare strip"      DEF=$inputs/tile_spare_far.def
case_run spare_open   floorplan_targets "spare inputs"     DEF=$inputs/tile_spare_open.def
case_run spare_clock  floorplan_targets "spare inputs"     DEF=$inputs/tile_spare_clock.def
case_run spare_mix    floorplan_targets "spare mix"        DEF=$inputs/tile_spare_mix.def
case_run mix_revised  floorplan_targets "spare mix"        DEF=$inputs/tile_good.def SPARE_MIX=revised

# Spare dont_touch, which only a database carries
rm -f "$logs"/tile_*.odb
OUTPUT=$logs "$OPENROAD" -exit -no_init tests/checks/make_databases.tcl > "$logs/databases.log" 2>&1
case_run good_db      floorplan_targets pass               ODB=$logs/tile_good.odb
case_run spare_loose  floorplan_targets "spare dont_touch" ODB=$logs/tile_spare_loose.odb

# Clock gates, on the same databases
case_run gates        floorplan_targets pass                   ODB=$logs/tile_gates.odb
case_run gate_tied    floorplan_targets "gate scan enable"     ODB=$logs/tile_gate_tied.odb
case_run gate_other   floorplan_targets "gate scan enable"     ODB=$logs/tile_gate_other.odb
case_run gate_odd     floorplan_targets "gate scan enable"     ODB=$logs/tile_gate_inverted.odb
case_run macro_far    floorplan_targets "macro clock gates"    ODB=$logs/tile_macro_gate_far.odb
case_run gate_far     floorplan_targets "register clock gates" ODB=$logs/tile_gate_far.odb
case_run gate_idle    floorplan_targets "register clock gates" ODB=$logs/tile_gate_idle.odb

# Top level, with small partition abstracts
case_run top_good     floorplan_targets pass               DESIGN=lsh_builder BLOCK_DIR=$inputs/blocks DEF=$inputs/top_good.def
case_run top_order    floorplan_targets "frozen pin order" DESIGN=lsh_builder BLOCK_DIR=$inputs/blocks DEF=$inputs/top_order.def
case_run top_flipped  floorplan_targets "partition orientation" DESIGN=lsh_builder BLOCK_DIR=$inputs/blocks DEF=$inputs/top_flipped.def

# SLVT share
case_run slvt_good    slvt_share        pass              NETLIST=$inputs/slvt_good.v
case_run slvt_bad     slvt_share        "slvt share"      NETLIST=$inputs/slvt_bad.v
case_run slvt_missing slvt_share        "slvt share"      NETLIST=$inputs/no_such.v

echo "$failures of $cases cases failed"
[ $failures -eq 0 ]
