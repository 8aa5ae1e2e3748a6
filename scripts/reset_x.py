#!/usr/bin/env python3

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_models  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
HARNESS = ROOT / "tests" / "harness" / "reset_x_tb.sv"
SRAM_MODEL = ROOT / "models" / "fakeregfile_128x64.v"
CONTROL_LINE = re.compile(
    r"^CONTROL (\w+) samples (\d+) unknown (\d+) first_unknown_ns (-?[\d.]+) known_from_ns (-?[\d.]+) (PASS|FAIL)$",
    re.M)
DATA_LINE = re.compile(r"^DATA (\w+) unknown_bits (\d+) of (\d+)$", re.M)
READ_LINE = re.compile(r"^READ (\w+) (.*) (PASS|FAIL)$", re.M)
READS = ("after_both_resets", "after_core_reset", "after_configuration_reset")
CONTROLS = ("pr0_ready", "pr1_ready", "pkt_valid", "csr_ack")


def rtl_files(design_file, case, out):
    design = json.loads(design_file.read_text())
    files = [ROOT / name for name in design["files"]]
    if not case:
        return files

    # The case patch applies to a copy of the sources in the build folder, with
    # the paths that they have beside their design.json
    base = design_file.resolve().parent
    copy = out / "rtl_case"
    shutil.rmtree(copy, ignore_errors=True)
    relative = [path.resolve().relative_to(base) for path in files]
    for path, name in zip(files, relative):
        target = copy / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(path, target)
    result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(copy),
                             "-i", str(Path(case).resolve())], capture_output=True, text=True)
    print(result.stdout.strip())
    if result.returncode != 0:
        print(result.stderr.strip())
        raise SystemExit(f"reset check: {case} does not apply to the sources")
    return [copy / name for name in relative]


def main():
    parser = argparse.ArgumentParser(description="Reset from an all-X start, on the RTL or a netlist.")
    design = parser.add_mutually_exclusive_group(required=True)
    design.add_argument("--rtl", action="store_true", help="the sources listed in design.json")
    design.add_argument("--netlist")
    parser.add_argument("--design", default=str(ROOT / "design.json"), help="design.json that lists the RTL")
    parser.add_argument("--out", required=True, help="build folder of this check")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATOR", ""),
                        help="four-state simulator command; -f FILE --top TOP and plusargs are appended")
    parser.add_argument("--case", help="patch of the RTL that the run must fail on")
    parser.add_argument("--reset-cycles", type=int, default=16, help="cfg_clk cycles in reset")
    parser.add_argument("--run-cycles", type=int, default=100, help="cfg_clk cycles after reset")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    args = parser.parse_args()

    if not args.simulator:
        raise SystemExit("no simulator command (--simulator or SIMULATOR)")
    if args.case and not args.rtl:
        raise SystemExit("a case patches the RTL, so it needs --rtl")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # SOURCES
    models = gate_models.model_files()
    if args.rtl:
        design_files = rtl_files(Path(args.design), args.case, out)
        label = "RTL" + (f" with {Path(args.case).name}" if args.case else "")
        sources = [*models, SRAM_MODEL, *design_files, HARNESS]
    else:
        netlist = Path(args.netlist).resolve()
        if not netlist.is_file():
            raise SystemExit(f"missing input {netlist}")
        aliases = out / "cell_aliases.v"
        gate_models.write_aliases([netlist], aliases, set(gate_models.read_modules([SRAM_MODEL])))
        label = str(args.netlist)
        sources = [*models, aliases, SRAM_MODEL, netlist, HARNESS]
    for path in sources:
        if not Path(path).is_file():
            raise SystemExit(f"missing input {path}")
    file_list = out / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in sources))

    command = shlex.split(args.simulator) + ["-f", str(file_list), "--top", "reset_x_tb",
                                             f"+reset_cycles={args.reset_cycles}", f"+run_cycles={args.run_cycles}"]
    (out / "run.cmd").write_text(shlex.join(command) + "\n")
    print(f"reset check: {label}")

    # RUN
    log = out / "run.log"
    start = time.time()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"reset check: no result after {args.timeout} s, see {log}")
        return 2
    seconds = time.time() - start
    text = log.read_text(errors="replace")

    # RESULTS
    controls = {match.group(1): match.groups() for match in CONTROL_LINE.finditer(text)}
    rows = ["output     samples  unknown  known from (ns)  result",
            "---------  -------  -------  ---------------  ------"]
    for name in CONTROLS:
        if name in controls:
            _, samples, unknown, _, known_from, verdict = controls[name]
            known = known_from if float(known_from) >= 0 else "never"
            rows.append(f"{name:9}  {samples:>7}  {unknown:>7}  {known:>15}  {verdict}")
        else:
            rows.append(f"{name:9}  {'':>7}  {'':>7}  {'':>15}  NO RESULT")
    reads = {match.group(1): match.groups() for match in READ_LINE.finditer(text)}
    for name in READS:
        if name in reads:
            rows.append(f"STATUS read {name}: {reads[name][1]}: {reads[name][2]}")
        else:
            rows.append(f"STATUS read {name}: NO RESULT")
    for match in DATA_LINE.finditer(text):
        rows.append(f"{match.group(1):9}  unknown bits at the end: {match.group(2)} of {match.group(3)}")
    final = re.search(r"^FINAL .*$", text, re.M)
    if final:
        rows.append(final.group(0).replace("FINAL ", "values at the end: "))
    summary = "\n".join(rows)
    (out / "summary.txt").write_text(summary + "\n")
    print(summary)

    finished = (len(controls) == len(CONTROLS) and all(name in reads for name in READS)
                and re.search(r"^RESET X (PASS|FAIL)", text, re.M))
    passed = (finished and status == 0 and re.search(r"^RESET X PASS$", text, re.M)
              and all(controls[name][-1] == "PASS" for name in CONTROLS)
              and all(reads[name][-1] == "PASS" for name in READS))
    print(f"reset check: {'passed' if passed else 'failed'} in {seconds:.0f} s (exit {status}), log {log}")

    if not finished:
        print("reset check: the simulation ended without a result for every control output and STATUS read")
        return 2
    if args.case:
        if passed:
            print("reset check: the bad case passed, so the check does not see it")
            return 1
        print("reset check: the bad case failed, as it must")
        return 0
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
