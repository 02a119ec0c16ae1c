#!/bin/sh
# ============================================================================
# run_tests.sh
# The metal fix's splice and frame checks fail on faulty inputs
# ============================================================================
# tests/metal/run_tests.sh, from the project's root. Each case writes a small
# edited and routed DEF under build/metal_tests and expects the splice to
# pass or to fail.

cd "$(dirname "$0")/../.." || exit 1
work=build/metal_tests
rm -rf "$work"
mkdir -p "$work"
failures=0

. tests/expect.sh

# $1 file, $2 wiring of net n1, $3 pins of net n1
write_def() {
    cat > "$1" <<DEF
VERSION 5.8 ;
DESIGN lsh_tile ;
NETS 2 ;
    - n0 ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M5 ( 100 100 ) ( 900 100 ) ;
    - n1 $3 + USE SIGNAL$2 ;
END NETS
END DESIGN
DEF
}

edit="$work/edit.def"
write_def "$edit" "" "( c Y ) ( d A )"
printf 'n1\n' > "$work/nets.txt"

write_def "$work/good.def" "
      + ROUTED M2 ( 100 200 ) ( 500 200 ) VIA23
      NEW M3 ( 500 200 ) ( 500 600 )" "( c Y ) ( d A )"
write_def "$work/high.def" "
      + ROUTED M4 ( 100 200 ) ( 500 200 ) VIA45
      NEW M5 ( 500 200 ) ( 900 200 )" "( c Y ) ( d A )"
write_def "$work/pins.def" "
      + ROUTED M2 ( 100 200 ) ( 500 200 )" "( c Y ) ( e A )"
write_def "$work/open.def" "" "( c Y ) ( d A )"
printf 'n1\nn2\n' > "$work/missing.txt"

expect good      pass python3 flow/metal_splice.py "$edit" "$work/good.def" "$work/nets.txt" "$work/good.out"
expect high      fail python3 flow/metal_splice.py "$edit" "$work/high.def" "$work/nets.txt" "$work/high.out"
expect pins      fail python3 flow/metal_splice.py "$edit" "$work/pins.def" "$work/nets.txt" "$work/pins.out"
expect unrouted  fail python3 flow/metal_splice.py "$edit" "$work/open.def" "$work/nets.txt" "$work/open.out"
expect missing   fail python3 flow/metal_splice.py "$edit" "$work/good.def" "$work/missing.txt" "$work/missing.out"

# The held net's line and every other line stay as they were.
if [ -f "$work/good.out" ] && diff "$edit" "$work/good.out" | grep -q 'M5 ( 100 100 )'; then
    printf "FAIL  %-14s the held net's wire changed\n" kept
    failures=$((failures + 1))
else
    printf "ok    %-14s %s\n" kept pass
fi

# The frame check takes the same pins in another order, and still sees a
# moved pin among them.
pin() {
    printf '  PIN %s\n    DIRECTION INPUT ;\n    PORT\n      LAYER M4 ;\n        RECT %s ;\n    END\n  END %s\n' "$1" "$2" "$1"
}
head_lef='VERSION 5.8 ;\nMACRO lsh_tile\n  CLASS BLOCK ;\n  SIZE 91.368 BY 154.17 ;\n'
{ printf "$head_lef"; pin clk '0 1 0.1 1.1'; pin VDD '0 2 0.1 2.1'; printf 'END lsh_tile\n'; } > "$work/start.lef"
{ printf "$head_lef"; pin VDD '0 2 0.1 2.1'; pin clk '0 1 0.1 1.1'; printf 'END lsh_tile\n'; } > "$work/order.lef"
{ printf "$head_lef"; pin VDD '0 2 0.1 2.1'; pin clk '0 1.2 0.1 1.3'; printf 'END lsh_tile\n'; } > "$work/moved.lef"
expect frame_order pass flow/lef_frame_check.sh "$work/start.lef" "$work/order.lef"
expect frame_moved fail flow/lef_frame_check.sh "$work/start.lef" "$work/moved.lef"

echo "metal tests: $failures failed"
test $failures -eq 0
