#!/usr/bin/env python3
import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="design file for a testbench of its own on a design's RTL")
    parser.add_argument("design")
    parser.add_argument("--top", required=True)
    parser.add_argument("--files", nargs="+", required=True)
    parser.add_argument("--plusargs", action="append", default=[])
    parser.add_argument("--replace", action="append", default=[], metavar="SOURCE=COPY",
                        help="run with COPY in place of the design's SOURCE")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    design = json.loads(Path(options.design).read_text())
    copies = dict(item.split("=", 1) for item in options.replace)
    unknown = sorted(set(copies) - set(design["files"]))
    if unknown:
        parser.error(f"not a source of {options.design}: {' '.join(unknown)}")
    design["files"] = [copies.get(name, name) for name in design["files"]]
    design["bench"] = {**design["bench"], "top": options.top, "files": options.files, "plusargs": options.plusargs}

    out = Path(options.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
