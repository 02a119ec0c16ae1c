#!/bin/sh
# ============================================================================
# run_tests.sh
# Power breakdown on made-up sign-off folders
# ============================================================================

cd "$(dirname "$0")/../.." || exit 1
PYTHON=${PYTHON:-python3}
work=build/power_breakdown_tests
rm -rf "$work"
mkdir -p "$work"
failures=0
LIMITS=

# level CASE LEVEL POWER_MW MACRO_POWER_MW writes one sign-off folder. The
# instance lines come on standard input, their fields separated by spaces
# and their powers in watts.
level() {
    folder=$work/$1/$2
    mkdir -p "$folder/power"
    cat > "$folder/report.json" <<JSON
{"name": "$2", "verdict": "PARTIAL",
 "figures": {"power_mw": $3, "macro_power_mw": $4}}
JSON
    {
        printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n'
        tr -s ' ' '\t'
    } > "$folder/power/instances.tsv"
}

# Instances of each level
tile() {
    cat <<LINES
u_result.bank[0].u_sram.u_macro fakeram_256x64 0.0004 0 0 0.0004
u_result.bank[1].u_sram.u_macro fakeram_256x64 0.0004 0 0 0.0004
u_sorted.bank[0].u_sram.u_macro fakeram_256x64 0.0004 0 0 0.0004
u_sorted.bank[1].u_sram.u_macro fakeram_256x64 0.0004 0 0 0.0004
u_arrival.u_bank.u_macro fakeram7_256x34 0.0002 0 0 0.0002
u_window.lane_reg SDFHx1_ASAP7_75t_R 0.002 0.0005 0.0001 0.0026
u_arrival.u_config_gate.u_cell ICGx1_ASAP7_75t_R 0.0003 0.0001 0.00001 0.00041
clkbuf_0_clk BUFx4_ASAP7_75t_R 0.001 0.002 0.00002 0.00302
u_hash._123_ NAND2x1_ASAP7_75t_R 0.0005 0.0005 0.00001 0.00101
input12 BUFx2_ASAP7_75t_R 0.0002 0.0003 0.00001 0.00051
FILLER_0_1 FILLERxp5_ASAP7_75t_R 0 0 0 0
LINES
}

merge() {
    cat <<LINES
u_compact.count_reg DFFHQNx1_ASAP7_75t_R 0.0008 0.0002 0.00005 0.00105
u_keys._77_ AO22x1_ASAP7_75t_R 0.0005 0.001 0.00003 0.00153
clkbuf_1_0_clk BUFx4_ASAP7_75t_R 0.0004 0.0006 0.00002 0.00102
LINES
}

top() {
    cat <<LINES
u_tile0 lsh_tile 0.02 0.00785 0 0.02785
u_tile1 lsh_tile 0.02 0.00785 0 0.02785
u_merge lsh_merge 0.002 0.0016 0 0.0036
u_tile2 lsh_tile 0.02 0.00785 0 0.02785
u_tile3 lsh_tile 0.02 0.00785 0 0.02785
u_ring.station_reg SDFHx1_ASAP7_75t_R 0.0003 0.0001 0.00002 0.00042
u_ring._9_ INVx1_ASAP7_75t_R 0.0002 0.0003 0.00001 0.00051
clkbuf_0_ring_clk BUFx4_ASAP7_75t_R 0.0005 0.0005 0.00001 0.00101
LINES
}

# The tile sums to 27.85 mW with 18.5 mW of macro estimates, the merge to
# 3.6 mW and the top's own cells to 1.94 mW, so 116.94 mW in all.
totals="lsh_tile,4,macro fixed estimate,18.500
lsh_tile,4,total,27.850
lsh_merge,1,total,3.600
lsh_builder,1,total,1.940
lsh_tile,u_result,8.800
lsh_tile,(no unit: glue logic and buffers),3.530
macro clock pins,7.20
macro fixed estimate,74.00
flops,11.40
clock gates,1.60
clock tree,14.00
combinational,8.00
leakage,0.74
total,116.94
# top in total: 4 x 27.85 + 3.60 + 1.94 = 116.94 mW"

