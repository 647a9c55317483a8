#!/usr/bin/env python3
"""Four-state run of the final netlists of dmc_top and dmc_sw with the
switched domain off, every net of u_sw unknown and the clamps asserted."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import netlist
import xsim

FLOP = re.compile(r"sg13g2_s?df\w*")
LATCH = re.compile(r"sg13g2_dl[hl]\w*")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+")
MACRO = re.compile(r"RM_IHPSG13_\w+")
CLAMP = re.compile(r"sg13g2_and2_\d+")
PASSING = re.compile(r"sg13g2_(buf|dlygate)\w*")
INVERTER = re.compile(r"sg13g2_inv_\d+")
IGNORED = re.compile(r"sg13g2_(antenna|fill|decap|tap)\w*")
TIE = {"sg13g2_tiehi": "1'b1", "sg13g2_tielo": "1'b0"}
DATA_PINS = ("A_DIN", "A_BIST_DIN")
BENCH = xsim.BENCH_DIR / "isolation_tb.sv"
MODEL = xsim.ROOT / "model" / "dmc_model_pkg.sv"
LISTED = 50
KINDS = {"output": "output bit", "register": "register", "macro": "macro pin", "clamp": "clamp enable"}


def constant_high(bit, drivers):
    """A tie-high, also behind the buffers that load repair puts on a tie net
    with many loads."""
    for _ in range(16):
        if bit == "1'b1":
            return True
        driver = drivers.get(bit)
        if driver is None or driver[0] is None:
            return False
        cell = driver[0].cell
        if TIE.get(cell) == "1'b1":
            return True
        if not cell.startswith("sg13g2_buf_") or not driver[0].pins.get("A"):
            return False
        bit = driver[0].pins["A"][0]
    return False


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

            def reached(net):
                if net in top_outputs:
                    faults.append(f"{label} reaches the output {net} without a clamp")

            def reader(instance, reader_pin):
                if IGNORED.fullmatch(instance.cell):
                    return []
                if PASSING.fullmatch(instance.cell):
                    return [net for out_pin, kind in directions[instance.cell].items() if kind == "output"
                            for net in instance.pins.get(out_pin, [])]
                if CLAMP.fullmatch(instance.cell):
                    others = [name for name in ("A", "B") if name != reader_pin]
                    clamps[instance.name] = (instance, others[0])
                else:
                    faults.append(f"{label} reaches {instance.cell} {instance.name} pin {reader_pin} without a clamp")
                return []

            netlist.follow_forward(bit, readers, reached, reader)
    return clamps, faults, bits


def enable_source(bit, drivers, inputs):
    """Follows a clamp's enable back through buffers and inverters. Returns
    the source (a net with its driving cell, a port or a constant) and the
    number of inverters passed."""
    inversions = 0
    seen = set()
    net = bit
    while net not in seen:
        seen.add(net)
        if net.startswith("1'b"):
            return net, inversions
        driver = drivers.get(net)
        if driver is None:
            return (f"input {net}" if net in inputs else f"undriven net {net}"), inversions
        instance, pin, _ = driver
        if instance is None:
            net = pin
        elif instance.cell in TIE:
            return TIE[instance.cell], inversions
        elif PASSING.fullmatch(instance.cell) or INVERTER.fullmatch(instance.cell):
            inversions += INVERTER.fullmatch(instance.cell) is not None
            net = instance.pins["A"][0]
        else:
            return f"net {net} from {instance.cell} {instance.name}", inversions
    return f"a loop through {net}", inversions


def trace_enables(clamps, drivers, inputs):
    """Every clamp must take its enable from one and the same source, with
    the same polarity. The router's repair may add inverter pairs."""
    sources = {name: enable_source(clamp.pins[pin][0], drivers, inputs) for name, (clamp, pin) in clamps.items()}
    counts = Counter((source, inversions % 2) for source, inversions in sources.values())
    common = counts.most_common(1)[0][0] if counts else None
    faults = []
    for name in sorted(sources):
        source, inversions = sources[name]
        label = f"{name}.{clamps[name][1]}"
        if source.startswith("1'b"):
            faults.append(f"clamp enable {label} is tied to {int(source[-1]) ^ (inversions % 2)}")
        elif (source, inversions % 2) != common:
            polarity = "inverted" if inversions % 2 else "not inverted"
            faults.append(f"clamp enable {label} comes from {source}, {polarity}, "
                          f"where {counts[common]} clamps take {common[0]}")
    return common, faults


