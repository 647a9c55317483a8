#!/usr/bin/env python3
"""Functional patch of a routed level, from the synthesized netlists of the
released RTL and of the changed RTL.

Registers, clock gates and macros are matched by instance name. A register
that only the new netlist holds, or whose fan-in cone reads a register that
the change added or removed, takes its whole cone from the new netlist;
registers that only the released netlist holds are removed. The layout script resolves each cone's inputs by
register, macro or port name on the routed database, so gate and net names of
the two netlists never need to match.

The output is a Tcl file of lists for the layout's patch stage and a summary.
"""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

KIT_MODELS = [
    "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
]


def sequential(cell, pins):
    """Flip-flops, clock gates and macros: their outputs start cones."""
    return "CLK" in pins or cell.startswith("RM_IHPSG13")


class Design:
    def __init__(self, path, top, directions):
        modules = netlist.read([path])
        if top not in modules:
            raise SystemExit(f"eco patch: {path} has no module {top}")
        self.module = modules[top]
        self.directions = directions
        self.drivers, self.readers = netlist.connections(self.module, directions)
        self.instances = {instance.name: instance for instance in self.module.instances}
        self.sequential = {name for name, instance in self.instances.items()
                           if sequential(instance.cell, directions.get(instance.cell, {}))}
        self.inputs = set(self.module.port_bits("input"))
        self.outputs = set(self.module.port_bits("output"))
        self.signatures = {}

    def rename(self, mapping):
        for name, new_name in mapping.items():
            self.instances[name].name = new_name
        self.instances = {instance.name: instance for instance in self.module.instances}
        self.sequential = {mapping.get(name, name) for name in self.sequential}

    def gates(self):
        """Clock gates, each with the names of the cells that its gated clock
        reaches directly."""
        found = {}
        for name in self.sequential:
            instance = self.instances[name]
            if "GCLK" not in instance.pins:
                continue
            net = self.resolve(instance.pins["GCLK"][0])
            loads = {reader.name for reader, pin, _ in self.readers.get(net, []) if reader is not None}
            found[name] = frozenset(loads)
        return found

    def pins_in(self, instance):
        pins = self.directions.get(instance.cell, {})
        return sorted(pin for pin in instance.pins if pins.get(pin) != "output")

    def source(self, net):
        """What drives a net bit: ('const', value), ('port', bit),
        ('seq', instance, pin, position), ('cell', instance) or ('open',)."""
        seen = set()
        while True:
            if net.startswith("1'b"):
                return ("const", net[-1])
            if net in self.inputs:
                return ("port", net)
            driver = self.drivers.get(net)
            if driver is None:
                return ("open", net)
            instance, pin, position = driver
            if instance is None:
                if net in seen:
                    return ("open", net)
                seen.add(net)
                net = pin
                continue
            if instance.name in self.sequential:
                return ("seq", instance.name, pin, position)
            return ("cell", instance)

    def reads(self, net, names):
        """Whether the cone of a net reads an output of one of the named
        sequential instances."""
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            kind = self.source(current)
            if kind[0] == "seq" and kind[1] in names:
                return True
            if kind[0] == "cell":
                instance = kind[1]
                stack += [bit for pin in self.pins_in(instance) for bit in instance.pins[pin]]
        return False

    def resolve(self, net):
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None or driver[0] is not None:
                return net
            net = driver[1]
        return net

    def endpoints(self):
        """Every input pin bit of a sequential instance, and every output
        port bit."""
        found = []
        for name in sorted(self.sequential):
            instance = self.instances[name]
            for pin in self.pins_in(instance):
                for position, bit in enumerate(instance.pins[pin]):
                    found.append(((name, pin, position), bit))
        for bit in sorted(self.outputs):
            found.append((("port", bit, 0), bit))
        return found


