#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter

FLAVOURS = (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT"), ("_SRAM", "SRAM"))
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*\))?\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = float(words[1]) * float(words[3].rstrip(";"))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def read_cells(netlist):
    cells = Counter()
    with open(netlist) as text:
        statement = ""
        for line in text:
            line = line.split("//")[0]
            statement += line
            if ";" not in line:
                continue
            for part in statement.split(";"):
                match = INSTANCE.match(part)
                if match and match.group(1) not in KEYWORDS:
                    cells[match.group(1)] += 1
            statement = ""
    return cells


def flavour(cell):
    for suffix, name in FLAVOURS:
        if cell.endswith(suffix):
            return name
    return "macro"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--max-slvt-pct", type=float)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    cells = read_cells(args.netlist)
    logic = {cell: count for cell, count in cells.items() if not PHYSICAL.match(cell)}
    total = sum(count for cell, count in logic.items() if flavour(cell) != "macro")
    flops = sum(count for cell, count in logic.items() if FLOP.match(cell))
    by_flavour = Counter()
    for cell, count in logic.items():
        by_flavour[flavour(cell)] += count
    area = sum(sizes.get(cell, 0.0) * count for cell, count in logic.items())
    missing = sorted(cell for cell in logic if cell not in sizes)

    print(f"netlist      {args.netlist}")
    print(f"cells        {total}   (standard cells, taps and fill aside)")
    print(f"flops        {flops}")
    for name in ("RVT", "LVT", "SLVT", "SRAM"):
        if by_flavour[name]:
            print(f"{name:<12} {by_flavour[name]:>7}   {100.0 * by_flavour[name] / max(total, 1):5.1f} %")
    print(f"macros       {by_flavour['macro']}")
    print(f"area         {area:.1f} um2   (cells and macros, from LEF sizes)")
    physical = sum(count for cell, count in cells.items() if PHYSICAL.match(cell))
    if physical:
        print(f"taps, fill   {physical}")
    if missing:
        print(f"no LEF size  {' '.join(missing)}")

    share = 100.0 * by_flavour["SLVT"] / max(total, 1)
    if args.max_slvt_pct is not None and share > args.max_slvt_pct:
        print(f"SLVT share {share:.1f} % is over {args.max_slvt_pct} %", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
