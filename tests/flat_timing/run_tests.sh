#!/usr/bin/env bash
# ============================================================================
# run_tests.sh
# Flat timing and worst paths fail on faulty inputs
# ============================================================================
# Needs the routed levels under build/. PNR names the layout command.
set -u
cd "$(dirname "$0")/../.."
: "${PNR:?PNR must name the layout command}"
out=build/flat/tests
rm -rf $out
mkdir -p $out

# ----------------------------------------------------------------------------
# Faulty inputs
# ----------------------------------------------------------------------------
# Each faulty result folder links the real files and replaces one of them.
result_copy() {
    local name=$1 level
    for level in lsh_tile lsh_merge lsh_builder; do
        mkdir -p $out/$name/$level
        ln -s "$PWD/build/$level/6_final.v" $out/$name/$level/6_final.v
        ln -s "$PWD/build/$level/6_final.spef" $out/$name/$level/6_final.spef
    done
}

made() {
    [ -s "$1" ] || { echo "FAIL  faulty input $1 not made"; exit 1; }
}

# A clock 200 ps short, and a hold uncertainty that no path meets
sed -e 's/set core_period 892.857/set core_period 692.857/' constraints/lsh_builder.sdc > $out/short_period.sdc
sed -e 's/set_clock_uncertainty -hold 8.0 /set_clock_uncertainty -hold 150.0 /' constraints/lsh_builder.sdc > $out/hold_margin.sdc
cmp -s $out/short_period.sdc constraints/lsh_builder.sdc && { echo "FAIL  period not changed"; exit 1; }
cmp -s $out/hold_margin.sdc constraints/lsh_builder.sdc && { echo "FAIL  hold uncertainty not changed"; exit 1; }

# Every tile's clock tree cut at its root, so that no SRAM is clocked
{ cat constraints/lsh_builder.sdc; echo 'set_disable_timing [get_cells u_tile*/clkbuf_0_clk]'; } > $out/cut_tree.sdc

# Constraints that time nothing
printf 'set_load 4.0 [all_outputs]\n' > $out/no_clock.sdc

# The merge's parasitics missing
result_copy no_spef
rm $out/no_spef/lsh_merge/6_final.spef

# Every second net of the merge's parasitics left out
result_copy cut_spef
rm $out/cut_spef/lsh_merge/6_final.spef
awk '/^\*D_NET/ { count++; skip = count % 2 } !skip { print } /^\*END/ { skip = 0 }' \
    build/lsh_merge/6_final.spef > $out/cut_spef/lsh_merge/6_final.spef
made $out/cut_spef/lsh_merge/6_final.spef

# The merge's netlist holds another module, so u_merge cannot be linked
result_copy unlinked
rm $out/unlinked/lsh_merge/6_final.v
printf 'module lsh_merge_spare (input a, output y);\n  assign y = a;\nendmodule\n' > $out/unlinked/lsh_merge/6_final.v

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
passed=0
failed=0
script=checks/flat_timing.tcl
expect() {
    local name=$1 want=$2 reason=$3
    shift 3
    env THREADS=4 REPORT=$out/$name.rpt "$@" $PNR -exit $script > $out/$name.log 2>&1
    local status=$?
    local verdict
    verdict=$(grep -E "^(flat-timing|level-timing|worst-paths) .* (PASS|FAIL)" $out/$name.log | tail -n 1)
    if [ "$want" = PASS ] && [ $status -eq 0 ] && [[ "$verdict" == *" PASS"* ]]; then
        passed=$((passed + 1)); echo "ok    $name"
    elif [ "$want" = FAIL ] && [ $status -ne 0 ] && [[ "$verdict" == *" FAIL"* ]] \
         && grep -Eq "^FAIL  .*$reason" $out/$name.log; then
        passed=$((passed + 1)); echo "ok    $name"
    else
        failed=$((failed + 1)); echo "FAIL  $name (see $out/$name.log)"
    fi
}

expect good          PASS ""                                MODE=func CORNER=SS
expect short_period  FAIL "setup WNS -"                     MODE=func CORNER=SS FLAT_SDC=$out/short_period.sdc
expect hold_margin   FAIL "hold WNS -"                      MODE=func CORNER=FF FLAT_SDC=$out/hold_margin.sdc
expect no_spef       FAIL "missing .*lsh_merge/6_final.spef" MODE=func CORNER=SS BUILD_DIR=$out/no_spef
expect cut_spef      FAIL "drivers with loads have no parasitics" MODE=func CORNER=SS BUILD_DIR=$out/cut_spef
expect unlinked      FAIL "u_merge|link"                    MODE=func CORNER=SS BUILD_DIR=$out/unlinked
expect cut_tree      FAIL "SRAM clock pins is empty"         MODE=func CORNER=SS FLAT_SDC=$out/cut_tree.sdc
expect tile_alone    PASS ""                                LEVEL=lsh_tile MODE=func CORNER=FF

# Worst paths. The flat run finds no list of the partitions' own paths
# beside its report.
script=checks/worst_paths.tcl
expect paths_tile    PASS ""                                LEVEL=lsh_tile CORNER=SS
expect paths_none    FAIL "worst setup paths: 0 found"      LEVEL=lsh_tile CORNER=SS FLAT_SDC=$out/no_clock.sdc
expect paths_alone   FAIL "no list of lsh_tile alone"        LEVEL=flat CORNER=SS

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
