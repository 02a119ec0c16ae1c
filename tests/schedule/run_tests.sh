#!/usr/bin/env bash
# ============================================================================
# run_tests.sh
# Schedule bench against a sort one cycle late
# ============================================================================
# L4_SRC names the four-lane copy and VERILATOR the simulator's command.
set -u
cd "$(dirname "$0")/../.."
VERILATOR=${VERILATOR:-verilator}
L4_SRC=${L4_SRC:-build/l4/src}
work=${SCHEDULE_DIR:-build/schedule}

if [ ! -f "$L4_SRC/.stamp" ] || [ ! -f "$L4_SRC/tb/unit/lsh_schedule_tb.sv" ]; then
    echo "FAIL  $L4_SRC holds no four-lane copy with the schedule bench"
    echo "0 passed, 1 failed"
    exit 1
fi

mkdir -p "$work"
work=$(cd "$work" && pwd)
passed=0
failed=0

# case NAME PATCH|- EXPECTED PATTERN..
# Each case builds the bench in its own copy of the four-lane sources. A
# failing case must fail the bench and print every pattern.
case_run() {
    local name=$1 patch=$2 want=$3
    shift 3
    local dir=$work/$name
    local log=$dir/run.log
    local obj=$dir/obj
    rm -rf "$dir"
    mkdir -p "$dir"
    cp -a "$L4_SRC" "$dir/src"
    if [ "$patch" != - ] && ! patch -p1 --no-backup-if-mismatch --forward --fuzz=0 -d "$dir/src" \
           -i "$PWD/$patch" > "$dir/patch.log" 2>&1; then
        failed=$((failed + 1)); echo "FAIL  $name: $patch does not apply (see $dir/patch.log)"
        return
    fi
    if ! (cd "$dir/src" && $VERILATOR --binary --timing -Wno-fatal -Wno-lint -Wno-style -Irtl \
              --top-module lsh_schedule_tb -Mdir "$obj" -o lsh_schedule_tb -j 4 \
              tb/unit/lsh_schedule_tb.sv rtl/*.v sim/*.v) > "$dir/build.log" 2>&1; then
        failed=$((failed + 1)); echo "FAIL  $name: bench not built (see $dir/build.log)"
        return
    fi
    (cd "$dir/src" && "$obj/lsh_schedule_tb" +seed=1) > "$log" 2>&1
    local status=$?
    local ok=1
    if [ "$want" = PASS ]; then
        [ $status -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -q FAIL "$log" || ok=0
    else
        [ $status -ne 0 ] && grep -qx "BENCH FAIL" "$log" || ok=0
        for pattern in "$@"; do
            grep -Eq "$pattern" "$log" || { ok=0; echo "      no line matches '$pattern'"; }
        done
    fi
    grep -E "^FAIL|passed, [0-9]+ failed" "$log" | sed 's/^/      /'
    if [ $ok -eq 1 ]; then
        passed=$((passed + 1)); echo "ok    $name"
    else
        failed=$((failed + 1)); echo "FAIL  $name: exit $status (see $log)"
    fi
}

case_run unchanged -                              PASS
case_run sort_late tests/schedule/sort_late.patch FAIL \
    "^FAIL  sort of e\+2 starts +47, expected 46" \
    "^FAIL  sort of e\+2 ends +307, expected 306" \
    "^pass  search of e\+2 starts +312"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
