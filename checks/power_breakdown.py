#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py
# Power of the sign-off's workload window, by level, group and unit
# ============================================================================
# Reads each level's power/instances.tsv and report.json from the sign-off
# folders and sums the instances' power by group and by unit. The top's total
# is its own power plus four round tiles and the merge, each from its own run.
# A missing file, an unreadable line or a sum that disagrees with the
# sign-off's own power_mw stops the script with an error.

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("lsh_tile", "lsh_merge", "lsh_builder")
COPIES = {"lsh_tile": 4, "lsh_merge": 1, "lsh_builder": 1}
GROUPS = ("macro clock pins", "macro fixed estimate", "flops", "clock gates",
          "clock tree", "combinational", "leakage")
NO_UNIT = "(no unit: glue logic and buffers)"
# The instance table's sum and the sign-off's power_mw may differ only by
# rounding.
TOLERANCE = 0.005

FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fakeram")
CLOCK_TREE = re.compile(r"^(clkbuf_|clkload|macro_clock_buffer_|gate_clock_buffer_)")
FILL = re.compile(r"^(FILLER|TAPCELL|DECAP|FILLERxp5)")


class Missing(Exception):
    pass


def macro_estimates(path):
    """The fixed power of each macro, from the tile's limits."""
    try:
        table = tomllib.loads(path.read_text())["power"]["macro_mw"]
    except (OSError, ValueError, KeyError) as error:
        raise Missing(f"no [power] macro_mw in {path} ({error})") from None
    return {name: float(value) for name, value in table.items()}


def group_of(instance, cell):
    if MACRO.match(cell):
        return "macro clock pins"
    if FLOP.match(cell):
        return "flops"
    if GATE.match(cell):
        return "clock gates"
    if CLOCK_TREE.match(instance):
        return "clock tree"
    return "combinational"


def unit_of(instance):
    if "." in instance:
        return instance.split(".", 1)[0]
    if "$_" in instance or instance.endswith("_reg"):
        return "(level's own registers)"
    return NO_UNIT


def read_level(folder, level, estimates):
    table = folder / level / "power" / "instances.tsv"
    report = folder / level / "report.json"
    if not table.is_file():
        raise Missing(f"{table}: not found")
    if not report.is_file():
        raise Missing(f"{report}: not found")
    try:
        figures = json.loads(report.read_text())["figures"]
        power_mw = float(figures["power_mw"])
        partitions_mw = float(figures["macro_power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        raise Missing(f"{report}: no power_mw ({error})") from None

    groups = dict.fromkeys(GROUPS, 0.0)
    units = {}
    lines = table.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w",
                                              "leakage_w", "total_w"]:
        raise Missing(f"{table}: unexpected header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Missing(f"{table}:{number}: {len(fields)} fields")
        instance, cell = fields[0], fields[1]
        try:
            internal, switching, leakage, total = (float(x) * 1e3 for x in fields[2:])
        except ValueError:
            raise Missing(f"{table}:{number}: unreadable number") from None
        if cell in COPIES:
            continue
        if FILL.match(cell) and total == 0.0:
            continue
        group = group_of(instance, cell)
        groups[group] += internal + switching
        groups["leakage"] += leakage
        unit_power = total
        if group == "macro clock pins":
            groups["macro fixed estimate"] += estimates.get(cell, 0.0)
            unit_power += estimates.get(cell, 0.0)
        unit = unit_of(instance)
        units[unit] = units.get(unit, 0.0) + unit_power

    return {"groups": groups, "units": units, "own_mw": sum(groups.values()),
            "power_mw": power_mw, "partitions_mw": partitions_mw}


def agree(levels):
    """Each level's sum against the sign-off's power_mw. At the top the
    sign-off adds the partitions as macros, each with its own run's power."""
    for name, level in levels.items():
        expected = level["power_mw"]
        if name == "lsh_builder":
            expected -= level["partitions_mw"]
        if abs(level["own_mw"] - expected) > TOLERANCE * expected:
            raise Missing(f"{name}: instances sum to {level['own_mw']:.3f} mW, "
                          f"sign-off gives {expected:.3f} mW")


def write(levels, out):
    total = sum(COPIES[name] * level["own_mw"] for name, level in levels.items())
    print("# Power in the sign-off's workload window, in mW", file=out)
    print("# Written by checks/power_breakdown.py from the sign-off folders' power/instances.tsv.", file=out)
    print("", file=out)
    print("level,copies,group,mw", file=out)
    for name, level in levels.items():
        for group in GROUPS:
            print(f"{name},{COPIES[name]},{group},{level['groups'][group]:.3f}", file=out)
        print(f"{name},{COPIES[name]},total,{level['own_mw']:.3f}", file=out)
    print("", file=out)
    print("level,unit,mw", file=out)
    for name, level in levels.items():
        for unit, power in sorted(level["units"].items(), key=lambda item: -item[1]):
            if power >= 0.005:
                print(f"{name},{unit},{power:.3f}", file=out)
    print("", file=out)
    print("group,top_total_mw", file=out)
    for group in GROUPS:
        value = sum(COPIES[name] * level["groups"][group] for name, level in levels.items())
        print(f"{group},{value:.2f}", file=out)
    print(f"total,{total:.2f}", file=out)
    formula = " + ".join(f"{COPIES[name]} x {level['own_mw']:.2f}" if COPIES[name] > 1
                         else f"{level['own_mw']:.2f}" for name, level in levels.items())
    print(f"# top in total: {formula} = {total:.2f} mW", file=out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, type=Path,
                        help="folder that holds lsh_tile/, lsh_merge/ and lsh_builder/ sign-off folders")
    parser.add_argument("--out", type=Path, help="file to write; default standard output")
    parser.add_argument("--limits", type=Path, default=ROOT / "signoff" / "lsh_tile.limits.toml",
                        help="the tile's limits, which give the SRAMs' fixed power")
    args = parser.parse_args()
    try:
        estimates = macro_estimates(args.limits)
        levels = {name: read_level(args.reports, name, estimates) for name in LEVELS}
        agree(levels)
    except Missing as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1
    if args.out:
        with open(args.out, "w") as out:
            write(levels, out)
    else:
        write(levels, sys.stdout)
    return 0


if __name__ == "__main__":
    sys.exit(main())
