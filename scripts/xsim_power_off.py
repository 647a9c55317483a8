#!/usr/bin/env python3
"""Four-state runs of the testbench on the RTL of a design file, with every
output of the switched partition unknown while its supply is off."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import netlist
import xsim

TOP = "dmc_top"
PARTITION = "dmc_sw"
# the runs that switch the domain off by command
RUNS = ["+test=power", "+test=resets", "+test=resets +seed=3", "+test=review"]
BENCH = xsim.BENCH_DIR / "power_off.sv"
KIT_REGISTERS = {
    re.compile(r"sg13g2_s?df\w*"): "Q",
    re.compile(r"sg13g2_dl[hl]\w*"): "Q",
    # a clock gate's state is its latch
    re.compile(r"sg13g2_s?lgcp_\d+"): "int_fwire_int_GATE",
}
MACRO = re.compile(r"RM_IHPSG13_\w+")
KIT_CELL = re.compile(r"sg13g2_\w+|RM_IHPSG13_\w+")
LISTED = 20


def source_text(path):
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def closing(text, start):
    """Index just past the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise xsim.CheckError("unbalanced parentheses in the RTL")


def split_top(text):
    """Splits a port or connection list at its outer commas."""
    parts = []
    depth = 0
    current = ""
    for char in text:
        depth += char in "([{"
        depth -= char in ")]}"
        if char == "," and depth == 0:
            parts.append(current.strip())
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current.strip())
    return parts


class RtlModule:
    def __init__(self, name, text):
        self.name = name
        position = re.match(r"\s*", text).end()
        if text.startswith("#", position):
            position = closing(text, text.index("(", position))
        ports = ""
        rest = text[position:].lstrip()
        if rest.startswith("("):
            start = text.index("(", position)
            end = closing(text, start)
            ports = text[start + 1:end - 1]
            position = end
        self.body = text[text.index(";", position) + 1:]
        self.outputs = []
        direction = None
        for entry in split_top(ports):
            word = re.match(r"(input|output|inout)\b", entry)
            if word:
                direction = word.group(1)
            names = re.findall(r"([A-Za-z_]\w*)\s*(?:\[[^\]]*\]\s*)*$", entry)
            if direction == "output" and names:
                self.outputs.append(names[0])

    def instances(self, known):
        """(cell, instance name, connection text) of every instance whose
        cell is a module of the design or a kit cell."""
        found = []
        for match in re.finditer(r"\b([A-Za-z_]\w*)\s*(?=[#A-Za-z_])", self.body):
            cell = match.group(1)
            if cell not in known and not KIT_CELL.fullmatch(cell):
                continue
            position = match.end()
            if self.body.startswith("#", position):
                position = closing(self.body, self.body.index("(", position))
            name = re.match(r"\s*([A-Za-z_]\w*)\s*\(", self.body[position:])
            if not name:
                continue
            start = position + name.end() - 1
            found.append((cell, name.group(1), self.body[start + 1:closing(self.body, start) - 1]))
        return found


def read_modules(paths):
    modules = {}
    for path in paths:
        for match in re.finditer(r"\bmodule\s+([A-Za-z_]\w*)(.*?)\bendmodule\b", source_text(path), re.S):
            modules[match.group(1)] = RtlModule(match.group(1), match.group(2))
    return modules


def replace_file(files, replacement):
    """Swaps the design file that defines the module of the faulty copy, or
    that has its file name."""
    defined = set(read_modules([replacement]))
    if not defined:
        raise xsim.CheckError(f"no module in {replacement}")
    for index, path in enumerate(files):
        if defined & set(read_modules([path])) or path.name == replacement.name:
            return files[:index] + [replacement] + files[index + 1:], path
    raise xsim.CheckError(f"no file of the design defines {', '.join(sorted(defined))}")


def partition(modules):
    """The partition's instance in the top and its connection text."""
    if TOP not in modules or PARTITION not in modules:
        raise xsim.CheckError(f"the design has no module {TOP} or {PARTITION}")
    found = [(name, ports) for cell, name, ports in modules[TOP].instances(modules) if cell == PARTITION]
    if len(found) != 1:
        raise xsim.CheckError(f"{TOP} holds {len(found)} instances of {PARTITION}, not one")
    return found[0]


