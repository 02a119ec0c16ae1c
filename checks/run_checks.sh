#!/bin/sh
# ============================================================================
# run_checks.sh
# Floorplan, scan and SLVT checks of the placed levels
# ============================================================================
# checks/run_checks.sh [LEVEL ..], from any folder. Each level's DEF is
# build/LEVEL/3_place.def unless DEF is set.

cd "$(dirname "$0")/.." || exit 1
: "${FLOW_HOME:?FLOW_HOME must name the flow scripts folder}"
OPENROAD=${OPENROAD:-openroad}
logs=build/checks
mkdir -p "$logs"

levels=${*:-lsh_tile lsh_merge lsh_builder}
status=0

for level in $levels; do
    for check in floorplan_targets slvt_share; do
        log=$logs/$level.$check.log
        DESIGN=$level "$OPENROAD" -exit -no_init checks/$check.tcl > "$log" 2>&1 || status=1
        grep -E "^(PASS|FAIL|INFO)  |^$level: " "$log"

        # A run that ends without its summary line has crashed.
        if ! grep -q "^$level: [0-9]* checks" "$log"; then
            echo "FAIL  $check did not finish, see $log"
            status=1
        fi
    done
done

exit $status
