#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as text:
        source = text.read()

    header = re.search(r"\bmodule\s+[\w$]+\s*\((.*?)\)\s*;", source, re.S)
    if not header:
        print(f"{args.netlist}: no module header", file=sys.stderr)
        return 1
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in args.port]
    if len(kept) != len(names) - len(args.port):
        print(f"{args.netlist}: ports not found among {len(names)}: {args.port}", file=sys.stderr)
        return 1
    body = source[header.end():]
    for port in args.port:
        declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
        body, count = declaration.subn(lambda match: "wire" + match.group(1) + port + ";", body, count=1)
        if count != 1:
            print(f"{args.netlist}: no output declaration for {port}", file=sys.stderr)
            return 1
    sys.stdout.write(source[:header.start(1)] + ", ".join(kept) + source[header.end(1):header.end()] + body)
    return 0


if __name__ == "__main__":
    sys.exit(main())
