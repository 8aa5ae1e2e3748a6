#!/usr/bin/env python3
"""Writes the pin reference of a released layout: the header and outline of its final DEF, every pin, and the supply
wires on the top layers with the vias that they use, which a new layout of the block keeps."""
import argparse
import re
import sys
from pathlib import Path

HEADER = re.compile(r"^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA) ")
SHAPE_LAYER = re.compile(r"(?:ROUTED|NEW) (\S+) ")


def section(lines, name):
    start = next((n for n, line in enumerate(lines) if line.startswith(f"{name} ")), None)
    end = next((n for n, line in enumerate(lines) if line.startswith(f"END {name}")), None)
    if start is None or end is None or end < start:
        raise SystemExit(f"pin reference: no {name} section")
    return lines[start:end + 1]


def supply_wires(lines, layers):
    """The special nets with their wires on the given layers alone."""
    nets = []
    for line in lines[1:-1]:
        if line.lstrip().startswith("- "):
            nets.append((line.rstrip().rstrip(";").rstrip(), []))
            continue
        if not nets:
            raise SystemExit(f"pin reference: special net line outside a net: {line.strip()}")
        match = SHAPE_LAYER.search(line)
        if match and match.group(1) in layers:
            wire = SHAPE_LAYER.sub(lambda found: f"NEW {found.group(1)} ", line.strip(), count=1)
            nets[-1][1].append(wire.rstrip(";").rstrip())
    wires = sum(len(net_wires) for _, net_wires in nets)
    if not wires:
        raise SystemExit(f"pin reference: no supply wire on {' '.join(sorted(layers))}")
    text = [f"SPECIALNETS {len(nets)} ;\n"]
    for header, net_wires in nets:
        text.append(header + "\n")
        for index, wire in enumerate(net_wires):
            text.append("      " + (wire.replace("NEW", "+ ROUTED", 1) if index == 0 else wire) + "\n")
        text.append("      ;\n")
    text.append("END SPECIALNETS\n")
    return text, wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the released layout")
    parser.add_argument("--release", required=True, help="the release's name and commit, for the file's first line")
    parser.add_argument("--supply-layer", action="append", default=[], help="a layer whose supply wires are kept")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = Path(args.layout).read_text().splitlines(keepends=True)
    header = [line for line in lines if HEADER.match(line)]
    if [line.split()[0] for line in header] != ["VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA"]:
        raise SystemExit("pin reference: header lines missing or out of order")
    pins = section(lines, "PINS")
    pin_count = sum(1 for line in pins if line.lstrip().startswith("- "))
    signal_pins = sum(1 for line in pins if line.lstrip().startswith("- ") and "SPECIAL" not in line)
    text = [f"# Pin reference of {args.release}, written by scripts/pin_reference.py from its final DEF; do not edit.\n"]
    text += header
    wires = 0
    if args.supply_layer:
        text += section(lines, "VIAS")
    text += pins
    if args.supply_layer:
        supply, wires = supply_wires(section(lines, "SPECIALNETS"), set(args.supply_layer))
        text += supply
    text.append("END DESIGN\n")
    Path(args.out).write_text("".join(text))
    print(f"pin reference: {pin_count} pins ({signal_pins} signal), {wires} supply wires on "
          f"{' '.join(args.supply_layer) or 'no layer'}, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
