#!/usr/bin/env python3
"""Scan shift of a stitched netlist through every chain."""

import argparse
import json
import re
import sys
from pathlib import Path

import netlist
import xsim

PASSING = re.compile(r"sg13g2_(buf|dlygate|inv)\w*")
INVERTING = re.compile(r"sg13g2_inv\w*")
CLAMP = re.compile(r"sg13g2_and2_\d+")
LEVEL_CHAINS = {"dmc_top": 20, "dmc_sw": 12}
BENCH = xsim.ROOT / "tests" / "scan" / "shift_tb.sv"
SEARCH_DEPTH = 24


class ChainError(Exception):
    """A chain that is not stitched as a chain: a fault of the netlist."""


class Design:
    """Readers of every net, module by module, for tracing the chains."""

    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = dict(directions)
        for name, module in modules.items():
            self.directions[name] = dict(module.direction)
        self.readers = {}
        for name, module in modules.items():
            readers = {}
            for instance in module.instances:
                pins = self.directions.get(instance.cell)
                if pins is None:
                    raise xsim.CheckError(f"no model or netlist for {instance.cell} ({instance.name} in {name})")
                for pin, bits in instance.pins.items():
                    if pins.get(pin) != "output":
                        for position, bit in enumerate(bits):
                            readers.setdefault(bit, []).append((instance, pin, position))
            for left, right in module.aliases:
                readers.setdefault(right, []).append((None, left, 0))
            self.readers[name] = readers

    def targets(self, module, net, clamped):
        """Scan inputs and outputs that a net reaches through buffers and
        inverters, and through the clamps on the way out of a partition."""
        found = []
        pending = [(net, 0, 0)]
        seen = set()
        outputs = {bit for bit in module.port_bits("output") if bit.startswith("scan_out[")}
        while pending:
            current, inversions, depth = pending.pop()
            if current in seen or depth > SEARCH_DEPTH:
                continue
            seen.add(current)
            if current in outputs:
                found.append(("port", None, current, 0, inversions))
            for instance, pin, position in self.readers[module.name].get(current, []):
                if instance is None:
                    pending.append((pin, inversions, depth + 1))
                elif pin == "SCD":
                    found.append(("flop", instance, pin, position, inversions))
                elif instance.cell in self.modules and pin == "scan_in":
                    found.append(("partition", instance, pin, position, inversions))
                elif PASSING.fullmatch(instance.cell) or (clamped and CLAMP.fullmatch(instance.cell)):
                    flip = 1 if INVERTING.fullmatch(instance.cell) else 0
                    for out_pin, kind in self.directions[instance.cell].items():
                        if kind == "output":
                            pending += [(bit, inversions + flip, depth + 1) for bit in instance.pins.get(out_pin, [])]
        return found

    def trace(self, module, net, label):
        """The flip-flops of a chain in shift order, its inversions and the
        scan output where it leaves the module."""
        flops = []
        inversions = 0
        clamped = False
        while True:
            targets = self.targets(module, net, clamped)
            if not targets:
                raise ChainError(f"{label} ends at net {net} in {module.name}")
            if len(targets) > 1:
                names = ", ".join(pin if instance is None else f"{instance.name}.{pin}"
                                  for _, instance, pin, _, _ in targets[:4])
                raise ChainError(f"{label} forks at net {net} in {module.name} ({names})")
            kind, instance, pin, position, flips = targets[0]
            inversions += flips
            clamped = False
            if kind == "port":
                return flops, inversions, pin
            if kind == "flop":
                if instance.name in flops:
                    raise ChainError(f"{label} loops back to {instance.name}")
                flops.append(instance.name)
                output = "Q" if "Q" in instance.pins else "Q_N"
                inversions += output == "Q_N"
                net = instance.pins[output][0]
                continue
            width = len(instance.pins[pin])
            inner, inner_inversions, exit_bit = self.trace(
                self.modules[instance.cell], f"scan_in[{width - 1 - position}]", f"{label} in {instance.name}")
            flops += [f"{instance.name}.{name}" for name in inner]
            inversions += inner_inversions
            exits = instance.pins.get("scan_out", [])
            index = int(re.fullmatch(r"scan_out\[(\d+)\]", exit_bit).group(1))
            net = exits[len(exits) - 1 - index]
            clamped = True


