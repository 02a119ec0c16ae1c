# ============================================================================
# metal_splice.py
# Routed nets of the metal fix into the edited tile's DEF
# ============================================================================
# python3 flow/metal_splice.py EDIT.def ROUTE.def NETS.txt OUT.def
#
# Takes the wiring of every changed net from the routing session and puts
# it in place of that net in the edited DEF. Every other line of the edited
# DEF stays as it is. Stops if a changed net is missing, differs in its
# pins, or has wire or vias above M4.

import re
import sys

ALLOWED = {"M1", "M2", "M3", "M4", "VIA12", "VIA23", "VIA34"}


def net_entries(lines):
    """Net name to (first line, last line) of each entry in NETS."""
    start = next(k for k, line in enumerate(lines) if line.startswith("NETS "))
    entries = {}
    name = None
    for index in range(start + 1, len(lines)):
        line = lines[index]
        if line.startswith("END NETS"):
            break
        if line.startswith("    - "):
            name = line.split()[1]
            entries[name] = [index, index]
        elif name is not None:
            entries[name][1] = index
    return entries


def pins(text):
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def main():
    edit_path, route_path, nets_path, out_path = sys.argv[1:5]
    edit = open(edit_path).read().split("\n")
    route = open(route_path).read().split("\n")
    changed = open(nets_path).read().split()
    edit_nets = net_entries(edit)
    route_nets = net_entries(route)

    replace = {}
    for name in changed:
        if name not in edit_nets or name not in route_nets:
            sys.exit(f"metal splice: net {name} missing from a DEF")
        first, last = edit_nets[name]
        old = " ".join(edit[first:last + 1])
        first, last = route_nets[name]
        block = route[first:last + 1]
        new = " ".join(block)
        if pins(old) != pins(new):
            sys.exit(f"metal splice: net {name} has other pins after routing")
        if "+ ROUTED" not in new:
            sys.exit(f"metal splice: net {name} is not routed")
        wiring = new.split("+ ROUTED", 1)[1]
        layers = set(re.findall(r"\b(M\d+|VIA\d+)\b", wiring))
        if not layers <= ALLOWED:
            sys.exit(f"metal splice: net {name} uses {sorted(layers - ALLOWED)}")
        replace[edit_nets[name][0]] = (edit_nets[name][1], block)

    out = []
    index = 0
    while index < len(edit):
        if index in replace:
            last, block = replace[index]
            out.extend(block)
            index = last + 1
        else:
            out.append(edit[index])
            index += 1
    open(out_path, "w").write("\n".join(out))
    print(f"metal splice: {len(replace)} nets routed on M1 to M4 into {out_path}")


if __name__ == "__main__":
    main()