# case NAME EXPECTED, where EXPECTED is "pass" or the error that must be given
case_run() {
    log=$work/$1.log
    out=$work/$1.csv
    "$PYTHON" checks/power_breakdown.py --reports "$work/$1" --out "$out" $LIMITS > "$log" 2>&1
    status=$?
    missing=
    if [ "$2" = pass ]; then
        [ -s "$out" ] && missing=$(printf '%s\n' "$totals" | grep -vxF -f "$out")
        [ $status -eq 0 ] && [ -s "$out" ] && [ -z "$missing" ]
    elif [ "${2#line }" != "$2" ]; then
        [ $status -eq 0 ] && grep -qxF "${2#line }" "$out"
    else
        [ $status -eq 1 ] && [ ! -e "$out" ] && grep -q "^power_breakdown: " "$log" && grep -qF "$2" "$log"
    fi
    if [ $? -eq 0 ]; then
        shown=$2
        [ "$2" = pass ] && shown="totals as expected"
        printf "ok    %-12s %s\n" "$1" "$shown"
    else
        printf "FAIL  %-12s exit %s, expected %s (%s)\n" "$1" $status "$2" "$log"
        [ -n "$missing" ] && printf '%s\n' "$missing" | sed 's/^/      missing: /'
        failures=$((failures + 1))
    fi
}

# Every level agrees with its sign-off
tile  | level good lsh_tile    27.85  0
merge | level good lsh_merge   3.6    0
top   | level good lsh_builder 116.94 115.0
case_run good pass

# No instance table for the merge
tile  | level no_table lsh_tile    27.85  0
merge | level no_table lsh_merge   3.6    0
top   | level no_table lsh_builder 116.94 115.0
rm "$work/no_table/lsh_merge/power/instances.tsv"
case_run no_table "no_table/lsh_merge/power/instances.tsv: not found"

# A tile line short of its total
{ tile; echo "u_hash._124_ NAND2x1_ASAP7_75t_R 0.0005 0.0005 0.00001"; } | level short_line lsh_tile 27.85 0
merge | level short_line lsh_merge   3.6    0
top   | level short_line lsh_builder 116.94 115.0
case_run short_line "short_line/lsh_tile/power/instances.tsv:13: 5 fields"

# Tile sign-off power above its instances
tile  | level tile_off lsh_tile    30.0   0
merge | level tile_off lsh_merge   3.6    0
top   | level tile_off lsh_builder 116.94 115.0
case_run tile_off "lsh_tile: instances sum to 27.850 mW, sign-off gives 30.000 mW"

# Top's own cells below its sign-off power less the partitions
tile  | level top_off lsh_tile    27.85  0
merge | level top_off lsh_merge   3.6    0
top   | level top_off lsh_builder 118.0  115.0
case_run top_off "lsh_builder: instances sum to 1.940 mW, sign-off gives 3.000 mW"

# SRAM estimates of another limits file: 4 x 4.29 + 2.68 = 19.84 mW a tile.
# Read from the frozen tile's limits they leave the tile 1.34 mW short.
mkdir -p "$work/limits"
printf '[power]\nmacro_mw.fakeram_256x64 = 4.29\nmacro_mw.fakeram7_256x34 = 2.68\n' > "$work/limits/tile.limits.toml"
for name in other_limits frozen_limits; do
    tile  | level $name lsh_tile    29.19  0
    merge | level $name lsh_merge   3.6    0
    top   | level $name lsh_builder 122.30 120.36
done
LIMITS="--limits $work/limits/tile.limits.toml"
case_run other_limits "line lsh_tile,4,macro fixed estimate,19.840"
LIMITS=
case_run frozen_limits "lsh_tile: instances sum to 27.850 mW, sign-off gives 29.190 mW"

echo "power_breakdown tests: $failures failed"
exit $((failures > 0))