def chain_reports(paths, search):
    """Flip-flops of each chain by module, from the layout's chain reports,
    each in a folder named after its module."""
    found = {}
    if not paths:
        paths = sorted(Path(search).glob("*/scan_chains.json"))
    for path in paths:
        path = Path(path)
        report = json.loads(path.read_text())
        found[path.parent.name] = {chain["index"]: chain["flops"] for chain in report["chains"]}
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="stitched netlists: the level's, then its partition's")
    parser.add_argument("--top", required=True, choices=sorted(LEVEL_CHAINS))
    parser.add_argument("--chains", nargs="*", default=[], help="chain reports (default: those under --search)")
    parser.add_argument("--search", default="build/pnr", help="folder of one folder a module with its chain report")
    parser.add_argument("--out", default=None)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds")
    options = parser.parse_args()

    label = options.top
    try:
        out = Path(options.out or f"build/checks/scan/{options.top}").resolve()
        out.mkdir(parents=True, exist_ok=True)
        design_files = xsim.require([Path(name).resolve() for name in options.netlists])
        cells = xsim.cell_models()
        srams = xsim.sram_models()
        modules = netlist.read(design_files)
        if options.top not in modules:
            raise xsim.CheckError(f"no module {options.top} in the netlists")
        design = Design(modules, netlist.cell_directions(cells + srams))
        reports = {name: chains for name, chains in chain_reports(options.chains, options.search).items()
                   if name in modules}

        # each chain as stitched, against the report of its module
        lengths = {}
        inverted = {}
        notes = []
        faults = []
        for index in range(LEVEL_CHAINS[options.top]):
            flops, inversions, exit_bit = design.trace(modules[options.top], f"scan_in[{index}]", f"chain {index}")
            if exit_bit != f"scan_out[{index}]":
                raise ChainError(f"chain {index} leaves at {exit_bit}")
            lengths[index] = len(flops)
            inverted[index] = inversions % 2 == 1
            note = f"chain {index}: {len(flops)} flip-flops"
            if flops:
                note += f", first {flops[0]}, last {flops[-1]}"
            owners = [name for name, chains in reports.items() if index in chains]
            listed = [flop for owner in owners for flop in reports[owner][index]]
            if owners and len(listed) != len(flops):
                faults.append(f"chain {index}: the chain report of {' and '.join(owners)} lists {len(listed)} "
                              f"flip-flops, the netlist holds {len(flops)}")
            elif owners:
                local = [re.sub(r"^u_\w+\.", "", flop) if options.top not in owners else flop for flop in flops]
                note += ", as reported" if local == listed else ", in another order than reported"
            notes.append(note + (", inverted" if inverted[index] else ""))
            if not flops:
                faults.append(f"chain {index} holds no flip-flop")
        (out / "chains.txt").write_text("\n".join(notes + faults) + "\n")
        if faults:
            raise ChainError(faults[0] + (f" (and {len(faults) - 1} more)" if len(faults) > 1 else ""))

        partition = options.top == "dmc_sw"
        lane_count = xsim.lanes(design_files, options.top, "in_data" if partition else "pix_i_data")
        defines = ["FUNCTIONAL", f"CHECK_LANES={lane_count}"] + (["PARTITION"] if partition else [])
        files = xsim.file_list(out, design_files + [BENCH], libraries=cells + srams, defines=defines)
        plusargs = [f"+length{index}={length}" for index, length in lengths.items()]
        plusargs += [f"+invert{index}" for index, flag in inverted.items() if flag]
        code, lines = xsim.simulate(out, files, "shift_tb", plusargs, options.timeout)
        passed, text = xsim.result(lines, code, out / "sim.log")
        if passed:
            reported = sum(1 for index in lengths if any(index in chains for chains in reports.values()))
            text += ", lengths traced in the netlist" + (
                f" and equal to the chain reports for {reported} chains" if reported else ", no chain report")
    except ChainError as error:
        passed, text = False, str(error)
    except (xsim.CheckError, netlist.NetlistError, OSError, ValueError, KeyError) as error:
        passed, text = False, f"cannot run: {error}"
    return xsim.verdict("scan_shift", passed, f"{label}: {text}")


if __name__ == "__main__":
    sys.exit(main())
