#!/usr/bin/env python3
"""Runs one bench run of a design's testbench with extra plusargs that make it a bad case, and passes only if the
run fails: it ends with BENCH FAIL, an error or a non-zero exit. A run that passes, or that ends with no verdict,
fails this check."""
import argparse
import json
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_models  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
SRAM_MODEL = ROOT / "models" / "fakeregfile_128x64.v"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design.json of the sources and their bench")
    parser.add_argument("--simulator", required=True, help="simulator command; -f FILE --top TOP and plusargs follow")
    parser.add_argument("--plusargs", required=True, help="the run's plusargs, the bad case's among them")
    parser.add_argument("--expect", required=True, help="text that the failing run must print")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    sources = [*gate_models.model_files(), SRAM_MODEL]
    sources += [ROOT / name for name in design["files"]] + [ROOT / name for name in design["bench"]["files"]]
    for path in sources:
        if not Path(path).is_file():
            raise SystemExit(f"bench case: missing input {path}")
    file_list = out / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in sources))
    period = design["clocks"][0]["period_ns"]
    command = (shlex.split(args.simulator) + ["-f", str(file_list), "--top", design["bench"]["top"]]
               + shlex.split(args.plusargs) + [f"+period_ns={period}"])
    (out / "run.cmd").write_text(shlex.join(command) + "\n")

    log = out / "run.log"
    start = time.time()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"bench case: no result after {args.timeout} s, see {log}")
        return 1
    text = log.read_text(errors="replace")
    lines = [line for line in text.splitlines() if "BENCH PASS" in line or "BENCH FAIL" in line]
    verdict = lines[-1].strip() if lines else "no verdict"
    print(f"bench case {args.plusargs}: exit {status}, {verdict}, {time.time() - start:.0f} s, log {log}")
    failed = status != 0 or "BENCH FAIL" in verdict
    if not lines and status == 0:
        print("bench case: the run ended with no verdict")
        return 1
    if not failed:
        print("bench case: the bad case passed, so the bench does not see it")
        return 1
    if args.expect not in text:
        print(f"bench case: the run failed, but not with '{args.expect}'")
        return 1
    print(f"bench case: the bad case failed with '{args.expect}', as it must")
    return 0


if __name__ == "__main__":
    sys.exit(main())