def tcl_word(text):
    return "{" + text + "}" if text and all(c not in text for c in "{}") else '"' + text.replace('"', '\\"') + '"'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--released", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--changed", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--pdk-root", default="/opt/pdk")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--chains", help="scan chains of the released layout, as its stitch wrote them")
    args = parser.parse_args()

    directions = netlist.cell_directions([Path(args.pdk_root) / path for path in KIT_MODELS])
    released = Design(args.released, args.top, directions)
    changed = Design(args.changed, args.top, directions)

    # Synthesis numbers its clock gates in order, so a new gate renames the
    # ones after it: a gate takes the released name of the gate that drives
    # the same registers.
    released_gates = {loads: name for name, loads in released.gates().items()}
    renames = {}
    unmatched = []
    for name, loads in sorted(changed.gates().items()):
        if loads in released_gates:
            if released_gates[loads] != name:
                renames[name] = released_gates[loads]
        else:
            unmatched.append(name)
    for index, name in enumerate(unmatched):
        renames[name] = f"{args.prefix}clockgate_{index}"
    changed.rename(renames)
    removed = sorted(released.sequential - changed.sequential)
    added = sorted(changed.sequential - released.sequential)
    # A kept register changes where its cone reads a register that the
    # change added or removed; equivalence with the changed netlist proves
    # every other register unchanged.
    old_reads = {end for end, bit in released.endpoints() if released.reads(bit, set(removed))}
    new_reads = {end for end, bit in changed.endpoints() if changed.reads(bit, set(added))}
    differing = sorted(end for end in old_reads | new_reads if end[0] not in removed and end[0] not in added)
    for end in differing:
        if end[0] == "port":
            raise SystemExit(f"eco patch: the cone of output {end[1]} changed; the patch stage handles registers only")
    for name in added:
        cell = changed.instances[name].cell
        pins = directions.get(cell, {})
        if cell.startswith("RM_IHPSG13") or "CLK" not in pins or ("Q" not in pins and "GCLK" not in pins):
            raise SystemExit(f"eco patch: new {cell} {name} is neither a flip-flop nor a clock gate")

    # cones to copy: every input of an added register, and each input that
    # differs on a kept one
    ends = [(name, pin, position) for name in added
            for pin in changed.pins_in(changed.instances[name])
            for position in range(len(changed.instances[name].pins[pin]))]
    ends += [end for end in differing if end[0] in released.sequential]
    cells = {}
    nets = {}
    pending = []
    added_names = set(added)
    added_q = {}
    # a new register's output keeps its name from the RTL, and any other
    # output gets one of its own, since synthesis numbers its nets afresh and
    # the released layout holds nets of the same numbers
    for name in added:
        output = "Q" if "Q" in changed.instances[name].pins else "GCLK"
        q_net = changed.resolve(changed.instances[name].pins[output][0])
        nets[q_net] = q_net if output == "Q" and not re.fullmatch(r"_\d+_", q_net) else f"{name}_{output.lower()}"
        added_q[name] = nets[q_net]

    def reference(net):
        kind = changed.source(net)
        if kind[0] == "const":
            return ["const", kind[1]]
        if kind[0] == "port":
            return ["port", kind[1]]
        if kind[0] == "open":
            raise SystemExit(f"eco patch: net {net} of the changed netlist has no driver")
        if kind[0] == "seq" and kind[1] in added_names:
            return ["net", added_q[kind[1]]]
        if kind[0] == "seq":
            return ["seq", kind[1], kind[2]]
        if kind[1].cell.startswith("sg13g2_tie"):
            return ["const", "1" if "tiehi" in kind[1].cell else "0"]
        resolved = changed.resolve(net)
        if resolved not in nets:
            nets[resolved] = f"{args.prefix}net_{len(nets)}"
            pending.append(kind[1])
        return ["net", nets[resolved]]

    connections = []
    for name, pin, position in ends:
        bit = changed.instances[name].pins[pin][position]
        connections.append([name, pin, reference(bit)])
    while pending:
        instance = pending.pop()
        if instance.name in cells:
            continue
        pins = []
        for pin, bits in sorted(instance.pins.items()):
            if len(bits) != 1:
                raise SystemExit(f"eco patch: pin {pin} of {instance.name} has {len(bits)} bits")
            if directions[instance.cell].get(pin) == "output":
                resolved = changed.resolve(bits[0])
                if resolved not in nets:
                    nets[resolved] = f"{args.prefix}net_{len(nets)}"
                pins.append([pin, ["net", nets[resolved]]])
            else:
                pins.append([pin, reference(bits[0])])
        cells[instance.name] = [f"{args.prefix}cell_{len(cells)}", instance.cell, pins]

    new_registers = []
    new_gates = []
    for name in added:
        instance = changed.instances[name]
        target = new_gates if "GCLK" in instance.pins else new_registers
        target.append([name, instance.cell, added_q[name]])

    with open(args.tcl, "w") as out:
        out.write("# generated by scripts/eco_patch.py from\n")
        out.write(f"#   {args.released}\n#   {args.changed}\n")
        out.write("set eco_removed_registers {\n")
        for name in removed:
            out.write(f"  {tcl_word(name)}\n")
        out.write("}\nset eco_added_registers {\n")
        for name, cell, q_net in new_registers:
            out.write(f"  {{{tcl_word(name)} {cell} {tcl_word(q_net)}}}\n")
        out.write("}\nset eco_added_gates {\n")
        for name, cell, net in new_gates:
            out.write(f"  {{{tcl_word(name)} {cell} {tcl_word(net)}}}\n")
        out.write("}\nset eco_cells {\n")
        for name, (new_name, cell, pins) in sorted(cells.items(), key=lambda item: item[1][0]):
            words = " ".join(f"{{{pin} {{{' '.join(tcl_word(part) for part in ref)}}}}}" for pin, ref in pins)
            out.write(f"  {{{new_name} {cell} {{{words}}}}}\n")
        out.write("}\nset eco_connections {\n")
        for name, pin, ref in connections:
            out.write(f"  {{{tcl_word(name)} {pin} {{{' '.join(tcl_word(part) for part in ref)}}}}}\n")
        out.write("}\n")
        if args.chains:
            chains = json.loads(Path(args.chains).read_text())
            out.write(f"set eco_scan {{{tcl_word(chains['domain'])} {tcl_word(chains['cell'])}}}\n")
            out.write("set eco_chains {\n")
            for chain in chains["chains"]:
                flops = " ".join(tcl_word(name) for name in chain["flops"])
                out.write(f"  {{{chain['index']} {tcl_word(chain['clock'])} {tcl_word(chain['scan_in'])} "
                          f"{tcl_word(chain['scan_out'])} {{{flops}}}}}\n")
            out.write("}\n")

    summary = {
        "removed_registers": removed,
        "added_registers": [name for name, _, _ in new_registers],
        "added_clock_gates": [name for name, _, _ in new_gates],
        "renamed_clock_gates": renames,
        "changed_inputs": [f"{name}/{pin}" for name, pin, _ in differing if name in released.sequential],
        "cells": len(cells),
        "nets": len(nets),
        "cell_types": {},
    }
    for _, cell, _ in cells.values():
        summary["cell_types"][cell] = summary["cell_types"].get(cell, 0) + 1
    Path(args.summary).write_text(json.dumps(summary, indent=1) + "\n")
    changed_registers = sorted({name for name, _, _ in differing if name in released.sequential})
    print(f"eco patch: {len(removed)} registers removed, {len(new_registers)} added, {len(changed_registers)} changed, "
          f"{len(new_gates)} clock gates added and {len(renames) - len(new_gates)} renamed, {len(cells)} cells in the copied cones")


if __name__ == "__main__":
    main()
