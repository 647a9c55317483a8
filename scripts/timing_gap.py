#!/usr/bin/env python3
import argparse
import csv
import re
import statistics
import sys
from pathlib import Path

MODE = "func"
CORNER = "slow_1p08V_125C"
FLOW_METHODS = {"router": "old", "openroad": "new"}
WITHIN = 10.0

NUMBER = r"-?\d+\.\d+"
ROW = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+(?:([\^v])\s+)?(\S.*?)\s*$")
MARK = re.compile(rf"^\s*({NUMBER})\s+(data arrival time|data required time)\s*$")
SLACK = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)\s*$")
RULE = re.compile(r"^-+$")
CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
CLOCK_ROWS = ("clock source latency", "clock network delay (propagated)", "clock network delay (ideal)")


class CannotRun(Exception):
    pass


class Fault(Exception):
    pass


def signoff_report(folder):
    path = Path(folder) / "timing" / MODE / CORNER / "sta.tsv"
    if not path.is_file():
        raise CannotRun(f"no sign-off timing report {path}")
    return path


def read_signoff(folder):
    """Setup slack of each endpoint (the worst of its rows) and the port
    budgets' reference pins from sign-off's sta.tsv."""
    path = signoff_report(folder)
    setup, references, faults = {}, {}, []
    worst = None
    ended = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.rstrip("\n").split("\t")
            kind = words[0]
            if kind not in ("slack", "worst", "reference", "end"):
                continue
            try:
                if ended:
                    raise ValueError
                if kind == "slack":
                    side, role, port, slack, pin, _ = words[1:]
                    if side not in ("max", "min") or port not in ("0", "1") or not pin:
                        raise ValueError
                    slack = float(slack)
                    if side == "max" and role == "setup":
                        setup[pin] = min(slack, setup.get(pin, slack))
                elif kind == "worst":
                    side, slack = words[1:]
                    if side == "max":
                        worst = float(slack)
                elif kind == "reference":
                    clock, pin, _ = words[1:]
                    float(words[3])
                    references[clock] = pin
                else:
                    if len(words) != 1:
                        raise ValueError
                    ended = True
            except ValueError:
                faults.append(f"line {number} cannot be parsed")
    if not setup:
        faults.append("no 'slack max setup' row")
    if worst is None:
        faults.append("no 'worst max' row")
    elif setup and min(setup.values()) < worst - 1e-6:
        faults.append("a setup row lies below the 'worst max' row")
    if not ended:
        faults.append("no 'end' row")
    if faults:
        more = f" and {len(faults) - 5} more" if len(faults) > 5 else ""
        raise Fault(f"{path}: " + "; ".join(faults[:5]) + more)
    return setup, references


