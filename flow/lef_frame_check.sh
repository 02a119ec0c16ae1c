#!/bin/bash
# ============================================================================
# lef_frame_check.sh
# Two LEF views give the same outline and pins
# ============================================================================
# flow/lef_frame_check.sh FROZEN_LEF CHANGED_LEF [DIFF_FILE]
#
# Everything but the obstructions is compared, so the size, the pins, their
# layers and their shapes must match exactly.

frozen=$1 changed=$2 report=${3:-/dev/null}

for lef in "$frozen" "$changed"; do
    if ! grep -q '^  SIZE ' "$lef" 2>/dev/null || ! grep -q '^  PIN ' "$lef"; then
        echo "lef-frame: FAIL, no outline or pins in $lef"
        exit 1
    fi
done

# A LEF may list the same pins in another order (the supply pins come first
# from a design read from DEF), so each pin block is compared as one record,
# in name order, after the rest of the macro.
frame() {
    set -o pipefail
    sed '/^  OBS/,/^  END/d' "$1" | awk '
        /^  PIN / { inside = 1; record = $0; next }
        inside { record = record "\t" $0; if ($0 ~ /^  END /) { print "~" record; inside = 0 }; next }
        { printf "%08d %s\n", NR, $0 }' | LC_ALL=C sort | sed 's/^[0-9]\{8\} //; s/^~//' | tr '\t' '\n'
}

frozen_frame=$(frame "$frozen") && changed_frame=$(frame "$changed") || {
    echo "lef-frame: FAIL, could not read the frames"
    exit 1
}
if diff <(echo "$frozen_frame") <(echo "$changed_frame") > "$report"; then
    echo "lef-frame: PASS, outline and $(grep -c '^  PIN ' "$changed") pins as in $frozen"
else
    echo "lef-frame: FAIL, $changed differs from $frozen (see $report)"
    exit 1
fi
