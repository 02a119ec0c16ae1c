#!/bin/sh
# ============================================================================
# run_checks.sh
# Floorplan, scan and SLVT checks of the placed levels
# ============================================================================
# checks/run_checks.sh [LEVEL ..], from any folder. Each level's DEF is
# ROOT/LEVEL/3_place.def, where ROOT is build unless set. LAYOUT=odb has the
# floorplan check read ROOT/LEVEL/3_place.odb instead, which alone carries
# dont_touch.
# OPENROAD must then name a tool that reads the database's revision.

cd "$(dirname "$0")/.." || exit 1
: "${FLOW_HOME:?FLOW_HOME must name the flow scripts folder}"
OPENROAD=${OPENROAD:-openroad}
logs=build/checks
mkdir -p "$logs"

levels=${*:-lsh_tile lsh_merge lsh_builder}
root=${ROOT:-build}
tag=$(echo "$root" | sed 's|^build/*||; s|/|_|g')
status=0

case ${LAYOUT:-def} in
    def|odb) ;;
    *) echo "FAIL  LAYOUT must be def or odb, not $LAYOUT"; exit 1 ;;
esac

for level in $levels; do
    for check in floorplan_targets slvt_share; do
        log=$logs/${tag:+$tag.}$level.$check.log
        database=
        if [ "${LAYOUT:-def}" = odb ] && [ $check = floorplan_targets ]; then
            database=ODB=$root/$level/3_place.odb
        fi
        env DESIGN=$level DEF=$root/$level/3_place.def $database "$OPENROAD" -exit -no_init checks/$check.tcl > "$log" 2>&1 || status=1
        grep -E "^(PASS|FAIL|INFO)  |^$level: " "$log"

        # A run that ends without its summary line has crashed.
        if ! grep -q "^$level: [0-9]* checks" "$log"; then
            echo "FAIL  $check did not finish, see $log"
            status=1
        fi
    done
done

exit $status
