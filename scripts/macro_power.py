#!/usr/bin/env python3
"""Writes a sign-off configuration that includes a base one and counts a
hardened block with the power of the block's own run, for runs in which
sign-off does not take that run itself (a run of some checks only)."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="configuration to include")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--report", required=True, help="report.json of the block's run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            power = json.load(handle)["figures"]["power_mw"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"macro power: cannot run: no power_mw in {args.report} ({error})")
        return 2
    if not power > 0:
        print(f"macro power: cannot run: {args.macro} draws {power} mW in {args.report}")
        return 2
    with open(args.out, "w") as handle:
        handle.write(f"# written by scripts/macro_power.py from {args.report}\n")
        handle.write(f'include = ["{args.base}"]\n\n[power.macro_mw]\n{args.macro} = {power:.4f}\n')
    print(f"macro power: {args.macro} counts with {power:.2f} mW from {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
