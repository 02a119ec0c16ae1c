#!/usr/bin/env python3
# ============================================================================
# make_bad.py
# Faulty copies of a final netlist for the scan tests
# ============================================================================

import argparse
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "checks"))
import scan_shift  # noqa: E402


def statement(text, name):
    match = re.search(r"(?m)^\s*\S+\s+\\?" + re.escape(name) + r"\s+\(", text)
    if not match:
        sys.exit(f"instance {name} not found")
    return match.start(), text.index(");", match.end()) + 2


def pin_text(text, name, pin):
    start, end = statement(text, name)
    return re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end]).group(1)


def set_pins(text, changes):
    # changes: (instance, pin, new net text), all read before any is written.
    for name, pin, net in changes:
        start, end = statement(text, name)
        body = re.sub(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({net})", text[start:end], count=1)
        text = text[:start] + body + text[end:]
    return text


def clocks_flops(design, index, pin="GCLK"):
    # Through the clock buffers below the cell's output pin
    for load, load_pin in design.loads.get(design.find(design.pin_net(index, pin)), []):
        cell_type = design.cells[load][0]
        if load_pin == "CLK" and scan_shift.SCAN_FLOP_CELL.match(cell_type):
            return True
        if load_pin == "A" and (scan_shift.BUFFER_CELL.match(cell_type) or scan_shift.INVERTER_CELL.match(cell_type)):
            if clocks_flops(design, load, "Y"):
                return True
    return False


def main():
    parser = argparse.ArgumentParser(description="Write a faulty copy of a final netlist")
    parser.add_argument("fault", choices=["copy", "cut", "bypass", "splice", "scan_enable",
                                          "gate_off", "truncated", "mixed_clocks", "plain_flop"])
    parser.add_argument("level", choices=scan_shift.LEVELS)
    parser.add_argument("source", help="folder of the LEVEL/6_final.v netlists")
    parser.add_argument("out", help="folder for the faulty netlists")
    arguments = parser.parse_args()

    parts = scan_shift.LEVELS[arguments.level]["modules"]
    sources = [Path(arguments.source) / part / "6_final.v" for part in parts]
    design = scan_shift.Design(scan_shift.read_netlists(sources), arguments.level)
    chains, _ = scan_shift.check_level(design, arguments.level)
    order = {chain["index"]: [design.cells[flop][1] for flop in chain["flops"]] for chain in chains}
    text = sources[0].read_text()

    if arguments.fault == "cut":
        text = set_pins(text, [(order[2][700], "SI", "1'b0")])
    elif arguments.fault == "bypass":
        # Ten flops of chain 1 leave it, and their first scan input is tied off.
        first, after = order[1][500], order[1][510]
        text = set_pins(text, [(after, "SI", pin_text(text, first, "SI")), (first, "SI", "1'b0")])
    elif arguments.fault == "splice":
        # Ten flops of chain 1 move to the head of chain 0.
        first, after, head = order[1][500], order[1][510], order[0][0]
        text = set_pins(text, [(after, "SI", pin_text(text, first, "SI")),
                               (first, "SI", pin_text(text, head, "SI")),
                               (head, "SI", pin_text(text, after, "SI"))])
    elif arguments.fault == "scan_enable":
        text = set_pins(text, [(order[3][900], "SE", "1'b0")])
    elif arguments.fault == "gate_off":
        # The gate must clock scan flops: an SRAM's own gate feeds only the macro.
        gates = [name for index, (cell_type, name, _) in enumerate(design.cells)
                 if scan_shift.CLOCK_GATE_CELL.match(cell_type) and clocks_flops(design, index)]
        text = set_pins(text, [(gates[0], "ENA", "1'b0"), (gates[0], "SE", "1'b0")])
    elif arguments.fault == "plain_flop":
        # A spare flop renamed like a function register must count as unscanned.
        text = re.sub(r"\bspare_g00_flop_0\b", "u_plain_flop", text, count=1)
    elif arguments.fault == "truncated":
        text = text[: len(text) // 2]
    elif arguments.fault == "mixed_clocks":
        # A clk flop of chain 21 and a ring_clk flop of chain 22 trade places.
        clk_flop, clk_next = order[21][100], order[21][101]
        ring_flop, ring_next = order[22][100], order[22][101]
        text = set_pins(text, [(clk_flop, "SI", pin_text(text, ring_flop, "SI")),
                               (ring_flop, "SI", pin_text(text, clk_flop, "SI")),
                               (clk_next, "SI", pin_text(text, ring_next, "SI")),
                               (ring_next, "SI", pin_text(text, clk_next, "SI"))])

    target = Path(arguments.out) / arguments.level / "6_final.v"
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    for part, source in zip(parts[1:], sources[1:]):
        (Path(arguments.out) / part).mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, Path(arguments.out) / part / "6_final.v")


if __name__ == "__main__":
    main()
