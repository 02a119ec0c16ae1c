#!/usr/bin/env bash
# ============================================================================
# run_tests.sh
# Stage figures against their limits on the frozen tile's placement
# ============================================================================
# PNR names the layout command. The frozen tile's placement stands at
# 56.5% utilization and 5.1% SLVT.
set -u
cd "$(dirname "$0")/../.."
PNR=${PNR:-openroad}
work=${STAGE_FIGURES_DIR:-build/stage_figures_tests}
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)
failures=0

# case NAME EXPECTED VARIABLES.., where EXPECTED is pass or the message
case_run() {
    local name=$1 want=$2
    shift 2
    local log=$work/$name.log
    env DESIGN=lsh_tile BUILD_DIR=build/lsh_tile STAGE=3_place THREADS=4 FIGURES_OUT=$work/$name.rpt "$@" \
        $PNR -exit flow/stage_figures.tcl > "$log" 2>&1
    local status=$?
    if [ "$want" = pass ]; then
        [ $status -eq 0 ] && grep -q "^3_place .* cells  slvt" "$work/$name.rpt"
    else
        [ $status -ne 0 ] && grep -qF "$want" "$log"
    fi
    if [ $? -eq 0 ]; then
        printf "ok    %-12s %s\n" "$name" "$want"
    else
        printf "FAIL  %-12s exit %s, expected %s (%s)\n" "$name" $status "$want" "$log"
        failures=$((failures + 1))
    fi
}

case_run good        pass                    UTILIZATION_MAX=63.0 SLVT_MAX=25.0
case_run crowded     "above 50.0%"           UTILIZATION_MAX=50.0 SLVT_MAX=25.0
case_run slvt        "above 1.0%"            UTILIZATION_MAX=63.0 SLVT_MAX=1.0

echo "stage_figures tests: $failures failed"
exit $((failures > 0))
