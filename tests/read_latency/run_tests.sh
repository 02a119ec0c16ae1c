#!/usr/bin/env bash
# ============================================================================
# run_tests.sh
# The read latency bench fails on a wrong expectation
# ============================================================================
# SIM_TOP names the command that runs an RTL testbench by its top.
set -u
cd "$(dirname "$0")/../.."
: "${SIM_TOP:?SIM_TOP must name the simulation command}"
out=build/flat/latency_tests
mkdir -p $out
sources="tb/unit/lsh_read_latency_tb.sv $(ls rtl/*.v sim/*.v)"

passed=0
failed=0
expect() {
    local name=$1 want=$2
    shift 2
    $SIM_TOP lsh_read_latency_tb "$@" $sources +seed=1 > $out/$name.log 2>&1
    local status=$?
    if [ "$want" = PASS ] && [ $status -eq 0 ] && grep -q "^PASS read latency 4 cycles" $out/$name.log \
       && ! grep -q FAIL $out/$name.log; then
        passed=$((passed + 1)); echo "ok    $name"
    elif [ "$want" = FAIL ] && [ $status -ne 0 ] && grep -q "^BENCH FAIL" $out/$name.log \
         && [ "$(grep -c "fit the delays { 4 }" $out/$name.log)" -eq 4 ]; then
        passed=$((passed + 1)); echo "ok    $name"
    else
        failed=$((failed + 1)); echo "FAIL  $name (see $out/$name.log)"
    fi
}

expect specified  PASS
expect expects_3  FAIL -GLATENCY=3
expect expects_5  FAIL -GLATENCY=5

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