def worst_endpoints(setup, count):
    if len(setup) < count:
        raise Fault(f"sign-off lists {len(setup)} setup endpoints, fewer than {count}")
    return sorted(setup, key=lambda pin: (setup[pin], pin))[:count]


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def parse_path(lines, late, where):
    """Sums of one path report in ns."""
    start = None
    rows = []
    marks = {}
    slack = None
    in_table = False
    for line in lines:
        if not in_table:
            if line.startswith("Startpoint:"):
                start = line.split()[1]
            elif line.startswith("Path Type:") and line.split()[-1] != "max":
                raise Fault(f"{where}: not a setup path")
            elif RULE.match(line.strip()) and rows == [] and start:
                in_table = True
            continue
        text = line.strip()
        if not text or RULE.match(text):
            continue
        found = MARK.match(line)
        if found:
            marks.setdefault(found.group(2), float(found.group(1)))
            if found.group(2) == "data arrival time" and "arrival_row" not in marks:
                marks["arrival_row"] = len(rows)
            elif found.group(2) == "data required time" and "required_row" not in marks:
                marks["required_row"] = len(rows)
            continue
        found = SLACK.match(line)
        if found:
            slack = float(found.group(1))
            break
        found = ROW.match(line)
        if not found:
            raise Fault(f"{where}: line '{text}' cannot be parsed")
        increment, time, edge, description = found.groups()
        rows.append((float(increment), float(time), edge, description))
    if start is None or slack is None or "arrival_row" not in marks or "required_row" not in marks:
        raise Fault(f"{where}: the path report misses its start, arrival, required time or slack")

    launch_rows = rows[:marks["arrival_row"]]
    capture_rows = rows[marks["arrival_row"]:marks["required_row"]]
    if not launch_rows or not CLOCK_EDGE.match(launch_rows[0][3]):
        raise Fault(f"{where}: the path does not begin at a clock edge")
    if not capture_rows or not CLOCK_EDGE.match(capture_rows[0][3]):
        raise Fault(f"{where}: the required time does not begin at a clock edge")

    # the launch clock ends at the start register's clock pin, or for a port
    # at its external delay, which counts from a reference register's pin
    descriptions = [row[3] for row in launch_rows]
    reference = ""
    if "input external delay" in descriptions:
        clock_end = descriptions.index("input external delay")
        pins = [row[3].split(" (")[0] for row in launch_rows[1:clock_end] if row[2]]
        reference = pins[-1] if pins else ""
    else:
        clock_end = next((at for at, row in enumerate(launch_rows)
                          if instance(row[3].split(" (")[0]) == start), None)
        if clock_end is None:
            raise Fault(f"{where}: no clock pin of the startpoint {start}")
    for _, _, edge, description in launch_rows[1:clock_end]:
        if not edge and description not in CLOCK_ROWS:
            raise Fault(f"{where}: row '{description}' of the launch clock is not known")
    launch_edge = launch_rows[0][1]
    launch_time = launch_rows[clock_end][1]

    cell = net = 0.0
    previous = instance(launch_rows[clock_end][3].split(" (")[0])
    data = launch_rows[clock_end + 1:]
    for at, (increment, _, edge, description) in enumerate(data):
        if not edge:
            raise Fault(f"{where}: row '{description}' of the data path is not a pin")
        pin = description.split(" (")[0]
        owner = instance(pin)
        if owner is None:
            is_cell = at == 0 and description.endswith("(in)")
        else:
            is_cell = owner == previous
        if is_cell:
            cell += increment
        else:
            net += increment
        previous = owner
    arrival = marks["data arrival time"]
    if abs(launch_time + cell + net - arrival) > 1e-6 * (len(data) + 2):
        raise Fault(f"{where}: the data path does not add up to its arrival")

    capture_edge = capture_rows[0][1]
    capture_time = capture_edge
    parts = {"clock uncertainty": 0.0, "clock reconvergence pessimism": 0.0, "library setup time": None}
    for increment, time, edge, description in capture_rows[1:]:
        if description in parts:
            parts[description] = increment
        elif (edge or description in CLOCK_ROWS) and parts["library setup time"] is None:
            capture_time = time
        else:
            raise Fault(f"{where}: row '{description}' of the required time is not known")
    if parts["library setup time"] is None:
        raise Fault(f"{where}: no library setup time")
    required = marks["data required time"]
    uncertainty = parts["clock uncertainty"]
    crpr = parts["clock reconvergence pessimism"]
    setup = parts["library setup time"]
    if abs(capture_time + uncertainty + crpr + setup - required) > 1e-5:
        raise Fault(f"{where}: the required time does not add up")
    if abs(required - arrival - slack) > 2e-6:
        raise Fault(f"{where}: slack is not required minus arrival")

    share = 1.0 - 1.0 / late
    return {
        "start": start,
        "clock": CLOCK_EDGE.match(launch_rows[0][3]).group(1),
        "reference": reference,
        "slack": slack,
        "launch": launch_time - launch_edge,
        "capture": capture_time - capture_edge,
        "period": capture_edge - launch_edge,
        "crpr": crpr,
        "uncertainty": uncertainty,
        "setup": setup,
        "cell": cell,
        "cell_derate": cell * share,
        "net": net,
        "net_derate": net * share,
    }


