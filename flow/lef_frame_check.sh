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

frame() { sed '/^  OBS/,/^  END/d' "$1"; }

if diff <(frame "$frozen") <(frame "$changed") > "$report"; then
    echo "lef-frame: PASS, outline and $(grep -c '^  PIN ' "$changed") pins as in $frozen"
else
    echo "lef-frame: FAIL, $changed differs from $frozen (see $report)"
    exit 1
fi
