#!/usr/bin/env python3
# ============================================================================
# ir_sum.py
# Static IR drop summed over the levels
# ============================================================================

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "lsh_builder"
PARTITIONS = ("lsh_tile", "lsh_merge")
RAILS = ("VDD", "VSS")
TOTAL_PCT = 3.0

# The sign-off report gives each rail's drop only as the text of its item
# (for example "0.41 % (at most 1), 2.9 mV at ..."). The figure ir_drop_pct
# is the worse of the two rails.
DROP_TEXT = re.compile(r"([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) %")


class Missing(Exception):
    pass


def share(level):
    """The level's ir_drop_pct from its limits file."""
    path = ROOT / "signoff" / f"{level}.limits.toml"
    try:
        value = tomllib.loads(path.read_text())["limits"]["ir_drop_pct"]
    except (OSError, ValueError, KeyError) as error:
        raise Missing(f"no ir_drop_pct in {path.relative_to(ROOT)} ({error})") from None
    return float(value)


def drops(path):
    """{rail: drop in percent} from one sign-off report."""
    if path.suffix != ".json":
        path = path / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Missing(f"{path} can't be read ({error})") from None
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise Missing(f"{path} has no ir check")
    items = {item.get("name"): item for item in check.get("items", [])}
    found = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            raise Missing(f"{path} has no drop for {rail}")
        match = DROP_TEXT.match(item.get("text", ""))
        if item.get("status") == "error" or not match:
            raise Missing(f"{path} measured no drop for {rail}: {item.get('text', '')}")
        found[rail] = float(match[1])
    if "ir_drop_pct" not in report.get("figures", {}):
        raise Missing(f"{path} has no figure ir_drop_pct")
    return found


def main():
    parser = argparse.ArgumentParser(description="Static IR drop summed over the levels")
    parser.add_argument("--reports", type=Path, default=ROOT / "build" / "signoff",
                        help="folder holding NAME/report.json for every level")
    parser.add_argument("--level", action="append", default=[], metavar="NAME=PATH",
                        help="another report, or its folder, for one level")
    arguments = parser.parse_args()

    paths = {level: arguments.reports / level for level in (TOP, *PARTITIONS)}
    for entry in arguments.level:
        level, _, path = entry.partition("=")
        if level not in paths or not path:
            parser.error(f"--level {entry}: give NAME=PATH with NAME one of {', '.join(paths)}")
        paths[level] = Path(path)

    failures = 0
    results = {}

    def line(status, name, figure, limit):
        print(f"{status:<4}  {name:<22}  {figure:<34}  {limit}")

    # Each level within its share
    for level, path in paths.items():
        try:
            results[level] = drops(path)
            limit = share(level)
        except Missing as error:
            failures += 1
            line("FAIL", level, "not measured", str(error))
            continue
        for rail, value in results[level].items():
            ok = value <= limit
            failures += not ok
            line("PASS" if ok else "FAIL", f"{level} {rail}", f"{value:.3f} %", f"at most {limit:g} %")

    # Top plus the worst partition
    for rail in RAILS:
        measured = [level for level in PARTITIONS if level in results]
        if TOP not in results or len(measured) < len(PARTITIONS):
            failures += 1
            line("FAIL", f"sum {rail}", "not measured", "every level needs a report")
            continue
        worst = max(measured, key=lambda level: results[level][rail])
        total = results[TOP][rail] + results[worst][rail]
        ok = total <= TOTAL_PCT
        failures += not ok
        line("PASS" if ok else "FAIL", f"sum {rail}", f"{total:.3f} % (top + {worst})", f"at most {TOTAL_PCT:g} %")

    print(f"ir_sum: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
