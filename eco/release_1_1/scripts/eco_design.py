#!/usr/bin/env python3
"""Copies the released RTL, model and testbench, applies the change's patches
to the copy and writes design files that name the copy."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ("rtl", "model", "tb")


def moved(path, source):
    return f"{source}/{path}" if path.split("/")[0] in COPIED else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="folder of the patched copy")
    parser.add_argument("--designs", required=True, help="folder of the written design files")
    parser.add_argument("--patch", action="append", default=[])
    parser.add_argument("design", nargs="+")
    args = parser.parse_args()

    source = Path(args.source)
    if source.exists():
        shutil.rmtree(source)
    source.mkdir(parents=True)
    # copies take the time of the copy, so that make sees them newer than the
    # stamp that asked for them
    for folder in COPIED:
        shutil.copytree(folder, source / folder, copy_function=shutil.copy)
    for patch in args.patch:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(source),
                                 "-i", str(Path(patch).resolve())], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="", file=sys.stderr)
            raise SystemExit(f"eco design: {patch} does not apply")
        if list(source.rglob("*.rej")) or list(source.rglob("*.orig")):
            raise SystemExit(f"eco design: {patch} left rejects")

    Path(args.designs).mkdir(parents=True, exist_ok=True)
    for path in args.design:
        design = json.loads(Path(path).read_text())
        design["files"] = [moved(name, args.source) for name in design["files"]]
        design["bench"]["files"] = [moved(name, args.source) for name in design["bench"]["files"]]
        design["model"] = moved(design["model"], args.source)
        out = Path(args.designs) / Path(path).name
        out.write_text(json.dumps(design, indent=2) + "\n")
        print(f"eco design: {out}")


if __name__ == "__main__":
    main()
