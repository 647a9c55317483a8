#!/usr/bin/env python3
"""Four-state runs of the testbench on the RTL of a design file, with every
output of the switched partition unknown while its supply is off."""

import argparse
import json
import re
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

    def registers(self):
        """Every variable given a nonblocking assignment in a clocked block."""
        names = []
        for match in re.finditer(r"\balways(_ff|_latch)?\b", self.body):
            position = match.end()
            event = re.match(r"\s*@\s*", self.body[position:])
            if event:
                position += event.end()
                if self.body.startswith("(", position):
                    position = closing(self.body, position)
                else:
                    position += re.match(r"\*|\w+", self.body[position:]).end()
            if match.group(1) is None and not re.search(r"\b(pos|neg)edge\b", self.body[match.end():position]):
                continue
            block = statement(self.body, position)
            lhs = r"(?:^|[;:)]|\bbegin\b|\belse\b|\bend\b)\s*([A-Za-z_]\w*)\s*(?:\[[^\]]*\]\s*)*<="
            for name in re.findall(lhs, block):
                if name not in names:
                    names.append(name)
        return names


def statement(text, position):
    """The text of one procedural statement, with its nested blocks and
    else branches."""
    depth = 0
    for match in re.finditer(r"\b(begin|case[xz]?|fork|end|endcase|join\w*)\b|;", text[position:]):
        word = match.group(1)
        if word in ("begin", "case", "casex", "casez", "fork"):
            depth += 1
        elif word is not None:
            depth -= 1
        end = position + match.end()
        if depth == 0 and (word is not None or match.group(0) == ";"):
            if not re.match(r"\s*else\b", text[end:]):
                return text[position:end]
    raise xsim.CheckError("a clocked block without an end")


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


def always_on(modules):
    """Module types below the top outside the partition, and the partition's
    instance in the top."""
    if TOP not in modules or PARTITION not in modules:
        raise xsim.CheckError(f"the design has no module {TOP} or {PARTITION}")
    partition = [(name, ports) for cell, name, ports in modules[TOP].instances(modules) if cell == PARTITION]
    if len(partition) != 1:
        raise xsim.CheckError(f"{TOP} holds {len(partition)} instances of {PARTITION}, not one")
    types = []
    pending = [TOP]
    while pending:
        name = pending.pop(0)
        if name in types:
            continue
        types.append(name)
        for cell, _, _ in modules[name].instances(modules):
            if cell in modules and cell != PARTITION:
                pending.append(cell)
    return types, partition[0]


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


def watch(kind, module, name, reference, width=None):
    label = re.sub(r"\W", "_", name)
    size = width if width is not None else f"$bits({reference})"
    value = reference if width is not None else f"{{>>{{{reference}}}}}"
    return (f'bind {module} power_off_unknown #(.KIND("{kind}"), .NAME("{name}"), .WIDTH({size})) '
            f"u_power_off_{kind}_{label} (.value({value}));")


def watch_file(path, modules, types, directions, source):
    lines = [f"// made by scripts/xsim_power_off.py from {source}"]
    counts = {"register": 0, "macro": 0, "output": 0}
    for port in modules[TOP].outputs:
        lines.append(watch("output", TOP, port, port))
        counts["output"] += 1
    for name in types:
        module = modules[name]
        for register in module.registers():
            lines.append(watch("register", name, register, register))
            counts["register"] += 1
        for cell, instance, _ in module.instances(modules):
            for pattern, pin in KIT_REGISTERS.items():
                if pattern.fullmatch(cell):
                    lines.append(watch("register", name, f"{instance}.{pin}", f"{instance}.{pin}", 1))
                    counts["register"] += 1
            if MACRO.fullmatch(cell):
                if cell not in directions:
                    raise xsim.CheckError(f"no model of {cell}")
                for pin, kind in directions[cell].items():
                    if kind == "input":
                        lines.append(watch("macro", name, f"{instance}.{pin}", f"{instance}.{pin}"))
                        counts["macro"] += 1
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
        types, (instance, ports) = always_on(modules)
        nets = boundary_nets(modules, ports)
        srams = xsim.sram_models()
        directions = netlist.cell_directions(srams)
        boundary_file(out / "power_off_boundary.svh", instance, nets, options.design)
        counts = watch_file(out / "power_off_watch.svh", modules, types, directions, options.design)

        defines = listed(description.get("defines")) + listed(bench.get("defines"))
        include_dirs = [xsim.ROOT / name for name in listed(description.get("inc")) + listed(bench.get("inc"))]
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
