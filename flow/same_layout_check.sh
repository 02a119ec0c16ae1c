#!/bin/sh
# ============================================================================
# same_layout_check.sh
# The ECO top's layout equals the frozen top's
# ============================================================================
# flow/same_layout_check.sh FROZEN_DEF ECO_DEF
#
# The top takes the changed tile's views as they stand, so its DEF must be
# the frozen one byte for byte: ports, pins, outline, placement, clock tree
# and wires all unchanged.

frozen=$1 changed=$2

for def in "$frozen" "$changed"; do
    if ! grep -q '^DIEAREA ' "$def" 2>/dev/null; then
        echo "same-layout: FAIL, no DEF layout in $def"
        exit 1
    fi
done

if cmp -s "$frozen" "$changed"; then
    echo "same-layout: PASS, $changed equals $frozen"
else
    echo "same-layout: FAIL, $changed differs from $frozen"
    exit 1
fi
