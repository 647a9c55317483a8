#!/usr/bin/env python3
"""Static drop from a tap to a cell of the partition: the top's drop plus the
partition's, per rail, scaled to a power above the peak, against one bound."""

import argparse
import json
import re
import sys

ITEM = re.compile(r"drop/(\S+)$")
TEXT = re.compile(r"\s*([0-9.]+) %")


def drops(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
        check = report["checks"]["ir"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise SystemExit(f"FAIL ir_sum: cannot run: no sign-off ir result in {path} ({error})")
    # a drop over a level's own bar still counts here, since the sum is judged
    if check.get("status") not in ("pass", "fail"):
        raise SystemExit(f"FAIL ir_sum: cannot run: sign-off ir in {path} is '{check.get('status')}'")
    found = {}
    for item in check.get("items", []):
        name = ITEM.match(item.get("name", ""))
        value = TEXT.match(item.get("text", ""))
        if not name or not value:
            raise SystemExit(f"FAIL ir_sum: cannot run: unparsed item {item!r} in {path}")
        found[name.group(1)] = float(value.group(1))
    if not found:
        raise SystemExit(f"FAIL ir_sum: cannot run: no drop items in {path}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's report.json")
    parser.add_argument("--sw", required=True, help="the partition's report.json")
    parser.add_argument("--factor", type=float, default=1.25)
    parser.add_argument("--max-pct", type=float, default=2.0)
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    top = drops(args.top)
    partition = drops(args.sw)
    # a rail without drop drew no current, as when the partition's power was
    # missing from the top's run
    for label, found in (("top", top), ("partition", partition)):
        idle = sorted(rail for rail, value in found.items() if value <= 0.0)
        if idle:
            print(f"FAIL ir_sum: cannot run: rails {', '.join(idle)} of the {label} carry no drop, so no current")
            return 2
    unknown = sorted(set(partition) - set(top))
    if unknown:
        print(f"FAIL ir_sum: cannot run: partition rails {unknown} have no drop at the top")
        return 2
    over = []
    print(f"{'rail':<10} {'top %':>8} {'partition %':>12} {'sum %':>8} {'x' + str(args.factor):>8}")
    for rail in sorted(top):
        total = top[rail] + partition.get(rail, 0.0)
        scaled = total * args.factor
        print(f"{rail:<10} {top[rail]:8.3f} {partition.get(rail, 0.0):12.3f} {total:8.3f} {scaled:8.3f}")
        if scaled > args.max_pct:
            over.append(f"{rail} {scaled:.2f}%")
    label = f"{args.label}: " if args.label else ""
    worst = max(top, key=lambda rail: top[rail] + partition.get(rail, 0.0))
    worst_pct = (top[worst] + partition.get(worst, 0.0)) * args.factor
    if over:
        print(f"FAIL ir_sum: {label}over {args.max_pct}% at {args.factor} times peak: {', '.join(over)}")
        return 1
    print(f"PASS ir_sum: {label}worst {worst} {worst_pct:.2f}% at {args.factor} times peak, at most {args.max_pct}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
