# ============================================================================
# eco_designs.py
# Design files of the patched source copy
# ============================================================================
# python3 flow/eco_designs.py COPY
#
# Sign-off reads every path from the project's root, so the copy's design
# files are rewritten to name the copy's sources, testbench and cases, and
# the testbench's cases run is sent to the copy's case folder. The
# constraints and documents stay the project's own.

import json
import pathlib
import sys

MOVED = ("rtl/", "tb/", "sim/", "model/", "tests/")


def relocate(value, copy):
    if isinstance(value, str):
        if value == "rtl" or value == "tb" or value.startswith(MOVED):
            return f"{copy}/{value}"
        return value
    if isinstance(value, list):
        return [relocate(item, copy) for item in value]
    if isinstance(value, dict):
        return {key: relocate(item, copy) for key, item in value.items()}
    return value


def main():
    copy = sys.argv[1].rstrip("/")
    designs = sorted(pathlib.Path(copy, "designs").glob("*.json"))
    if not designs:
        sys.exit(f"eco_designs: no design files in {copy}/designs")
    for path in designs:
        design = relocate(json.loads(path.read_text()), copy)
        runs = design.get("bench", {}).get("plusargs", [])
        design["bench"]["plusargs"] = [
            f"{run} +case_dir={copy}/tests/cases/" if "+test=cases" in run.split() else run for run in runs
        ]
        path.write_text(json.dumps(design, indent=2) + "\n")
        print(f"eco_designs: {path}")


if __name__ == "__main__":
    main()
