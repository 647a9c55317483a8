#!/usr/bin/env python3
"""Four-state run of the top's netlist with the switched partition off and
its outputs unknown."""

import argparse
import re
import sys
from pathlib import Path

import netlist
import xsim

FLOP = re.compile(r"sg13g2_s?df\w*")
MACRO = re.compile(r"RM_IHPSG13_\w+")
CLAMP = re.compile(r"sg13g2_and2_\d+")
PASSING = re.compile(r"sg13g2_(buf|dlygate)\w*")
IGNORED = re.compile(r"sg13g2_(antenna|fill|decap|tap)\w*")
TIE_HIGH = re.compile(r"sg13g2_tiehi")
MACRO_PINS = ("A_CLK", "A_MEN", "A_WEN", "A_REN", "A_ADDR")
STAND_IN = xsim.ROOT / "tests" / "xsim" / "dmc_sw_unknown.sv"
BENCH = xsim.ROOT / "tests" / "xsim" / "isolation_tb.sv"


def partition_outputs():
    text = STAND_IN.read_text()
    return re.findall(r"^\s*output\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", text, re.M)


def connections(module, directions):
    drivers = {}
    readers = {}
    for instance in module.instances:
        pins = directions.get(instance.cell, {})
        for pin, bits in instance.pins.items():
            for position, bit in enumerate(bits):
                if pins.get(pin) == "output":
                    drivers[bit] = (instance, pin, position)
                else:
                    readers.setdefault(bit, []).append((instance, pin, position))
    for left, right in module.aliases:
        readers.setdefault(right, []).append((None, left, 0))
        drivers.setdefault(left, (None, right, 0))
    return drivers, readers


def constant_high(bit, drivers):
    if bit == "1'b1":
        return True
    driver = drivers.get(bit)
    return driver is not None and driver[0] is not None and TIE_HIGH.fullmatch(driver[0].cell) is not None


def find_clamps(module, partition, directions, readers, outputs):
    """Follows every output bit of the partition through buffers to its clamp
    and returns the clamps' enable pins and any path that has no clamp."""
    top_outputs = set(module.port_bits("output"))
    clamps = {}
    faults = []
    bits = 0
    for pin in outputs:
        for position, bit in enumerate(partition.pins.get(pin, [])):
            bits += 1
            width = len(partition.pins[pin])
            label = f"u_sw.{pin}" + (f"[{width - 1 - position}]" if width > 1 else "")
            pending = [bit]
            seen = set()
            while pending:
                net = pending.pop()
                if net in seen or net.startswith("1'b"):
                    continue
                seen.add(net)
                if net in top_outputs:
                    faults.append(f"{label} reaches the output {net} without a clamp")
                for reader, reader_pin, _ in readers.get(net, []):
                    if reader is None:
                        pending.append(reader_pin)
                    elif IGNORED.fullmatch(reader.cell):
                        continue
                    elif PASSING.fullmatch(reader.cell):
                        for out_pin, kind in directions[reader.cell].items():
                            if kind == "output":
                                pending += reader.pins.get(out_pin, [])
                    elif CLAMP.fullmatch(reader.cell):
                        others = [name for name in ("A", "B") if name != reader_pin]
                        clamps[reader.name] = (reader, others[0])
                    else:
                        faults.append(f"{label} reaches {reader.cell} {reader.name} pin {reader_pin} without a clamp")
    return clamps, faults, bits


