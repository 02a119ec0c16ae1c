#!/bin/bash
# ============================================================================
# run_tests.sh
# Scan shift check against faulty netlists
# ============================================================================

cd "$(dirname "$0")/../.." || exit 1
MAKE=${MAKE:-make}
PYTHON=${PYTHON:-python3}
base=${SCAN_TEST_NETLISTS:-build}
work=build/scan_shift/tests
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# case NAME FAULT LEVEL EXPECTED..
# EXPECTED "pass" wants a clean run, otherwise each pattern must match a
# line of the output and the run must fail.
case_run() {
    name=$1 fault=$2 level=$3
    shift 3
    log=$work/$name.log
    if ! $PYTHON tests/scan_shift/make_bad.py "$fault" "$level" "$base" "$work/$name" > "$log" 2>&1; then
        echo "FAIL  $name: the faulty netlist was not written (see $log)"
        failed=$((failed + 1))
        return
    fi
    $MAKE -s --no-print-directory scan-shift SCAN_LEVELS="$level" SCAN_NETLISTS="$work/$name" \
        SCAN_DIR="$work/$name/run" >> "$log" 2>&1
    status=$?
    ok=1
    if [ "$1" = pass ]; then
        [ $status -eq 0 ] && grep -q "every chain passed" "$log" || ok=0
    else
        [ $status -ne 0 ] || ok=0
        for pattern in "$@"; do
            grep -Eq "$pattern" "$log" || { ok=0; echo "      no line matches '$pattern'"; }
        done
    fi
    if [ $ok -eq 1 ]; then
        echo "ok    $name"
        passed=$((passed + 1))
    else
        echo "FAIL  $name: exit $status (see $log)"
        failed=$((failed + 1))
    fi
}

# Partition
case_run tile_good     copy         lsh_tile    pass
export CHAIN_MAX=1400
case_run short_bound   copy         lsh_tile    "chain  0 .*FAIL .*longer than 1400"
unset CHAIN_MAX
case_run cut           cut          lsh_tile    "chain  2 .*FAIL .*broken after 700 flops"
case_run bypass        bypass       lsh_tile    "chain  1 .*FAIL .*too short" "FAIL  scan flop .* is on no chain"
case_run splice        splice       lsh_tile    "chain  0 .*FAIL .*too long" "chain  1 .*FAIL .*too short"
case_run scan_enable   scan_enable  lsh_tile    "chain  3 .*FAIL .*pattern not returned"
case_run gate_off      gate_off     lsh_tile    "chain .*FAIL .*pattern not returned"
case_run truncated     truncated    lsh_tile    "lsh_tile .*netlist unreadable"
case_run plain_flop    plain_flop   lsh_tile    "FAIL  flop u_plain_flop .* is not a scan flop"

# Top with the partitions linked in
case_run top_good      copy         lsh_builder pass
case_run mixed_clocks  mixed_clocks lsh_builder "chain 21 .*FAIL .*mixes clocks" "chain 22 .*FAIL .*mixes clocks"

# A missing netlist
mkdir -p "$work/missing"
$MAKE -s --no-print-directory scan-shift SCAN_LEVELS=lsh_merge SCAN_NETLISTS="$work/missing" \
    SCAN_DIR="$work/missing/run" > "$work/missing.log" 2>&1
if [ $? -ne 0 ] && grep -q "netlist unreadable" "$work/missing.log"; then
    echo "ok    missing"
    passed=$((passed + 1))
else
    echo "FAIL  missing: the run did not fail (see $work/missing.log)"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
