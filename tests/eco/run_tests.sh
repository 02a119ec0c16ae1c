#!/bin/sh
# ============================================================================
# run_tests.sh
# The ECO's own checks fail on faulty inputs
# ============================================================================
# tests/eco/run_tests.sh, from the project's root. Each case writes small
# inputs under build/eco_tests and expects the check to pass or to fail.

cd "$(dirname "$0")/../.." || exit 1
work=build/eco_tests
rm -rf "$work"
mkdir -p "$work/frozen" "$work/good" "$work/moved" "$work/empty"
failures=0

. tests/expect.sh

# Excepted cells
printf 'removed _101_\nremoved rebuffer7\nadded eco_5 INVx1_ASAP7_75t_R\n' > "$work/changes.txt"
python3 flow/eco_except.py "$work/changes.txt" "$work/frozen.toml" > /dev/null
sed '/rebuffer7/d' "$work/frozen.toml" > "$work/short.toml"
printf 'added eco_5 INVx1_ASAP7_75t_R\n' > "$work/none.txt"
expect except_good  pass python3 flow/eco_except.py "$work/changes.txt" "$work/frozen.toml" --check
expect except_short fail python3 flow/eco_except.py "$work/changes.txt" "$work/short.toml" --check
expect except_none  fail python3 flow/eco_except.py "$work/none.txt" "$work/frozen.toml" --check

# Outline and pins
cat > "$work/frozen/lsh_tile.lef" <<'LEF'
VERSION 5.8 ;
MACRO lsh_tile
  CLASS BLOCK ;
  SIZE 91.368 BY 154.17 ;
  PIN clk
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT 80.0 154.0 80.1 154.17 ;
    END
  END clk
  OBS
    LAYER M1 ;
      RECT 0 0 91.368 154.17 ;
  END
END lsh_tile
LEF
sed 's/RECT 0 0 91.368 154.17/RECT 0 0 91.0 154.0/' "$work/frozen/lsh_tile.lef" > "$work/good/lsh_tile.lef"
sed 's/80.0 154.0 80.1/80.2 154.0 80.3/' "$work/frozen/lsh_tile.lef" > "$work/moved/lsh_tile.lef"
: > "$work/empty/lsh_tile.lef"
for case in good moved empty; do
    wanted=fail
    [ $case = good ] && wanted=pass
    expect frame_$case $wanted flow/lef_frame_check.sh "$work/frozen/lsh_tile.lef" "$work/$case/lsh_tile.lef"
done

# Same top layout
printf 'VERSION 5.8 ;\nDESIGN lsh_builder ;\nDIEAREA ( 0 0 ) ( 444312 177660 ) ;\nEND DESIGN\n' > "$work/top.def"
cp "$work/top.def" "$work/top_same.def"
sed 's/444312/444313/' "$work/top.def" > "$work/top_moved.def"
: > "$work/top_empty.def"
expect layout_same  pass flow/same_layout_check.sh "$work/top.def" "$work/top_same.def"
expect layout_moved fail flow/same_layout_check.sh "$work/top.def" "$work/top_moved.def"
expect layout_empty fail flow/same_layout_check.sh "$work/top_empty.def" "$work/top_empty.def"

echo "eco tests: $failures failed"
[ $failures -eq 0 ]
