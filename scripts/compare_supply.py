#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

NET_START = re.compile(r"^\s*- (\S+) ")
SHAPE = re.compile(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+) (\([^;]*?)(?= NEW | ;|$)")


def supply_shapes(path, layers):
    shapes = Counter()
    net = None
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            start = NET_START.match(line)
            if start:
                net = start.group(1)
            for layer, width, kind, points in SHAPE.findall(line):
                if layer in layers:
                    shapes[(net, layer, width, kind, " ".join(points.split()))] += 1
    return shapes


def main():
    parser = argparse.ArgumentParser(description="Supply wires on the given layers of a layout against a reference layout's.")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--layer", action="append", required=True)
    args = parser.parse_args()
    reference = supply_shapes(args.reference, set(args.layer))
    layout = supply_shapes(args.layout, set(args.layer))
    if not reference:
        print(f"supply: FAIL no supply wires on {' '.join(args.layer)} in {args.reference}")
        return 1
    missing = reference - layout
    extra = layout - reference
    counts = ", ".join(f"{layer} {sum(n for key, n in reference.items() if key[1] == layer)}" for layer in args.layer)
    if missing or extra:
        print(f"supply: FAIL {sum(missing.values())} wires of {args.reference} missing and {sum(extra.values())} "
              f"more in {args.layout}")
        for key in list(missing)[:5]:
            print(f"  missing {' '.join(key)}")
        for key in list(extra)[:5]:
            print(f"  more    {' '.join(key)}")
        return 1
    print(f"supply: PASS {args.layout} has exactly the supply wires of {args.reference} on {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
