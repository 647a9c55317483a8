#!/usr/bin/env python3
import argparse
import csv
import math
import sys
from pathlib import Path

from flat_timing import HERE, CORNERS, CannotRun, Design, add_design_options, modes, run_tool


def number(text):
    try:
        value = float(text)
    except ValueError:
        return math.nan
    return value if math.isfinite(value) else math.nan


def main():
    parser = argparse.ArgumentParser()
    add_design_options(parser, "slow")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--clocks", default="clk_pix,clk_ring")
    parser.add_argument("--max-latency", type=float, required=True, help="ns")
    parser.add_argument("--max-skew", type=float, required=True, help="ns")
    options = parser.parse_args()
    out = Path(options.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    corner = options.corners

    try:
        if corner not in CORNERS:
            raise CannotRun(f"no corner {corner}")
        design = Design(options, [corner])
        [(mode, sdc)] = modes(design.config, options.mode)
        env = design.session_env(corner, sdc, out)
        env["EDIT"] = str(Path(options.edit).resolve()) if options.edit else ""
        env["FLAT_MEASURE"] = str(HERE / "clock_tree.tcl")
        sinks = out / "sinks.tsv"
        sinks.unlink(missing_ok=True)
        env["CLOCK_SINKS"] = str(sinks.resolve())
        text = run_tool(HERE / "flat_timing.tcl", env, out / "clock_tree.log", options.timeout)
        if "CLOCK sinks written" not in text or not sinks.is_file():
            raise CannotRun(f"no sinks written, see {out / 'clock_tree.log'}")
        with open(sinks) as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
        clocks = options.clocks.split(",")
        found = {clock: [row for row in rows if row["clock"] == clock] for clock in clocks}
        if not rows:
            raise CannotRun(f"no register clock pins, see {out / 'clock_tree.log'}")
    except CannotRun as error:
        print(f"FAIL clock_tree: cannot run: {error}")
        return 2

    macros = set(design.macros)
    unclocked = [row["pin"] for row in rows if row["clock"] == "none"]
    failed = bool(unclocked)
    words = []
    for clock, pins in found.items():
        unreached = [row["pin"] for row in pins if math.isnan(number(row["late_ns"]))]
        timed = [row for row in pins if not math.isnan(number(row["late_ns"]))]
        latest = max(timed, key=lambda row: number(row["late_ns"]))
        earliest = min(timed, key=lambda row: number(row["late_ns"]))
        latency = number(latest["late_ns"])
        skew = latency - number(earliest["late_ns"])
        failed = failed or latency > options.max_latency or skew > options.max_skew or bool(unreached)

        print(f"{clock}: {len(pins)} sinks, {sum(row['cell'] in macros for row in pins)} of them macro pins")
        inside = design.instance + "/"
        for label, chosen in (("partition", [row for row in timed if row["pin"].startswith(inside)]),
                              ("top", [row for row in timed if not row["pin"].startswith(inside)]),
                              ("registers", [row for row in timed if row["cell"] not in macros]),
                              ("macros", [row for row in timed if row["cell"] in macros])):
            if chosen:
                values = [number(row["late_ns"]) for row in chosen]
                print(f"  {label:9} {len(chosen):6} sinks, latency {min(values):.3f} to {max(values):.3f} ns")
        print(f"  latest   {latency:.3f} ns at {latest['pin']} ({latest['cell']})")
        print(f"  earliest {number(earliest['late_ns']):.3f} ns at {earliest['pin']} ({earliest['cell']})")
        for pin in unreached[:5]:
            print(f"  no arrival at {pin}")
        words.append(f"{clock} insertion {latency:.3f} ns (limit {options.max_latency}), "
                     f"minimum {number(earliest['late_ns']):.3f} ns, skew {skew:.3f} ns (limit {options.max_skew})"
                     + (f", {len(unreached)} sinks without arrival" if unreached else ""))
    for pin in unclocked[:5]:
        print(f"no clock reaches {pin}")
    if unclocked:
        words.append(f"{len(unclocked)} sinks reached by no clock")

    print(f"{'FAIL' if failed else 'PASS'} clock_tree: {'; '.join(words)}; {CORNERS[corner][0]}, mode {mode}; "
          f"{design.source}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
