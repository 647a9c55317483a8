#!/usr/bin/env python3
"""Collects each stage's slack, area, run time and memory from the logs of
build/pnr/LEVEL into one table (CSV on standard output). With --paths REPORT
it lists the paths of a report_checks file instead: group, slack, logic depth
(cells on the path, buffers among them), start and end."""

import csv
import os
import re
import sys

STAGES = ["floorplan", "pdn_sw", "pdn_top", "place", "cts", "route", "eco", "eco_fix_1", "eco_1", "eco_fix_2", "eco_2", "eco_fix_3", "eco_3", "views_lef_slow", "views_lib_slow",
          "views_lib_fast", "views_lib_typ"]


def read(path):
    if not os.path.isfile(path):
        return ""
    with open(path, errors="replace") as handle:
        return handle.read()


def stage_row(level, folder, stage):
    log = read(os.path.join(folder, f"{stage}.log"))
    timing = read(os.path.join(folder, f"{stage}.time"))
    if not log:
        return None
    row = {"level": level, "stage": stage}
    match = re.search(r"^setup (\S+) tns (\S+) hold (\S+)", log, re.M)
    if match:
        row.update(wns_ns=match.group(1), tns_ns=match.group(2), hold_ns=match.group(3))
    areas = re.findall(r"^Design area (\d+) um\^2 (\d+)% utilization", log, re.M)
    if areas:
        row["area_um2"] = areas[-1][0]
    overflow = re.findall(r"Final overflow: (\S+)", log)
    if overflow:
        row["overflow"] = overflow[-1]
    violations = re.findall(r"Number of violations = (\d+)", log)
    if violations:
        row["drc"] = violations[-1]
    wall = re.search(r"Elapsed \(wall clock\) time \(h:mm:ss or m:ss\): (\S+)", timing)
    memory = re.search(r"Maximum resident set size \(kbytes\): (\d+)", timing)
    if wall:
        row["wall"] = wall.group(1)
    if memory:
        row["memory_mb"] = str(int(memory.group(1)) // 1024)
    return row


def paths(report):
    text = read(report)
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        group = re.search(r"Path Group: (\S+)", block).group(1)
        slack = re.search(r"(-?[\d.]+)\s+slack", block).group(1)
        arrival = block[:block.index("data arrival time")]
        depth = len(re.findall(r"\((sg13g2_\w+|RM_\w+)\)", arrival))
        buffers = len(re.findall(r"\(sg13g2_(?:buf|dlygate)\w*\)", arrival))
        print(f"{group:12s} {slack:>8s} {depth:4d} {buffers:4d}  {start} -> {end}")


def main():
    if len(sys.argv) > 2 and sys.argv[1] == "--paths":
        paths(sys.argv[2])
        return 0
    root = sys.argv[1] if len(sys.argv) > 1 else "build/pnr"
    fields = ["level", "stage", "wns_ns", "tns_ns", "hold_ns", "overflow", "drc", "area_um2", "wall", "memory_mb"]
    writer = csv.DictWriter(sys.stdout, fieldnames=fields)
    writer.writeheader()
    for level in ("dmc_sw", "dmc_top"):
        for stage in STAGES:
            row = stage_row(level, os.path.join(root, level), stage)
            if row:
                writer.writerow(row)
    return 0


if __name__ == "__main__":
    sys.exit(main())
