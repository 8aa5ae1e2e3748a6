#!/usr/bin/env python3
import argparse
import os
import re
import statistics
import sys

CORNERS = {"ss": "SS", "ff": "FF"}
SIDES = {"max": "setup", "min": "hold"}
END_LINE = re.compile(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
PORT_LINE = re.compile(r"^(\S+) \((input|output)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")


def fail(message):
    print(f"compare_slack: FAIL {message}")
    sys.exit(1)


def read_stage(path):
    if not os.path.exists(path):
        fail(f"missing stage report {path}")
    slacks = {}
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            if not line.strip() or line.startswith(("min_delay", "max_delay", "Endpoint", "---", "No paths")) \
                    or line.lstrip().startswith("Required") or line.lstrip().startswith("Delay"):
                continue
            match = END_LINE.match(line) or PORT_LINE.match(line)
            if not match:
                fail(f"unread line in {path}: {line!r}")
            name = match.group(1)
            slack = float(match.group(4) if match.re is END_LINE else match.group(5))
            slacks[name] = min(slack, slacks.get(name, slack))
    return slacks


def read_signoff(path, side):
    if not os.path.exists(path):
        fail(f"missing sign-off table {path}")
    slacks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            if len(fields) < 6:
                fail(f"unread slack row in {path}: {line!r}")
            name = fields[5]
            slack = 1000.0 * float(fields[4])
            slacks[name] = min(slack, slacks.get(name, slack))
    if not slacks:
        fail(f"no {side} slack rows in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser(description="The ECO stage's endpoint slacks against sign-off's on the same layout.")
    parser.add_argument("--stage", required=True, help="folder of the stage's endpoint reports")
    parser.add_argument("--tag", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder of mode func")
    parser.add_argument("--bounds", default="15,40", help="ps; endpoints under each bound at the stage are compared")
    parser.add_argument("--limit", type=float,
                        help="ps; fails when, under the first bound, the stage reads more hold slack than sign-off by more")
    parser.add_argument("--out")
    args = parser.parse_args()
    bounds = [float(bound) for bound in args.bounds.split(",")]

    lines = ["stage slack minus sign-off slack (ps), endpoints under each bound at the stage",
             f"{'side':6} {'corner':6} {'bound':>5} {'endpoints':>9} {'largest':>8} {'median':>8} {'smallest':>8}  largest at"]
    compared = 0
    largest_near = float("-inf")
    for side, check in SIDES.items():
        for corner, folder in CORNERS.items():
            stage = read_stage(os.path.join(args.stage, f"{args.tag}_{side}_{corner}.end"))
            signoff = read_signoff(os.path.join(args.signoff, folder, "sta.tsv"), side)
            for bound in bounds:
                near = {name: slack for name, slack in stage.items() if slack < bound}
                missing = [name for name in near if name not in signoff]
                if missing:
                    fail(f"{len(missing)} {check} endpoints of the stage ({corner}) have no slack at sign-off, "
                         f"such as {missing[0]}")
                differences = {name: near[name] - signoff[name] for name in near}
                if not differences:
                    lines.append(f"{check:6} {corner:6} {bound:5.0f} {0:9d} {'-':>8} {'-':>8} {'-':>8}")
                    continue
                compared += len(differences)
                worst = max(differences, key=differences.get)
                values = list(differences.values())
                if side == "min" and bound == bounds[0]:
                    largest_near = max(largest_near, max(values))
                lines.append(f"{check:6} {corner:6} {bound:5.0f} {len(values):9d} {max(values):8.2f} "
                             f"{statistics.median(values):8.2f} {min(values):8.2f}  {worst}")
    if compared == 0:
        fail("the stage and sign-off share no endpoint under the bounds")
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as out:
            out.write(text + "\n")
    if args.limit is not None:
        if largest_near > args.limit:
            fail(f"under {bounds[0]:.0f} ps the stage read up to {largest_near:.2f} ps more hold slack than sign-off, "
                 f"over the {args.limit:.2f} ps margin")
        print(f"compare_slack: PASS largest hold difference under {bounds[0]:.0f} ps {largest_near:.2f} ps, "
              f"within the {args.limit:.2f} ps margin")


if __name__ == "__main__":
    main()
