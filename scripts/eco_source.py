#!/usr/bin/env python3
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["design.json"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the patched copy, under the project's root")
    parser.add_argument("--patch", action="append", default=[], help="a patch for patch -p1, in order")
    parser.add_argument("--clock", action="append", default=[],
                        help="PORT=NS: the copy's design.json gives that clock this period and target")
    args = parser.parse_args()

    root = Path.cwd()
    out = Path(args.out)
    if out.is_absolute() or ".." in out.parts:
        print(f"eco source: {out} must be a relative path inside the project", file=sys.stderr)
        return 1

    design = json.loads((root / "design.json").read_text())
    files = list(design["files"]) + list(design["bench"]["files"]) + [design["spec"], design["model"]]
    files = sorted(set(files + COPIED))

    if out.exists():
        shutil.rmtree(out)
    for name in files:
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(root / name, target)

    for patch in args.patch:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "--batch",
                                 "-d", str(out), "-i", str(root / patch)],
                                capture_output=True, text=True)
        sys.stdout.write(result.stdout)
        if result.returncode != 0 or "FAILED" in result.stdout or "fuzz" in result.stdout:
            sys.stderr.write(result.stderr)
            print(f"eco source: {patch} does not apply cleanly", file=sys.stderr)
            return 1
        rejects = list(out.rglob("*.rej")) + list(out.rglob("*.orig"))
        if rejects:
            print(f"eco source: {patch} left {' '.join(map(str, rejects))}", file=sys.stderr)
            return 1

    # The copy's design.json names the copied files.
    patched = json.loads((out / "design.json").read_text())

    def moved(name):
        return str(out / name)

    patched["files"] = [moved(name) for name in patched["files"]]
    patched["bench"]["files"] = [moved(name) for name in patched["bench"]["files"]]
    patched["spec"] = moved(patched["spec"])
    patched["model"] = moved(patched["model"])
    for setting in args.clock:
        port, _, period = setting.partition("=")
        clocks = [clock for clock in patched["clocks"] if clock["port"] == port]
        if len(clocks) != 1 or not period:
            print(f"eco source: no clock {port} in design.json, or no period in {setting}", file=sys.stderr)
            return 1
        clocks[0]["period_ns"] = float(period)
        clocks[0]["target_ns"] = float(period)
    (out / "design.json").write_text(json.dumps(patched, indent=2) + "\n")
    print(f"eco source: {out} holds the design with {len(args.patch)} patches applied")
    return 0


if __name__ == "__main__":
    sys.exit(main())