def registers(module):
    return [i for i in module.instances if FLOP.fullmatch(i.cell) or LATCH.fullmatch(i.cell) or CLOCK_GATE.fullmatch(i.cell)]


def register_output(instance):
    # a clock gate's state is its latch, which its output shows only while
    # the clock is high
    if CLOCK_GATE.fullmatch(instance.cell):
        return "int_fwire_int_GATE"
    return "Q" if "Q" in instance.pins else "Q_N"


def bit_reference(module, bit):
    """A net bit of a netlist as SystemVerilog reads it."""
    match = re.fullmatch(r"(.+)\[(\d+)\]", bit)
    if match and match.group(1) in module.ranges:
        return f"{netlist.identifier(match.group(1))}[{match.group(2)}]"
    return netlist.identifier(bit)


def string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def watch_file(path, top, flops, drivers, macros, directions, clamps, source):
    lines = [f"// made by scripts/xsim_isolation.py from {source}"]
    has_reset = []
    lines.append(f"localparam int REGISTERS = {len(flops)};")
    lines.append("wire [REGISTERS-1:0] register_q;")
    lines.append("string register_name [REGISTERS];")
    for index, flop in enumerate(flops):
        lines.append(f"assign register_q[{index}] = dut.{flop.reference()}.{register_output(flop)};")
        resets = [flop.pins[pin][0] for pin in ("RESET_B", "SET_B") if flop.pins.get(pin)]
        has_reset.append(any(not constant_high(bit, drivers) for bit in resets))
    bits = "".join("1" if flag else "0" for flag in reversed(has_reset))
    lines.append(f"localparam bit [REGISTERS-1:0] REGISTER_RESET = {len(flops)}'b{bits};")

    pins = []
    for macro in macros:
        for pin, kind in directions[macro.cell].items():
            if kind != "input" or pin in DATA_PINS:
                continue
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
    lines.append("wire [CLAMPS-1:0] clamp_input;")
    lines.append("string clamp_name [CLAMPS];")
    for index, (clamp, pin) in enumerate(clamps):
        other = "A" if pin == "B" else "B"
        lines.append(f"assign clamp_enable[{index}] = dut.{clamp.reference()}.{pin};")
        lines.append(f"assign clamp_input[{index}] = dut.{clamp.reference()}.{other};")

    outputs = top.port_bits("output")
    lines.append(f"localparam int OUTPUT_BITS = {len(outputs)};")
    lines.append("wire [OUTPUT_BITS-1:0] output_bit;")
    lines.append("string output_name [OUTPUT_BITS];")
    for index, bit in enumerate(outputs):
        lines.append(f"assign output_bit[{index}] = dut.{bit_reference(top, bit)};")

    lines.append("initial begin")
    for index, flop in enumerate(flops):
        lines.append(f"  register_name[{index}] = {string(flop.name)};")
    for index, (_, name) in enumerate(pins):
        lines.append(f"  sram_pin_name[{index}] = {string(name)};")
    for index, (clamp, pin) in enumerate(clamps):
        lines.append(f"  clamp_name[{index}] = {string(clamp.name + '.' + pin)};")
    for index, bit in enumerate(outputs):
        lines.append(f"  output_name[{index}] = {string(bit)};")
    lines.append("end")
    Path(path).write_text("\n".join(lines) + "\n")
    return sum(has_reset), len(pins), len(outputs)


def force_file(path, partition, source):
    """Forces every net of the partition unknown, apart from its input ports.
    The simulator joins a port's net with the net outside it, so forcing an
    input port would also force the always-on driver of that port."""
    inputs = set(partition.port_bits("input"))
    nets = set(partition.port_bits("output"))
    for instance in partition.instances:
        for bits in instance.pins.values():
            nets.update(bits)
    for left, right in partition.aliases:
        nets.update((left, right))
    nets = sorted(bit for bit in nets if not bit.startswith("1'b") and bit not in inputs)
    lines = [f"// made by scripts/xsim_isolation.py from {source}", "initial begin"]
    lines += [f"  force dut.u_sw.{bit_reference(partition, bit)} = 1'bx;" for bit in nets]
    lines.append("end")
    Path(path).write_text("\n".join(lines) + "\n")
    return len(nets), len(inputs)


