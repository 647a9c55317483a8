#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shlex
import signal
import subprocess
import sys
from pathlib import Path

from flat_timing import HERE, ROOT, CORNERS, CannotRun, Design, add_design_options, require, run_tool, sram_dir

WINDOWS = ("peak", "idle")


def kit_models(macros):
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    cells = kit / "sg13g2_stdcell" / "verilog"
    models = [cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v"]
    models += [sram_dir() / "verilog" / f"{macro}.v" for macro in macros]
    models.append(sram_dir() / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    return [require(path, "simulation model") for path in models]


def file_list(path, models, sources):
    lines = [f"-v {model}" for model in models] + [str(source) for source in sources]
    path.write_text("\n".join(lines) + "\n")
    return path


def simulate(folder, files, top, plusargs, start, end, timeout, threads):
    """One testbench run; returns its printed lines and the SAIF of [start, end] ps."""
    template = os.environ.get("SIM_ACTIVITY", "").strip()
    if not template:
        raise CannotRun("SIM_ACTIVITY is not set (the simulator command of tools/tools.mk)")
    folder.mkdir(parents=True, exist_ok=True)
    saif = folder / "activity.saif"
    saif.unlink(missing_ok=True)
    command = shlex.split(template.format(threads=threads, files=files, top=top, saif=saif, scope=f"{top}.dut",
                                          start=start, end=end)) + plusargs
    log = folder / "sim.log"
    with log.open("w") as stream:
        stream.write(" ".join(shlex.quote(word) for word in command) + "\n")
        stream.flush()
        process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, cwd=folder,
                                   start_new_session=True)
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CannotRun(f"simulation time-out after {timeout} s, see {log}")
    lines = log.read_text(errors="replace").splitlines()
    failure = next((line for line in lines if "BENCH FAIL" in line), None)
    if failure:
        raise CannotRun(f"the testbench failed: {failure.strip()} ({log})")
    if not saif.is_file():
        raise CannotRun(f"no activity written, see {log}")
    return lines, saif


def digest(paths):
    return "".join(f"{hashlib.sha256(Path(path).read_bytes()).hexdigest()}  {Path(path).name}\n" for path in paths)


def figures(lines):
    found = {}
    for line in lines:
        match = re.match(r"\s*FIGURE (\S+) (\S+)\s*$", line)
        if match:
            found[match.group(1)] = float(match.group(2))
    return found


def read_saif(path):
    """Duration in ps and {net: (toggles, high ps)} under the dumped scope."""
    text = Path(path).read_text(errors="replace")
    tokens = re.findall(r"\(|\)|(?:\\.|[^\s()\\])+", text)
    scale = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
    duration = None
    unit = 1.0
    scopes = []
    nets = {}
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == ")":
            if scopes:
                scopes.pop()
            index += 1
            continue
        if token != "(":
            index += 1
            continue
        head = tokens[index + 1]
        if head == "TIMESCALE":
            number = re.match(r"(\d+)(\D*)", tokens[index + 2])
            suffix = number.group(2) or tokens[index + 3]
            unit = float(number.group(1)) * scale[suffix]
        if head == "DURATION":
            duration = float(tokens[index + 2])
        if head == "INSTANCE":
            scopes.append(("instance", re.sub(r"\\(.)", r"\1", tokens[index + 2])))
            index += 3
            continue
        if head in ("NET", "PORT"):
            scopes.append(("nets", None))
            index += 2
            continue
        if scopes and scopes[-1][0] == "nets":
            name = re.sub(r"\\(.)", r"\1", head)
            values = {}
            index += 2
            while tokens[index] == "(":
                values[tokens[index + 1]] = float(tokens[index + 2])
                index += 4
            index += 1
            # the first two instances are the testbench and the design
            path = "/".join([level for kind, level in scopes if kind == "instance"][2:])
            nets[f"{path}/{name}" if path else name] = (values.get("TC", 0.0), values.get("T1", 0.0) * unit)
            continue
        scopes.append(("other", None))
        index += 1
    if duration is None or not nets:
        raise CannotRun(f"no activity in {path}")
    return duration * unit, nets


def power(design, window, saif, out, timeout, edit):
    duration, nets = read_saif(saif)
    folder = out / window
    folder.mkdir(parents=True, exist_ok=True)
    activity = folder / "activity.tsv"
    with activity.open("w") as stream:
        stream.write("net\tdensity_per_ns\tduty\n")
        for name, (toggles, high) in nets.items():
            stream.write(f"{name}\t{toggles / (duration / 1000.0):.6g}\t{high / duration:.6g}\n")

    env = design.session_env("typ", design.sdc, folder)
    env.update({
        "EDIT": "",
        "POWER_EDIT": str(edit or ""),
        "FLAT_MEASURE": str(HERE / "idle_power.tcl"),
        "SAIF": str(saif),
        "SAIF_SCOPE": design.scope,
        "ACTIVITY": str(activity),
        "MACRO_CELLS": " ".join(design.macros),
        "POWER_GROUPS": str(folder / "groups.json"),
        "POWER_MACROS": str(folder / "macros.json"),
        "POWER_INSTANCES": str(folder / "instances.json"),
    })
    text = run_tool(HERE / "flat_timing.tcl", env, folder / "power.log", timeout)
    match = re.search(r"^POWER nets (\d+) matched (\d+) unmatched (\d+)$", text, re.M)
    if "POWER reported" not in text or not match:
        raise CannotRun(f"no power reported, see {folder / 'power.log'}")
    total, matched, unmatched = (int(value) for value in match.groups())
    if matched < 0.95 * total:
        raise CannotRun(f"{window}: activity for {matched} of {total} nets, see {folder / 'power.log'}")

    try:
        groups = json.loads((folder / "groups.json").read_text())
        macros = {entry["name"] for entry in json.loads((folder / "macros.json").read_text())}
        instances = json.loads((folder / "instances.json").read_text())
    except (OSError, ValueError, KeyError) as error:
        raise CannotRun(f"unreadable power report in {folder}: {error}")
    if len(macros) != design.macro_count:
        raise CannotRun(f"{len(macros)} macros in the power report, {design.macro_count} in the netlists")
    cells = [entry for entry in instances if entry["name"] not in macros]
    inside = design.instance + "/"
    result = {
        "window": window,
        "duration_ns": duration / 1000.0,
        "cells_mw": 1e3 * sum(entry["total"] for entry in cells),
        "partition_cells_mw": 1e3 * sum(entry["total"] for entry in cells if entry["name"].startswith(inside)),
        "macros_mw": 1e3 * sum(entry["total"] for entry in instances if entry["name"] in macros),
        "total_mw": 1e3 * groups["Total"]["total"],
        "groups_mw": {name: 1e3 * values["total"] for name, values in groups.items() if name != "Total"},
        "partition_clock_toggles": nets.get(f"{design.instance}/{design.clock}", (float("nan"),))[0],
    }
    if abs(result["cells_mw"] + result["macros_mw"] - result["total_mw"]) > 0.01 * result["total_mw"] + 1e-3:
        raise CannotRun(f"{window}: cells and macros do not add up to the total power, see {folder}")
    return result


def main():
    parser = argparse.ArgumentParser()
    add_design_options(parser, "typ")
    parser.add_argument("--top-synth")
    parser.add_argument("--sw-synth")
    parser.add_argument("--design", default="designs/dmc_top.json")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--max-ratio-pct", type=float, required=True)
    parser.add_argument("--sim-timeout", type=int, default=3600, help="seconds a simulation")
    parser.add_argument("--reuse", help="folder of an earlier run whose simulations are taken again")
    options = parser.parse_args()
    out = Path(options.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    try:
        description = json.loads(require(ROOT / options.design, "design description").read_text())
        bench = description["bench"]
        workload = next((entry for entry in bench["plusargs"] if "workload" in entry), None)
        if workload is None:
            raise CannotRun("the testbench has no workload run")
        plusargs = workload.split() + [f"+period_ns={description['clocks'][0]['period_ns']}"]

        design = Design(options, ["typ"])
        design.scope = f"{bench['top']}/dut"
        design.clock = description["clocks"][0]["port"]
        design.sdc = dict((mode["name"], mode["sdc"]) for mode in design.config["mode"])[options.mode]
        macros = kit_models(design.macros)
        netlists = [design.top_netlist, design.sw_netlist]
        design.macro_count = sum(len(re.findall(rf"^\s*{macro}\s", path.read_text(), re.M))
                                 for macro in design.macros for path in netlists)
        bench_files = [require(ROOT / name, "testbench file") for name in bench["files"]]
        rtl = [require(ROOT / name, "RTL file") for name in description["files"]]
        names = [f"{window}_{edge}_ns" for window in WINDOWS for edge in ("from", "to")]

        if options.reuse:
            earlier = Path(options.reuse)
            expected = figures(require(earlier / "rtl" / "sim.log", "earlier RTL run").read_text().splitlines())
            peak_saif = require(earlier / "peak" / "activity.saif", "earlier activity")
            idle_saif = require(earlier / "idle" / "activity.saif", "earlier activity")
            if require(earlier / "netlists.sha256", "earlier netlist digest").read_text() != digest(netlists):
                raise CannotRun(f"the activity in {earlier} is of other netlists")
        else:
            # windows from the RTL, which the netlist runs must repeat
            files = file_list(out / "rtl.f", macros, rtl + bench_files)
            lines, _ = simulate(out / "rtl", files, bench["top"], plusargs, 0, 10 ** 12, options.sim_timeout,
                                options.threads)
            expected = figures(lines)
            if not any(line.strip() == "BENCH PASS" for line in lines):
                raise CannotRun(f"the workload run on the RTL gave no BENCH PASS, see {out / 'rtl' / 'sim.log'}")
        missing = [name for name in names if name not in expected]
        if missing:
            raise CannotRun(f"the workload run prints no {', '.join(missing)}")
        window = {name: int(round(1000 * expected[name])) for name in names}
        print(f"peak window {expected['peak_from_ns']:.0f} to {expected['peak_to_ns']:.0f} ns, "
              f"idle window {expected['idle_from_ns']:.0f} to {expected['idle_to_ns']:.0f} ns", flush=True)

        if not options.reuse:
            (out / "netlists.sha256").unlink(missing_ok=True)
            files = file_list(out / "netlist.f", macros, netlists + bench_files)
            _, peak_saif = simulate(out / "peak", files, bench["top"], plusargs, window["peak_from_ns"],
                                    window["peak_to_ns"], options.sim_timeout, options.threads)
            lines, idle_saif = simulate(out / "idle", files, bench["top"], plusargs, window["idle_from_ns"],
                                        window["idle_to_ns"] + 1000, options.sim_timeout, options.threads)
            seen = figures(lines)
            if not any(line.strip() == "BENCH PASS" for line in lines):
                raise CannotRun(f"the workload run on the netlists gave no BENCH PASS, see {out / 'idle' / 'sim.log'}")
            moved = [name for name in names if seen.get(name) != expected[name]]
            if moved:
                raise CannotRun(f"the netlist run moved {', '.join(moved)} from the RTL run's")
            (out / "netlists.sha256").write_text(digest(netlists))

        edit = require(options.edit, "edit script") if options.edit else None
        results = {}
        for name, saif in (("peak", peak_saif), ("idle", idle_saif)):
            results[name] = power(design, name, saif, out, options.timeout, edit if name == "idle" else None)
            length = expected[f"{name}_to_ns"] - expected[f"{name}_from_ns"]
            if abs(results[name]["duration_ns"] - length) > 1.0:
                raise CannotRun(f"the {name} activity spans {results[name]['duration_ns']:.1f} ns, not {length:.1f} ns")
    except CannotRun as error:
        print(f"FAIL idle_power: cannot run: {error}")
        return 2

    for name, result in results.items():
        groups = ", ".join(f"{group.lower()} {value:.3f}" for group, value in result["groups_mw"].items() if value)
        print(f"{name}: standard cells {result['cells_mw']:.3f} mW (partition {result['partition_cells_mw']:.3f} mW), "
              f"macros {result['macros_mw']:.3f} mW; groups in mW: {groups}; "
              f"partition clock toggles {result['partition_clock_toggles']:.0f} in {result['duration_ns']:.0f} ns")
    (out / "summary.json").write_text(json.dumps(results, indent=2) + "\n")

    ratio = 100.0 * results["idle"]["cells_mw"] / results["peak"]["cells_mw"]
    failed = ratio > options.max_ratio_pct
    print(f"{'FAIL' if failed else 'PASS'} idle_power: standard cells {results['idle']['cells_mw']:.3f} mW idle "
          f"against {results['peak']['cells_mw']:.3f} mW at full load, {ratio:.1f}% (limit "
          f"{options.max_ratio_pct:g}%); partition clock toggles in the idle window "
          f"{results['idle']['partition_clock_toggles']:.0f}; {CORNERS['typ'][0]}, mode {options.mode}; "
          f"{design.source}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