def read_flow(path, expected):
    """Paths of one router session's report, by endpoint."""
    if not path.is_file():
        raise CannotRun(f"no report {path}")
    lines = path.read_text().splitlines()
    head = {}
    sections = {}
    current = None
    ended = None
    for line in lines:
        if line.startswith("timing_gap "):
            words = line.split()
            if len(words) < 3 or words[1] == "end" and not words[2].isdigit():
                raise Fault(f"{path}: line '{line}' cannot be parsed")
            if words[1] == "endpoint":
                if ended is not None or len(words) not in (3, 4):
                    raise Fault(f"{path}: line '{line}' cannot be parsed")
                current = words[2]
                sections[current] = None if len(words) == 4 else []
            elif words[1] == "end":
                ended = int(words[2])
                current = None
            else:
                head[words[1]] = words[2:]
        elif current is not None and sections[current] is not None:
            sections[current].append(line)
    missing = [name for name in ("parasitics", "corner", "derate") if name not in head]
    if missing:
        raise Fault(f"{path} has no {', '.join(missing)} line")
    if head["corner"][-1] != CORNER:
        raise Fault(f"{path} is of the corner {head['corner'][-1]}, not {CORNER}")
    derate = dict(zip(head["derate"][::2], head["derate"][1::2]))
    try:
        late = float(derate["late"])
    except (KeyError, ValueError):
        raise Fault(f"{path}: the derate line holds no late derate")
    if ended is None:
        raise Fault(f"{path} has no end line")
    if ended != len(sections) or list(sections) != expected:
        raise Fault(f"{path} holds {len(sections)} endpoints where {len(expected)} were asked")
    paths = {}
    for pin, text in sections.items():
        if text and not any(line.strip() == "No paths found." for line in text):
            paths[pin] = parse_path(text, late, f"{path}, endpoint {pin}")
    return head["parasitics"][0], paths


def split(flow, on_signoff, signoff_slack):
    """The flow's slack minus sign-off's in ps, and its parts, each taken
    against the same endpoint's path on sign-off's SPEF in the router's timer.
    A positive part makes the flow's slack larger. The remainder is the
    router's slack on sign-off's SPEF minus sign-off's own."""
    cell = -((flow["cell"] - flow["cell_derate"]) - (on_signoff["cell"] - on_signoff["cell_derate"]))
    wire = -((flow["net"] - flow["net_derate"]) - (on_signoff["net"] - on_signoff["net_derate"]))
    derate = -((flow["cell_derate"] + flow["net_derate"]) - (on_signoff["cell_derate"] + on_signoff["net_derate"]))
    clock = ((flow["period"] + flow["capture"] - flow["launch"] + flow["crpr"])
             - (on_signoff["period"] + on_signoff["capture"] - on_signoff["launch"] + on_signoff["crpr"]))
    setup = (flow["setup"] + flow["uncertainty"]) - (on_signoff["setup"] + on_signoff["uncertainty"])
    difference = flow["slack"] - signoff_slack
    parts = {"cell": cell, "wire": wire, "clock": clock, "derate": derate, "setup": setup}
    parts["remainder"] = difference - sum(parts.values())
    return 1000 * difference, {name: 1000 * value for name, value in parts.items()}


def describe(values):
    return (f"median {statistics.median(values):+.1f} ps, min {min(values):+.1f}, max {max(values):+.1f}, "
            f"{sum(abs(value) <= WITHIN for value in values)} of {len(values)} within {WITHIN:.0f} ps")


def endpoints_command(options):
    setup, _ = read_signoff(options.signoff)
    chosen = worst_endpoints(setup, options.count)
    out = Path(options.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(chosen) + "\n")
    return (f"{len(chosen)} endpoints from {setup[chosen[0]]:.3f} to {setup[chosen[-1]]:.3f} ns "
            f"of {len(setup)} in {signoff_report(options.signoff)}")