def model_lanes():
    match = re.search(r"\blocalparam\s+int\s+LANES\s*=\s*(\d+)\s*;", MODEL.read_text())
    if not match:
        raise xsim.CheckError(f"no LANES in {MODEL.name}")
    return int(match.group(1))


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def read_results(lines):
    results = {}
    found = {"UNKNOWN": [], "OPEN": [], "NEVER": [], "MISMATCH": [], "RING": [], "DOMAIN": [], "FRAME": [], "KNOWN": []}
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "RESULT" and len(words) == 3:
            results[words[1]] = int(words[2])
        elif words[0] in found:
            found[words[0]].append(line.split(None, 1)[1] if len(words) > 1 else "")
    return results, found


def summary(results, found, clamp_faults, out):
    unknown = []
    for item in found["UNKNOWN"]:
        kind, name, time = item.split()
        unknown.append((float(time), kind, name))
    unknown.sort()
    (out / "unknown.txt").write_text("".join(f"{time:.1f} ns  {kind}  {name}\n" for time, kind, name in unknown))
    (out / "never_loaded.txt").write_text("".join(name + "\n" for name in found["NEVER"]))

    for time, kind, name in unknown[:LISTED]:
        print(f"  unknown {kind} {name} from {time:.1f} ns", file=sys.stderr)
    if len(unknown) > LISTED:
        print(f"  and {len(unknown) - LISTED} more unknown in {out / 'unknown.txt'}", file=sys.stderr)
    for group in ("OPEN", "DOMAIN", "RING", "MISMATCH", "FRAME"):
        for item in found[group]:
            print(f"  {group.lower()} {item}", file=sys.stderr)
    for fault in clamp_faults[:LISTED]:
        print(f"  {fault}", file=sys.stderr)
    if len(clamp_faults) > LISTED:
        print(f"  and {len(clamp_faults) - LISTED} more clamp faults in {out / 'clamp_faults.txt'}", file=sys.stderr)
    print(f"  {results.get('registers', 0)} registers, {results.get('never_loaded', 0)} of them without a reset "
          f"and never loaded ({out / 'never_loaded.txt'}), {results.get('sram_pins', 0)} macro pins, "
          f"{results.get('output_bits', 0)} output bits and {results.get('clamps', 0)} clamp enables watched",
          file=sys.stderr)

    kinds = Counter(kind for _, kind, _ in unknown)
    mismatches = {"pixels" if name == "data" else name: results.get(f"{name}_mismatches", 0)
                  for name in ("data", "valid", "line", "frame", "slot")}
    parts = []
    if unknown:
        time, kind, name = unknown[0]
        parts.append(f"{len(unknown)} unknown after the resets ("
                     + ", ".join(count(kinds[kind], noun) for kind, noun in KINDS.items() if kinds[kind])
                     + f"), first {name} at {time:.1f} ns")
    else:
        parts.append("nothing unknown after the resets")
    if clamp_faults:
        parts.append(f"{count(len(clamp_faults), 'clamp fault')}, first {clamp_faults[0]}")
    if results.get("open_clamps"):
        parts.append(f"{count(results['open_clamps'], 'clamp')} open")
    if results.get("domain_faults"):
        parts.append("pwr_sw_en raised")
    parts.append(f"{results.get('compared_cycles', 0)} output cycles ({results.get('compared_pixels', 0)} pixels) "
                 f"against the model, mismatched " + ", ".join(f"{k} {v}" for k, v in mismatches.items()))
    parts.append(f"{count(results.get('frames_full', 0), 'full frame')} of {results.get('frame_lines', 0)} lines "
                 f"with {results.get('ring_writes', 0)} ring writes")
    if results.get("ring_faults") or results.get("ring_reads", 0) < 3:
        parts.append(f"{results.get('ring_faults', 0)} wrong ring reads of {results.get('ring_reads', 0)} answered (3 sent)")
    if not results.get("traffic_done"):
        parts.append(f"the plane loads and ring frames did not end ({results.get('plane_words', 0)} plane words taken)")

    passed = (not unknown and not clamp_faults and not results.get("open_clamps") and not results.get("domain_faults")
              and not any(mismatches.values()) and results.get("frames_full", 0) >= 1
              and not results.get("ring_faults") and results.get("ring_reads", 0) >= 3
              and results.get("traffic_done") == 1)
    return passed, "; ".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="netlists that hold the modules dmc_top and dmc_sw")
    parser.add_argument("--out", default="build/checks/isolation")
    parser.add_argument("--first-load", type=int, default=700, help="plane words of the first load")
    parser.add_argument("--second-load", type=int, default=5125, help="plane words after the LOAD command")
    parser.add_argument("--frames", type=int, default=1, help="full frames, closed by the next frame's first line")
    parser.add_argument("--frame-lines", type=int, default=48, help="lines of a frame and the FRAME_LINES value")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--revision", type=int, default=0, help="revision of the function that ID reads in bits 7 to 4")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    options = parser.parse_args()

    label = "netlists"
    try:
        out = Path(options.out).resolve()
        out.mkdir(parents=True, exist_ok=True)
        design = xsim.require([Path(name).resolve() for name in options.netlists])
        label = " + ".join(f"{path.parent.name}/{path.name}" for path in design)
        xsim.require([BENCH, MODEL])
        cells = xsim.cell_models()
        srams = xsim.sram_models()
        directions = netlist.cell_directions(cells + srams)

        modules = netlist.read(design)
        for name in ("dmc_top", "dmc_sw"):
            if name not in modules:
                raise xsim.CheckError(f"no module {name} in the netlists")
        top = modules["dmc_top"]
        sw = modules["dmc_sw"]
        partition = [instance for instance in top.instances if instance.name == "u_sw"]
        if len(partition) != 1 or partition[0].cell != "dmc_sw":
            raise xsim.CheckError("no instance u_sw of dmc_sw in dmc_top")
        lanes = xsim.lanes(design)
        if lanes != model_lanes():
            raise xsim.CheckError(f"the netlist has {lanes} lanes and the reference model {model_lanes()}")
        outputs = [port for port in sw.ports if sw.direction.get(port) == "output"]
        directions["dmc_sw"] = {port: sw.direction[port] for port in sw.ports if port in sw.direction}
        unknown_cells = sorted({i.cell for module in (top, sw) for i in module.instances if i.cell not in directions})
        if unknown_cells:
            raise xsim.CheckError(f"cells without a model: {', '.join(unknown_cells[:5])}")

        drivers, readers = netlist.connections(top, directions)
        flops = registers(top)
        macros = [i for i in top.instances if MACRO.fullmatch(i.cell)]
        clamps, clamp_faults, partition_bits = find_clamps(top, partition[0], directions, readers, outputs)
        if not flops or not macros or not clamps:
            raise xsim.CheckError(f"found {len(flops)} registers, {len(macros)} macros and {len(clamps)} clamps")
        common, enable_faults = trace_enables(clamps, drivers, set(top.port_bits("input")))
        clamp_faults += enable_faults
        (out / "clamp_faults.txt").write_text("".join(fault + "\n" for fault in clamp_faults))

        clamp_list = [clamps[name] for name in sorted(clamps)]
        with_reset, sram_pins, output_bits = watch_file(out / "isolation_watch.svh", top, flops, drivers, macros,
                                                         directions, clamp_list, design[0])
        forced, inputs = force_file(out / "isolation_force.svh", sw, design[-1])
        (out / "watched.txt").write_text(
            f"{len(flops)} registers ({with_reset} with a reset), {sram_pins} control pins of {len(macros)} macros, "
            f"{output_bits} output bits\n"
            f"{partition_bits} partition output bits through {len(clamp_list)} clamps, "
            f"enabled from {common[0]}{', inverted' if common[1] else ''}\n"
            f"{forced} nets of u_sw forced unknown, its {inputs} input port bits left to the always-on drivers\n")

        defines = ["FUNCTIONAL", f"CHECK_LANES={lanes}", f"CHECK_REVISION={options.revision}"]
        files = xsim.file_list(out, design + [MODEL, BENCH], libraries=cells + srams,
                               include_dirs=[out], defines=defines)
        plusargs = [f"+first_load={options.first_load}", f"+second_load={options.second_load}",
                    f"+frames={options.frames}", f"+frame_lines={options.frame_lines}"]
        code, lines = xsim.simulate(out, files, "isolation_tb", plusargs, options.timeout, seed=options.seed)
        results, found = read_results(lines)
        if results.get("done") != 1:
            raise xsim.CheckError(f"the testbench ended without its results, exit code {code} ({out / 'sim.log'})")
        if code != 0:
            raise xsim.CheckError(f"the simulator exited with {code} ({out / 'sim.log'})")
        if found["KNOWN"]:
            raise xsim.CheckError(f"{len(found['KNOWN'])} clamp inputs known in spite of the forces, "
                                  f"first {found['KNOWN'][0]}")
        passed, text = summary(results, found, clamp_faults, out)
    except (xsim.CheckError, netlist.NetlistError, OSError) as error:
        passed, text = False, f"cannot run: {error}"
    return xsim.verdict("xsim_isolation", passed, f"{label}: {text}")


if __name__ == "__main__":
    sys.exit(main())