def string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def watch_file(path, flops, drivers, macros, clamps):
    lines = []
    has_reset = []
    lines.append(f"localparam int REGISTERS = {len(flops)};")
    lines.append("wire [REGISTERS-1:0] register_q;")
    lines.append("string register_name [REGISTERS];")
    for index, flop in enumerate(flops):
        output = "Q" if "Q" in flop.pins else "Q_N"
        lines.append(f"assign register_q[{index}] = dut.{flop.reference()}.{output};")
        resets = [flop.pins[pin][0] for pin in ("RESET_B", "SET_B") if flop.pins.get(pin)]
        has_reset.append(any(not constant_high(bit, drivers) for bit in resets))
    bits = "".join("1" if flag else "0" for flag in reversed(has_reset))
    lines.append(f"localparam bit [REGISTERS-1:0] REGISTER_RESET = {len(flops)}'b{bits};")

    pins = []
    for macro in macros:
        for pin in MACRO_PINS:
            width = len(macro.pins.get(pin, []))
            if width == 0:
                raise xsim.CheckError(f"macro {macro.name} has no connection on {pin}")
            for index in range(width):
                suffix = f"[{index}]" if width > 1 else ""
                pins.append((f"dut.{macro.reference()}.{pin}{suffix}", f"{macro.name}.{pin}{suffix}"))
    lines.append(f"localparam int SRAM_PINS = {len(pins)};")
    lines.append("wire [SRAM_PINS-1:0] sram_pin;")
    lines.append("string sram_pin_name [SRAM_PINS];")
    for index, (reference, _) in enumerate(pins):
        lines.append(f"assign sram_pin[{index}] = {reference};")

    lines.append(f"localparam int CLAMPS = {len(clamps)};")
    lines.append("wire [CLAMPS-1:0] clamp_enable;")
    lines.append("string clamp_name [CLAMPS];")
    for index, (clamp, pin) in enumerate(clamps):
        lines.append(f"assign clamp_enable[{index}] = dut.{clamp.reference()}.{pin};")

    lines.append("initial begin")
    for index, flop in enumerate(flops):
        lines.append(f"  register_name[{index}] = {string(flop.name)};")
    for index, (_, name) in enumerate(pins):
        lines.append(f"  sram_pin_name[{index}] = {string(name)};")
    for index, (clamp, pin) in enumerate(clamps):
        lines.append(f"  clamp_name[{index}] = {string(clamp.name + '.' + pin)};")
    lines.append("end")
    Path(path).write_text("\n".join(lines) + "\n")
    return sum(has_reset)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="*", default=["build/syn/dmc_top/dmc_top.v"],
                        help="netlist of dmc_top with u_sw as a black box")
    parser.add_argument("--out", default="build/checks/isolation")
    parser.add_argument("--first-load", type=int, default=700, help="plane words of the first load")
    parser.add_argument("--second-load", type=int, default=5125, help="plane words after the LOAD command")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds")
    options = parser.parse_args()

    label = "netlist"
    try:
        out = Path(options.out).resolve()
        out.mkdir(parents=True, exist_ok=True)
        design = xsim.require([Path(name).resolve() for name in options.netlists])
        label = " + ".join(path.name for path in design)
        cells = xsim.cell_models()
        srams = xsim.sram_models()
        directions = netlist.cell_directions(cells + srams)

        modules = netlist.read(design)
        if "dmc_top" not in modules:
            raise xsim.CheckError("no module dmc_top in the netlist")
        if "dmc_sw" in modules:
            raise xsim.CheckError("the netlist defines dmc_sw, which must stay a black box here")
        top = modules["dmc_top"]
        partition = [instance for instance in top.instances if instance.name == "u_sw"]
        if len(partition) != 1 or partition[0].cell != "dmc_sw":
            raise xsim.CheckError("no instance u_sw of dmc_sw in dmc_top")
        outputs = partition_outputs()
        directions["dmc_sw"] = {pin: "output" for pin in outputs}
        unknown_cells = sorted({i.cell for i in top.instances if i.cell not in directions})
        if unknown_cells:
            raise xsim.CheckError(f"cells without a model: {', '.join(unknown_cells[:5])}")

        drivers, readers = connections(top, directions)
        flops = [i for i in top.instances if FLOP.fullmatch(i.cell)]
        macros = [i for i in top.instances if MACRO.fullmatch(i.cell)]
        clamps, faults, partition_bits = find_clamps(top, partition[0], directions, readers, outputs)
        if not flops or not macros or not clamps:
            raise xsim.CheckError(f"found {len(flops)} flip-flops, {len(macros)} macros and {len(clamps)} clamps")
        if faults:
            for fault in faults[:20]:
                print(f"  {fault}", file=sys.stderr)
            return xsim.verdict("xsim_isolation", False,
                                f"{label}: {len(faults)} partition output bits without a clamp, first {faults[0]}")

        clamp_list = [clamps[name] for name in sorted(clamps)]
        with_reset = watch_file(out / "isolation_watch.svh", flops, drivers, macros, clamp_list)
        (out / "watched.txt").write_text(
            f"{len(flops)} flip-flops ({with_reset} with a reset), {len(macros)} macros, "
            f"{partition_bits} partition output bits through {len(clamp_list)} clamps\n")

        defines = ["FUNCTIONAL", f"CHECK_LANES={xsim.lanes(design)}"]
        files = xsim.file_list(out, design + [STAND_IN, BENCH], libraries=cells + srams,
                               include_dirs=[out], defines=defines)
        plusargs = [f"+first_load={options.first_load}", f"+second_load={options.second_load}"]
        code, lines = xsim.simulate(out, files, "isolation_tb", plusargs, options.timeout, seed=options.seed)
        passed, text = xsim.result(lines, code, out / "sim.log")
    except (xsim.CheckError, netlist.NetlistError, OSError) as error:
        passed, text = False, f"cannot run: {error}"
    return xsim.verdict("xsim_isolation", passed, f"{label}: {text}")


if __name__ == "__main__":
    sys.exit(main())