def table_command(options):
    out = Path(options.out)
    table, sums, summary = [], [], []
    for item in options.levels:
        level, _, folder = item.partition("=")
        if not folder:
            raise CannotRun(f"'{item}' is not LEVEL=SIGNOFF_DIR")
        setup, references = read_signoff(folder)
        chosen = worst_endpoints(setup, options.count)
        runs = {}
        for source in ("router", "openroad", "signoff"):
            name, paths = read_flow(out / level / f"{source}.rpt", chosen)
            if name != source:
                raise Fault(f"{out / level / source}.rpt holds the parasitics {name}")
            runs[source] = paths
        matched = [pin for pin in chosen if all(pin in paths for paths in runs.values())]
        if len(matched) < options.count:
            lost = [pin for pin in chosen if pin not in matched]
            more = f" and {len(lost) - 1} more" if len(lost) > 1 else ""
            raise Fault(f"{level}: {len(matched)} of {options.count} endpoints matched in the router's timer "
                        f"({lost[0]}{more} did not)")

        differences = {method: [] for method in FLOW_METHODS}
        parts_by_method = {method: [] for method in FLOW_METHODS}
        for pin in matched:
            row = {"level": level, "endpoint": pin, "signoff_slack_ps": f"{1000 * setup[pin]:.2f}"}
            on_signoff = runs["signoff"][pin]
            row["flow_on_signoff_spef_slack_ps"] = f"{1000 * on_signoff['slack']:.2f}"
            for method, label in FLOW_METHODS.items():
                flow = runs[method][pin]
                difference, parts = split(flow, on_signoff, setup[pin])
                differences[method].append(difference)
                parts_by_method[method].append(parts)
                row[f"{label}_slack_ps"] = f"{1000 * flow['slack']:.2f}"
                row[f"{label}_minus_signoff_ps"] = f"{difference:.2f}"
                for name, value in parts.items():
                    row[f"{label}_{name}_ps"] = f"{value:.2f}"
                row[f"{label}_same_path"] = int(flow["start"] == on_signoff["start"])
            row["startpoint"] = runs["openroad"][pin]["start"]
            row["flow_reference"] = runs["openroad"][pin]["reference"]
            row["signoff_reference"] = references.get(runs["openroad"][pin]["clock"], "") if row["flow_reference"] else ""
            table.append(row)
            for source, paths in runs.items():
                path = paths[pin]
                sums.append({"level": level, "endpoint": pin, "parasitics": source,
                             **{key: (value if isinstance(value, str) else f"{1000 * value:.3f}")
                                for key, value in path.items()}})

        summary.append(f"{level}: {len(matched)} endpoints, sign-off slack {1000 * setup[matched[0]]:.1f} to "
                       f"{1000 * setup[matched[-1]]:.1f} ps")
        for method, label in FLOW_METHODS.items():
            summary.append(f"{level}: {label} extraction ({method}) minus sign-off: {describe(differences[method])}")
            medians = {name: statistics.median(parts[name] for parts in parts_by_method[method])
                       for name in parts_by_method[method][0]}
            summary.append(f"{level}: {label} extraction, median parts: "
                           + ", ".join(f"{name} {value:+.1f}" for name, value in medians.items()) + " ps")
        beyond = [row for row in table if row["level"] == level and abs(float(row["new_minus_signoff_ps"])) > WITHIN]
        for row in sorted(beyond, key=lambda row: -abs(float(row["new_minus_signoff_ps"]))):
            summary.append(f"{level}: over {WITHIN:.0f} ps with the new extraction: {row['endpoint']} "
                           f"{float(row['new_minus_signoff_ps']):+.1f} ps (cell {float(row['new_cell_ps']):+.1f}, "
                           f"wire {float(row['new_wire_ps']):+.1f}, clock {float(row['new_clock_ps']):+.1f}, "
                           f"derate {float(row['new_derate_ps']):+.1f}, setup {float(row['new_setup_ps']):+.1f}, "
                           f"remainder {float(row['new_remainder_ps']):+.1f})")

    out.mkdir(parents=True, exist_ok=True)
    for name, rows in (("timing_gap.csv", table), ("timing_gap_paths.csv", sums)):
        with open(out / name, "w", newline="") as stream:
            writer = csv.DictWriter(stream, fieldnames=list(rows[0]))
            writer.writeheader()
            writer.writerows(rows)
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    return f"{len(table)} rows in {out / 'timing_gap.csv'}"


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    endpoints = commands.add_parser("endpoints")
    endpoints.add_argument("signoff")
    endpoints.add_argument("out")
    endpoints.add_argument("--count", type=int, default=200)
    table = commands.add_parser("table")
    table.add_argument("out")
    table.add_argument("levels", nargs="+", metavar="LEVEL=SIGNOFF_DIR")
    table.add_argument("--count", type=int, default=200)
    options = parser.parse_args()
    try:
        words = endpoints_command(options) if options.command == "endpoints" else table_command(options)
    except CannotRun as error:
        print(f"FAIL timing_gap: cannot run: {error}")
        return 2
    except Fault as error:
        print(f"FAIL timing_gap: {error}")
        return 1
    print(f"timing_gap: {words}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