def elaborate(out, files, defines, include_dirs):
    """The flattened top as Yosys elaborates it, with the kit's cells and
    macros as black boxes."""
    ref = xsim.kit_ref()
    libraries = [ref / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"]
    libraries += [ref / "sg13g2_sram" / "lib" / f"{model.stem}_typ_1p20V_25C.lib"
                  for model in xsim.sram_models() if re.search(r"_\d+x\d+_", model.stem)]
    xsim.require(libraries)
    options = [f"-D {name}" for name in defines] + [f"-I {folder}" for folder in include_dirs]
    script = out / "elaborate.ys"
    design = out / "elaborated.json"
    script.write_text(
        "read_liberty -lib " + " ".join(str(path) for path in libraries) + "\n"
        f"read_slang -j {os.environ.get('CHECK_THREADS', '4')} --top {TOP} "
        + " ".join(options + [str(path) for path in files]) + "\n"
        f"hierarchy -top {TOP}\nproc\nwrite_json {design}\n")
    log = out / "elaborate.log"
    command = [os.environ.get("YOSYS", "yosys"), "-q", "-l", str(log), "-s", str(script)]
    try:
        done = subprocess.run(command, cwd=out, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise xsim.CheckError(f"cannot elaborate the RTL: {error}")
    if done.returncode != 0 or not design.is_file():
        text = log.read_text(errors="replace") if log.is_file() else done.stderr
        errors = re.findall(r"^.*\berror:.*$", text, re.M) or re.findall(r"^ERROR:.*$", text, re.M)
        raise xsim.CheckError(f"elaboration failed: {errors[0].strip() if errors else done.returncode} ({log})")
    modules = json.loads(design.read_text())["modules"]
    if TOP not in modules:
        raise xsim.CheckError(f"no {TOP} in the elaborated design ({design})")
    return modules


def hierarchical(name, attributes):
    return ".".join(attributes["hdlname"].split()) if "hdlname" in attributes else name


def always_on(modules, instance, directions):
    """Every register of the elaborated top outside the partition, with the
    kit cells that hold state and the macros' input pins. Each entry is
    (kind, path below the top, width or None for the simulator's own)."""
    top = modules[TOP]

    # A storage cell's Q goes to the variable it was written to. Where a bit
    # has more than one name, the deepest one is taken, so that a port does
    # not count its register twice.
    owners = {}
    for name, net in top["netnames"].items():
        if not net["hide_name"]:
            path = hierarchical(name, net["attributes"])
            for bit in net["bits"]:
                owners.setdefault(bit, []).append((-path.count("."), path))
    registers = set()
    for name, cell in top["cells"].items():
        if not cell["type"].startswith("$") or "Q" not in cell["connections"]:
            continue
        for bit in cell["connections"]["Q"]:
            if isinstance(bit, str):
                continue
            if bit not in owners:
                source = cell["attributes"].get("src", name)
                raise xsim.CheckError(f"a {cell['type']} at {source} drives no named variable")
            registers.add(min(owners[bit])[1])
    for name, memory in top.get("memories", {}).items():
        registers.add(hierarchical(name, memory["attributes"]))
    found = [("register", path, None) for path in sorted(registers) if path.split(".")[0] != instance]

    # kit cells and macros, which the elaboration keeps as black boxes
    for name, cell in sorted(top["cells"].items()):
        kind = cell["type"]
        path = hierarchical(name, cell["attributes"])
        if kind.startswith("$") or path.split(".")[0] == instance:
            continue
        if not KIT_CELL.fullmatch(kind):
            raise xsim.CheckError(f"{path} of {kind} was not flattened")
        for pattern, pin in KIT_REGISTERS.items():
            if pattern.fullmatch(kind):
                found.append(("register", f"{path}.{pin}", 1))
        if MACRO.fullmatch(kind):
            if kind not in directions:
                raise xsim.CheckError(f"no model of {kind}")
            found += [("macro", f"{path}.{pin}", None) for pin, way in directions[kind].items() if way == "input"]
    return found


def boundary_nets(modules, ports):
    """The nets of the top that the partition's outputs drive."""
    connections = {}
    for entry in split_top(ports):
        match = re.fullmatch(r"\.\s*(\w+)\s*\((.*)\)", entry, re.S)
        if match:
            connections[match.group(1)] = match.group(2).strip()
    nets = []
    for port in modules[PARTITION].outputs:
        net = connections.get(port, "")
        if not re.fullmatch(r"[A-Za-z_]\w*", net):
            raise xsim.CheckError(f"output {port} of {PARTITION} drives '{net}', not a net of its own")
        nets.append(net)
    if not nets:
        raise xsim.CheckError(f"no outputs found on {PARTITION}")
    return nets


def boundary_file(path, instance, nets, source):
    lines = [f"// made by scripts/xsim_power_off.py from {source}",
             f'localparam string PARTITION = "{instance}";', "", "task automatic switch_off();"]
    lines += [f"  force {TOP}.{net} = 'x;" for net in nets]
    lines += ["endtask", "", "task automatic switch_on();"]
    lines += [f"  release {TOP}.{net};" for net in nets]
    lines += ["endtask", "", "function automatic string forced_known();", '  string names = "";']
    lines += [f'  if ({TOP}.{net} !== \'x) names = {{names, " {net}"}};' for net in nets]
    lines += ["  return names;", "endfunction"]
    Path(path).write_text("\n".join(lines) + "\n")


def watch(kind, module, name, reference, width=None, label=None):
    label = label or re.sub(r"\W", "_", name)
    size = width if width is not None else f"$bits({reference})"
    value = reference if width is not None else f"{{>>{{{reference}}}}}"
    return (f'bind {module} power_off_unknown #(.KIND("{kind}"), .NAME("{name}"), .WIDTH({size})) '
            f"u_power_off_{kind}_{label} (.value({value}));")


def watch_file(path, outputs, signals, source):
    lines = [f"// made by scripts/xsim_power_off.py from {source}"]
    counts = {"register": 0, "macro": 0, "output": 0}
    for port in outputs:
        lines.append(watch("output", TOP, port, port))
        counts["output"] += 1

    # everything is bound into the top and reached by its path from there
    labels = set()
    for kind, name, width in signals:
        label = re.sub(r"\W", "_", name)
        while label in labels:
            label += "_"
        labels.add(label)
        lines.append(watch(kind, TOP, name, name, width, label))
        counts[kind] += 1
    Path(path).write_text("\n".join(lines) + "\n")
    return counts


def listed(value):
    if value is None:
        return []
    return value if isinstance(value, list) else [value]


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def read_run(lines):
    found = {"WATCH": [], "UNKNOWN": [], "NEVER": [], "KNOWN": [], "POWER_OFF": []}
    for line in lines:
        words = line.split(None, 1)
        if words and words[0] in found:
            found[words[0]].append(words[1] if len(words) > 1 else "")
    return found


def bench_verdict(lines, code):
    failures = [line.strip() for line in lines if re.search(r"\bBENCH FAIL\b", line)]
    if failures:
        return failures[0]
    texts = [line.strip() for line in lines if line.strip()]
    if code != 0 or not texts or "BENCH PASS" not in texts:
        return f"no BENCH PASS, exit code {code}"
    return None


def summary(results, counts, nets, out):
    unknown = []
    parts = []
    faults = []
    report = []
    for run, seconds, code, lines, found in results:
        name = run_name(run)
        windows = next(item for item in found["POWER_OFF"] if item.startswith("windows")).split()
        window_count, samples, off_samples = int(windows[1]), int(windows[3]), int(windows[5])
        watched = {}
        bits = {}
        for item in found["WATCH"]:
            kind, _, width = item.split()
            watched[kind] = watched.get(kind, 0) + 1
            bits[kind] = bits.get(kind, 0) + int(width)
        for item in found["UNKNOWN"]:
            kind, signal, bit, when = item.split()
            unknown.append((float(when), name, kind, f"{signal}[{bit}]"))
        bench = bench_verdict(lines, code)
        if found["KNOWN"]:
            faults.append(f"{name}: forced nets known with the domain off, {found['KNOWN'][0]} ns")
        if bench:
            faults.append(f"{name}: {bench}")
        elif window_count < 2:
            faults.append(f"{name}: pwr_sw_en never fell")
        report.append(f"{name}: {window_count} windows, {off_samples} of {samples} samples with the domain off, "
                      f"{seconds:.0f} s, " + ("testbench passed" if not bench else bench))
        report.append(f"  watched: {watched.get('register', 0)} registers ({bits.get('register', 0)} bits), "
                      f"{watched.get('macro', 0)} macro pins ({bits.get('macro', 0)} bits), "
                      f"{watched.get('output', 0)} outputs ({bits.get('output', 0)} bits)")
        report += [f"  never loaded: {item}" for item in found["NEVER"]]
        parts.append(f"{name} {window_count} windows, {seconds:.0f} s")

    unknown.sort()
    (out / "unknown.txt").write_text("".join(f"{when:.1f} ns  {run}  {kind}  {signal}\n"
                                             for when, run, kind, signal in unknown))
    (out / "runs.txt").write_text(f"forced: {', '.join(nets)}\n"
                                  f"bound: {counts['register']} registers, {counts['macro']} macro pins, "
                                  f"{counts['output']} outputs\n" + "\n".join(report) + "\n")
    for when, run, kind, signal in unknown[:LISTED]:
        print(f"  unknown {kind} {signal} from {when:.1f} ns ({run})", file=sys.stderr)
    if len(unknown) > LISTED:
        print(f"  and {len(unknown) - LISTED} more in {out / 'unknown.txt'}", file=sys.stderr)
    for fault in faults:
        print(f"  {fault}", file=sys.stderr)

    text = []
    if unknown:
        when, run, kind, signal = unknown[0]
        text.append(f"{len(unknown)} unknown after the resets, first {kind} {signal} at {when:.1f} ns in {run}")
    else:
        text.append("nothing unknown after the resets")
    if faults:
        text.append(f"{len(faults)} run fault{'s' if len(faults) > 1 else ''}, first {faults[0]}")
    text.append(f"{watched.get('register', 0)} registers, {watched.get('macro', 0)} macro pins and "
                f"{watched.get('output', 0)} outputs watched")
    text.append("; ".join(parts))
    return not unknown and not faults, "; ".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="designs/dmc_top.json", help="design file of the RTL and testbench")
    parser.add_argument("--out", default="build/checks/power_off")
    parser.add_argument("--replace", help="faulty copy of one RTL file, found by its module or file name")
    parser.add_argument("--run", action="append", help="plusargs of one run of the design file (default: "
                        + ", ".join(RUNS) + ")")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run")
    options = parser.parse_args()

    label = options.design
    try:
        out = Path(options.out).resolve()
        out.mkdir(parents=True, exist_ok=True)
        design_path = xsim.ROOT / options.design
        xsim.require([design_path, BENCH])
        description = json.loads(design_path.read_text())
        files = xsim.rtl_files(design_path)
        if options.replace:
            replacement = xsim.require([Path(options.replace).resolve()])[0]
            files, replaced = replace_file(files, replacement)
            label += f" with {replaced.name} replaced by {replacement.name}"

        bench = description.get("bench") or {}
        if not bench.get("top") or not bench.get("files"):
            raise xsim.CheckError(f"{options.design} names no testbench")
        bench_files = xsim.require([xsim.ROOT / name for name in listed(bench["files"])])
        runs = options.run or RUNS
        missing = [run for run in runs if run not in listed(bench.get("plusargs"))]
        if missing:
            raise xsim.CheckError(f"{options.design} has no run {missing[0]}")
        period = description["clocks"][0]["period_ns"]

        modules = read_modules(files)
        instance, ports = partition(modules)
        nets = boundary_nets(modules, ports)
        srams = xsim.sram_models()
        directions = netlist.cell_directions(srams)
        rtl_defines = listed(description.get("defines"))
        rtl_include_dirs = [xsim.ROOT / name for name in listed(description.get("inc"))]
        signals = always_on(elaborate(out, files, rtl_defines, rtl_include_dirs), instance, directions)
        boundary_file(out / "power_off_boundary.svh", instance, nets, options.design)
        counts = watch_file(out / "power_off_watch.svh", modules[TOP].outputs, signals, options.design)

        defines = rtl_defines + listed(bench.get("defines"))
        include_dirs = rtl_include_dirs + [xsim.ROOT / name for name in listed(bench.get("inc"))]
        file_list = xsim.file_list(out, files + bench_files + [BENCH], libraries=xsim.cell_models() + srams,
                                   include_dirs=include_dirs + [out], defines=defines)

        results = []
        for run in runs:
            folder = out / run_name(run)
            folder.mkdir(parents=True, exist_ok=True)
            started = time.monotonic()
            code, lines = xsim.simulate(folder, file_list, bench["top"], [*run.split(), f"+period_ns={period}"],
                                        options.timeout, seed=options.seed)
            seconds = time.monotonic() - started
            found = read_run(lines)
            if not found["WATCH"] or not any(item.startswith("windows") for item in found["POWER_OFF"]):
                raise xsim.CheckError(f"run {run} ended without the power-off results, exit code {code} "
                                      f"({folder / 'sim.log'})")
            results.append((run, seconds, code, lines, found))
        passed, text = summary(results, counts, nets, out)
    except (xsim.CheckError, OSError, KeyError, ValueError) as error:
        passed, text = False, f"cannot run: {error}"
    return xsim.verdict("xsim_power_off", passed, f"{label}: {text}")


if __name__ == "__main__":
    sys.exit(main())
