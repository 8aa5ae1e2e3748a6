#!/usr/bin/env python3

import argparse


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--boxes", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE, held in both designs")
    parser.add_argument("--hints", action="append", default=[])
    parser.add_argument("--findings", help="findings of the reference, kept beside the job")
    parser.add_argument("--budget-s", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    lines = [
        "input_paths:",
        f"  - {quoted([args.reference, args.boxes])}",
        f"  - {quoted([args.netlist, args.boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    # Two asynchronous clocks: the pulse guard can't judge crossings, which the crossing check covers instead.
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if args.constant:
        pairs = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.constant))
        lines.append(f"constants: {{{pairs}}}")
    if args.hints:
        lines.append(f"hints: {quoted(args.hints)}")
    lines += [
        f"budget_wall_s: {args.budget_s}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'equiv.log'",
    ]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
