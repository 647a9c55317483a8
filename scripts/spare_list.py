#!/usr/bin/env python3
"""Lists the spare cells of both final layouts: name, type, place in the top's
coordinates, level, supply domain and cluster, and for a spare flip-flop its
clock, scan chain and place in the chain."""

import argparse
import csv
import json
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
DOMAINS = {"dmc_sw": ("spare_sw_", "VDD_SW"), "dmc_top": ("spare_aon_", "VDD_AON")}


def components(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = re.search(r"^COMPONENTS\b.*?^END COMPONENTS", text, re.S | re.M)
    if not body:
        raise SystemExit(f"spare list: no components in {path}")
    found = {}
    for line in body.group(0).split(";"):
        match = COMPONENT.match(line.replace("\n", " "))
        if match:
            name, master, x, y, orient = match.groups()
            found[name] = (master, int(x) / units, int(y) / units, orient)
    return found


def chain_places(path):
    with open(path) as handle:
        chains = json.load(handle)["chains"]
    places = {}
    for chain in chains:
        for position, flop in enumerate(chain["flops"]):
            places[flop.replace("\\", "")] = (chain["clock"], chain["index"], position)
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sw-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--sw-chains", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--instance", default="u_sw")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top = components(args.top_def)
    if args.instance not in top:
        raise SystemExit(f"spare list: no {args.instance} in {args.top_def}")
    origin = top[args.instance][1:3]
    rows = []
    for level, layout, offset, chains in (("dmc_sw", components(args.sw_def), origin, chain_places(args.sw_chains)),
                                          ("dmc_top", top, (0.0, 0.0), chain_places(args.top_chains))):
        prefix, domain = DOMAINS[level]
        for name, (master, x, y, _) in sorted(layout.items()):
            if name.startswith(prefix):
                cluster = name[len(prefix):].split("_")[0]
                clock, chain, position = chains.get(name.replace("\\", ""), ("", "", ""))
                if master.startswith("sg13g2_sdf") and chain == "":
                    raise SystemExit(f"spare list: {name} is on no scan chain")
                rows.append([name, master, f"{x + offset[0]:.2f}", f"{y + offset[1]:.2f}", level, domain, cluster,
                             clock, chain, position])
    if not rows:
        raise SystemExit("spare list: no spare cells in either layout")
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["name", "type", "x_um", "y_um", "level", "domain", "cluster", "clock", "chain", "chain_place"])
        writer.writerows(rows)
    counts = {}
    for row in rows:
        counts[row[5]] = counts.get(row[5], 0) + 1
    print("spare list: " + ", ".join(f"{count} on {domain}" for domain, count in sorted(counts.items())) + f" in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
