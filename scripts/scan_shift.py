#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_models  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
HARNESS = ROOT / "tests" / "harness" / "scan_shift_tb.sv"
SRAM_MODEL = ROOT / "models" / "fakeregfile_128x64.v"
CHAINS = 16
CHAIN_LINE = re.compile(
    r"^CHAIN (\d+) length (\d+) parity (\w+) compared (\d+) mismatches (\d+) "
    r"first_mismatch (-?\d+) first_known (-?\d+) (PASS|FAIL)$", re.M)


def read_chains(path):
    chains = {chain: [] for chain in range(CHAINS)}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 3:
            raise SystemExit(f"{path}:{number}: expected 'chain position instance'")
        chain, position = int(fields[0]), int(fields[1])
        if chain not in chains:
            raise SystemExit(f"{path}:{number}: chain {chain} out of range")
        if position != len(chains[chain]):
            raise SystemExit(f"{path}:{number}: chain {chain} position {position} out of order")
        chains[chain].append(fields[2].replace("\\", ""))
    for chain, members in chains.items():
        if not members:
            raise SystemExit(f"{path}: chain {chain} is empty")
    return chains


def read_case(path):
    steps = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            fields = line.split()
            steps.append((fields[0], [int(field) for field in fields[1:]]))
    return steps


def instance_pattern(name):
    escaped = re.escape(name)
    return re.compile(r"(?:\\" + escaped + r"|(?<![\w$\\])" + escaped + r")\s+\((.*?)\);", re.S)


def swap_scan_inputs(netlist, output, first, second):
    text = Path(netlist).read_text()
    spans = []
    for name in (first, second):
        match = instance_pattern(name).search(text)
        if not match:
            raise SystemExit(f"instance {name} not found in {netlist}")
        connection = re.search(r"\.SI\(([^()]*(?:\[[^\]]*\])?)\)", match.group(1))
        if not connection:
            raise SystemExit(f"instance {name} has no SI connection")
        offset = match.start(1)
        spans.append((offset + connection.start(1), offset + connection.end(1), connection.group(1)))
    (start_a, end_a, net_a), (start_b, end_b, net_b) = sorted(spans)
    text = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]
    Path(output).write_text(text)
    return net_a, net_b


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list written by the scan stitching")
    parser.add_argument("--out", required=True, help="build folder of this check")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATOR", ""),
                        help="simulator command; -f FILE --top TOP and plusargs are appended")
    parser.add_argument("--extra", type=int, default=50, help="bits beyond each chain's length")
    parser.add_argument("--case", help="bad-input case: the run must fail on it")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    args = parser.parse_args()

    if not args.simulator:
        raise SystemExit("no simulator command (--simulator or SIMULATOR)")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist)
    for path in (netlist, Path(args.chains)):
        if not path.is_file():
            raise SystemExit(f"missing input {path}")

    # CHAINS AND CASE
    chains = read_chains(args.chains)
    steps = read_case(args.case) if args.case else []
    for kind, values in steps:
        if kind == "swap":
            first = chains[values[0]][values[1]]
            second = chains[values[2]][values[3]]
            copy = out / "netlist_case.v"
            net_a, net_b = swap_scan_inputs(netlist, copy, first, second)
            print(f"case: SI of {first} and {second} exchanged ({net_a}, {net_b})")
            netlist = copy
        elif kind == "drop":
            removed = chains[values[0]].pop(values[1])
            print(f"case: {removed} left out of the list of chain {values[0]}")
        else:
            raise SystemExit(f"{args.case}: unknown step '{kind}'")
    lengths = [len(chains[chain]) for chain in range(CHAINS)]

    # SOURCES
    aliases = out / "cell_aliases.v"
    known = set(gate_models.read_modules([SRAM_MODEL]))
    count = gate_models.write_aliases([netlist], aliases, known)
    sources = [*gate_models.model_files(), aliases, SRAM_MODEL, netlist.resolve(), HARNESS]
    file_list = out / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in sources))

    plusargs = [f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)] + [f"+extra={args.extra}"]
    command = shlex.split(args.simulator) + ["-f", str(file_list), "--top", "scan_shift_tb"] + plusargs
    (out / "run.cmd").write_text(shlex.join(command) + "\n")
    print(f"scan shift: {netlist}, {sum(lengths)} flops in {CHAINS} chains, {count} cell aliases")

    # RUN
    log = out / "run.log"
    start = time.time()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"scan shift: no result after {args.timeout} s, see {log}")
        return 2
    seconds = time.time() - start
    text = log.read_text(errors="replace")

    # RESULTS
    results = {int(match.group(1)): match.groups() for match in CHAIN_LINE.finditer(text)}
    rows = ["chain  length  parity     compared  mismatches  first known  result",
            "-----  ------  ---------  --------  ----------  -----------  ------"]
    for chain in range(CHAINS):
        if chain in results:
            _, length, parity, compared, mismatches, _, known_at, verdict = results[chain]
            rows.append(f"{chain:5}  {length:>6}  {parity:9}  {compared:>8}  {mismatches:>10}  "
                        f"{known_at:>11}  {verdict}")
        else:
            rows.append(f"{chain:5}  {lengths[chain]:>6}  {'':9}  {'':>8}  {'':>10}  {'':>11}  NO RESULT")
    summary = "\n".join(rows)
    (out / "summary.txt").write_text(summary + "\n")
    print(summary)

    finished = len(results) == CHAINS and re.search(r"^SCAN SHIFT (PASS|FAIL)", text, re.M)
    passed = (finished and status == 0 and "SCAN SHIFT PASS" in text
              and all(results[chain][-1] == "PASS" for chain in range(CHAINS)))
    print(f"scan shift: {'passed' if passed else 'failed'} in {seconds:.0f} s (exit {status}), log {log}")

    if not finished:
        print("scan shift: the simulation ended without a result for every chain")
        return 2
    if args.case:
        if passed:
            print("scan shift: the bad case passed, so the check does not see it")
            return 1
        print("scan shift: the bad case failed, as it must")
        return 0
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
