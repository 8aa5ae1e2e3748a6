#!/usr/bin/env python3

import argparse
import hashlib
import os
import sys


def file_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--text", default="", help="settings that the stage depends on")
    args = parser.parse_args()

    missing = [path for path in args.files if not os.path.isfile(path)]
    if missing:
        print(f"stamp {args.stamp}: missing input {' '.join(missing)}", file=sys.stderr)
        return 1

    lines = [f"{file_sum(path)}  {path}" for path in args.files]
    lines.append(f"{hashlib.sha256(args.text.encode()).hexdigest()}  (settings) {args.text}")
    manifest = "\n".join(lines) + "\n"

    # The date changes only with the content, which is what make then compares.
    try:
        with open(args.stamp) as old:
            if old.read() == manifest:
                return 0
    except FileNotFoundError:
        pass

    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp + ".new", "w") as new:
        new.write(manifest)
    os.replace(args.stamp + ".new", args.stamp)
    return 0


if __name__ == "__main__":
    sys.exit(main())
