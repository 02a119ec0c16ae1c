#!/bin/sh
# ============================================================================
# run_tests.sh
# IR drop sum on made-up sign-off reports
# ============================================================================

cd "$(dirname "$0")/../.." || exit 1
PYTHON=${PYTHON:-python3}
work=build/ir_sum_tests
rm -rf "$work"
mkdir -p "$work"
failures=0

# report CASE LEVEL VDD VSS. A drop given as "-" is left out, and one given
# as "error" is an item that measured nothing.
report() {
    folder=$work/$1/$2
    mkdir -p "$folder"
    items=""
    worst=0
    for pair in VDD:$3 VSS:$4; do
        rail=${pair%%:*} drop=${pair#*:}
        case $drop in
            -)     continue ;;
            error) item="\"status\": \"error\", \"text\": \"no value was measured (got None)\"" ;;
            *)     item="\"status\": \"pass\", \"text\": \"$drop % (at most 5), 1.2 mV at u_cell (10, 20)\""
                   worst=$(echo "$worst $drop" | awk '{ print ($2 > $1) ? $2 : $1 }') ;;
        esac
        items="$items${items:+, }{\"name\": \"drop/$rail\", $item}"
    done
    cat > "$folder/report.json" <<JSON
{"name": "$2", "verdict": "PARTIAL",
 "figures": {"ir_drop_pct": $worst},
 "checks": {"ir": {"status": "pass", "items": [$items], "figures": {}, "notes": []}}}
JSON
}

# case NAME EXPECTED, where EXPECTED is "pass" or the lines that must fail,
# with commas between them
case_run() {
    log=$work/$1.log
    "$PYTHON" checks/ir_sum.py --reports "$work/$1" > "$log" 2>&1
    status=$?
    failed=$(sed -n 's/^FAIL  \(.\{22\}\).*/\1/p' "$log" | sed 's/ *$//' | tr '\n' ',' | sed 's/,$//')
    if [ "$2" = pass ]; then
        [ $status -eq 0 ] && [ -z "$failed" ] && grep -q "^ir_sum: 0 failed" "$log"
    else
        [ $status -eq 1 ] && [ "$failed" = "$2" ]
    fi
    if [ $? -eq 0 ]; then
        printf "ok    %-12s %s\n" "$1" "${failed:-passes}"
    else
        printf "FAIL  %-12s exit %s, failed [%s], expected %s (%s)\n" "$1" $status "$failed" "$2" "$log"
        failures=$((failures + 1))
    fi
}

# Within every share
report good lsh_builder 1.85 1.62
report good lsh_tile    0.72 0.91
report good lsh_merge   0.40 0.38
case_run good pass

# Top over its share
report top_high lsh_builder 2.40 1.60
report top_high lsh_tile    0.50 0.50
report top_high lsh_merge   0.40 0.40
case_run top_high "lsh_builder VDD"

# Tile over its share, sum over 3%
report tile_high lsh_builder 1.95 1.50
report tile_high lsh_tile    1.20 0.90
report tile_high lsh_merge   0.40 0.40
case_run tile_high "lsh_tile VDD,sum VDD"

# No drop for VSS at the merge
report no_vss lsh_builder 1.20 1.20
report no_vss lsh_tile    0.50 0.50
report no_vss lsh_merge   0.40 -
case_run no_vss "lsh_merge,sum VDD,sum VSS"

# No report for the tile
report no_tile lsh_builder 1.20 1.20
report no_tile lsh_merge   0.40 0.40
case_run no_tile "lsh_tile,sum VDD,sum VSS"

# A drop that was not measured
report unmeasured lsh_builder 1.20 1.20
report unmeasured lsh_tile    0.50 0.50
report unmeasured lsh_merge   0.40 error
case_run unmeasured "lsh_merge,sum VDD,sum VSS"

echo "ir_sum tests: $failures failed"
exit $((failures > 0))
