#!/usr/bin/env bash
# ============================================================================
# run_tests.sh
# The integration gate fails on each faulty input
# ============================================================================
# Needs build/lsh_tile/3_2_global.odb. PNR names the layout command.
set -u
cd "$(dirname "$0")/../.."
: "${PNR:?PNR must name the layout command}"
out=build/gate_tests
mkdir -p $out
export DESIGN=lsh_tile BUILD_DIR=build/lsh_tile THREADS=2

for kind in macro_overlap supply_open; do
    OUT=$out KIND=$kind $PNR -exit tests/gate/make_bad.tcl > $out/make_$kind.log 2>&1 \
        && [ -f $out/$kind.odb ] || { echo "FAIL  faulty input $kind not made"; exit 1; }
done

# Constraints with a name that matches nothing, and with an output unconstrained
sed -e '$a set_false_path -to [get_ports no_such_port]' constraints/lsh_tile.sdc > $out/unmatched.sdc
sed -e '$a unset_output_delay -clock clk -max [get_ports {rd_data[5]}]' -e '$a unset_output_delay -clock clk -min [get_ports {rd_data[5]}]' constraints/lsh_tile.sdc > $out/unconstrained.sdc

passed=0
failed=0
expect() {
    local name=$1 want=$2 item=$3
    shift 3
    env "$@" $PNR -exit flow/gate.tcl > $out/$name.log 2>&1
    local verdict
    verdict=$(grep -E "^GATE (PASS|FAIL)" $out/$name.log)
    if [ "$want" = PASS ] && [ "$verdict" = "GATE PASS" ]; then
        passed=$((passed + 1)); echo "ok    $name"
    elif [ "$want" = FAIL ] && grep -q "^FAIL  $item" $out/$name.log && [[ "$verdict" == "GATE FAIL"* ]]; then
        passed=$((passed + 1)); echo "ok    $name"
    else
        failed=$((failed + 1)); echo "FAIL  $name (see $out/$name.log)"
    fi
}

expect good           PASS ""
expect unmatched      FAIL constraints_match        GATE_SDC=$out/unmatched.sdc
expect unconstrained  FAIL unconstrained_endpoints  GATE_SDC=$out/unconstrained.sdc
expect macro_overlap  FAIL macros                   GATE_DB=$out/macro_overlap.odb
expect supply_open    FAIL supply_pins              GATE_DB=$out/supply_open.odb

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
