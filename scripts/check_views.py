#!/usr/bin/env python3
"""Reads the hand-off views of the top back: the LEF abstract and the GDS
against the final DEF, and the timing model against flat timing."""

import argparse
import re
import sys
from pathlib import Path

from flat_timing import CORNERS, CannotRun, Design, add_design_options, require, run_tool

SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
OBSTRUCTED_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
POSITION_UM = 0.01

# ports with a budget against a clock; the resets and the switch ports are
# bounded by set_max_delay alone
BUDGET_PORTS = r"(pix_[io]_|plane_|ring_[io]_|scan_in|scan_out)"

ARCS_TCL = r"""
# The model's arcs count from the clock ports without clock uncertainty, so
# the ports get zero delays and the uncertainty goes.
set_clock_uncertainty 0.0 [all_clocks]

set ports {}
set file [open $::env(BOUNDARY_PORTS)]
while {[gets $file line] >= 0} {
  lappend ports {*}$line
}
close $file

foreach {name clock direction} $ports {
  set port [get_ports $name]
  if {$direction eq "input"} {
    catch {unset_input_delay -clock $clock $port}
    set_input_delay 0.0 -clock $clock $port
  } else {
    catch {unset_output_delay -clock $clock $port}
    set_output_delay 0.0 -clock $clock $port
  }
}

proc worst {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  return [list [get_property $end slack] [get_property $end arrival]]
}

set table [open $::env(BOUNDARY_ARCS) w]
puts $table "port\tclock\tcheck\tedge\tvalue_ns"

# setup and hold at the inputs, with the constraints' derates
foreach {name clock direction} $ports {
  if {$direction ne "input"} {
    continue
  }
  set port [get_ports $name]
  set period [get_property [get_clocks $clock] period]
  foreach edge {rise fall} {
    set setup [worst -${edge}_from $port -to [get_clocks $clock] -path_delay max]
    if {[llength $setup]} {
      puts $table [join [list $name $clock setup $edge [expr {$period - [lindex $setup 0]}]] \t]
    }
    set hold [worst -${edge}_from $port -to [get_clocks $clock] -path_delay min]
    if {[llength $hold]} {
      puts $table [join [list $name $clock hold $edge [expr {-[lindex $hold 0]}]] \t]
    }
  }
}

# The model's delays to the outputs and its clock tree paths carry no
# derates, so they are timed without them, and with no load beyond the
# port's own, the first point of the model's tables. The timer takes the new
# load only with the parasitics read again.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_load 0.0 [all_outputs]
read_parasitics
foreach {name clock direction} $ports {
  if {$direction ne "output"} {
    continue
  }
  set port [get_ports $name]
  foreach edge {rise fall} {
    set late [worst -from [get_clocks $clock] -${edge}_to $port -path_delay max]
    if {[llength $late]} {
      puts $table [join [list $name $clock late $edge [lindex $late 1]] \t]
    }
    set early [worst -from [get_clocks $clock] -${edge}_to $port -path_delay min]
    if {[llength $early]} {
      puts $table [join [list $name $clock early $edge [lindex $early 1]] \t]
    }
  }
}

# insertion delay of each clock at the registers and macros it reaches
foreach clock [all_clocks] {
  set late {}
  set early {}
  foreach pin [all_registers -clock_pins -edge_triggered -clock $clock] {
    set instance [get_property $pin instance]
    set drives_clock 0
    foreach output [get_pins -of_objects $instance -filter "direction == output"] {
      if {[get_property $output is_clock]} {
        set drives_clock 1
      }
    }
    if {$drives_clock} {
      continue
    }
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  if {[llength $late]} {
    set name [get_name $clock]
    puts $table [join [list $name $name insertion_max rise [tcl::mathfunc::max {*}$late]] \t]
    puts $table [join [list $name $name insertion_min rise [tcl::mathfunc::min {*}$early]] \t]
  }
}
close $table
puts "ARCS written"
"""


# final DEF

def def_pins(path):
    text = require(path, "final DEF").read_text(errors="replace")
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)\s*;", text, re.M)
    area = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not (design and units and area and section):
        raise CannotRun(f"{path}: no DESIGN, UNITS, DIEAREA or PINS")
    scale = float(units.group(1))
    die = tuple(int(value) / scale for value in area.groups())

    pins = {}
    for statement in section.group(1).split(";"):
        words = statement.replace("(", " ").replace(")", " ").split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        pin = {"use": "SIGNAL", "direction": "", "shapes": []}
        pending = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "USE":
                pin["use"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER":
                layer = words[index + 1]
                index += 2
                while not re.fullmatch(r"-?\d+", words[index]):
                    index += 2 if words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH") else 1
                pending.append((layer, [int(value) for value in words[index:index + 4]]))
                index += 4
                continue
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(words[index + 1]), int(words[index + 2]), words[index + 3]
                for layer, rect in pending:
                    pin["shapes"].append((layer, place(rect, x, y, orient, scale)))
                pending = []
                index += 4
                continue
            index += 1
        if pending:
            raise CannotRun(f"{path}: pin {name} has shapes without a placement")
        pins[name] = pin
    return design.group(1), die, pins


def place(rect, x, y, orient, scale):
    corners = [(rect[0], rect[1]), (rect[2], rect[3])]
    turn = {
        "N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b), "W": lambda a, b: (-b, a),
        "E": lambda a, b: (b, -a), "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b),
        "FW": lambda a, b: (-b, -a), "FE": lambda a, b: (b, a),
    }[orient]
    points = [turn(*corner) for corner in corners]
    xs = [point[0] + x for point in points]
    ys = [point[1] + y for point in points]
    return tuple(value / scale for value in (min(xs), min(ys), max(xs), max(ys)))


def side(rect, die):
    gaps = {"west": rect[0] - die[0], "east": die[2] - rect[2], "south": rect[1] - die[1], "north": die[3] - rect[3]}
    return min(gaps, key=gaps.get)


# LEF abstract

def lef_macro(path):
    macro = {"name": None, "size": None, "pins": {}, "obstructions": {}}
    pin = None
    where = None
    layer = None
    for number, line in enumerate(require(path, "LEF abstract").read_text(errors="replace").splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "MACRO":
            macro["name"] = words[1]
        elif key == "SIZE" and macro["name"] and pin is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"use": "SIGNAL", "direction": "", "shapes": []}
            macro["pins"][words[1]] = pin
            where = "pin"
        elif key == "USE" and where == "pin":
            pin["use"] = words[1]
        elif key == "DIRECTION" and where == "pin":
            pin["direction"] = words[1]
        elif key == "OBS":
            where = "obs"
        elif key == "LAYER" and len(words) == 2:
            layer = words[1]
        elif key in ("RECT", "POLYGON"):
            values = [float(value) for value in words[1:] if re.fullmatch(r"-?[\d.]+", value)]
            if key == "POLYGON":
                values = [min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])]
            if where == "pin":
                pin["shapes"].append((layer, tuple(values[:4])))
            elif where == "obs":
                macro["obstructions"].setdefault(layer, []).append(tuple(values[:4]))
            else:
                raise CannotRun(f"{path}:{number}: a shape outside a pin or OBS")
        elif key == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
            pin = None
            where = None
        elif key == "END" and len(words) == 1 and where == "obs":
            where = None
    if not macro["name"] or not macro["size"]:
        raise CannotRun(f"{path}: no MACRO with a SIZE")
    return macro


def check_lef(lef_path, def_path):
    design, die, pins = def_pins(def_path)
    macro = lef_macro(lef_path)
    faults = []

    if macro["name"] != design:
        faults.append(f"macro {macro['name']}, DEF design {design}")
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(macro["size"][0] - width) > POSITION_UM or abs(macro["size"][1] - height) > POSITION_UM:
        faults.append(f"size {macro['size'][0]:g} x {macro['size'][1]:g} um, DEF die {width:g} x {height:g} um")
    origin = (die[0], die[1])

    missing = sorted(set(pins) - set(macro["pins"]))
    extra = sorted(set(macro["pins"]) - set(pins))
    if missing:
        faults.append(f"{len(missing)} DEF pins missing, such as {missing[0]}")
    if extra:
        faults.append(f"{len(extra)} pins not in the DEF, such as {extra[0]}")

    supplies = 0
    for name in sorted(set(pins) & set(macro["pins"])):
        ours, theirs = macro["pins"][name], pins[name]
        if ours["use"] != theirs["use"]:
            faults.append(f"{name} USE {ours['use']}, DEF {theirs['use']}")
            continue
        if not ours["shapes"]:
            faults.append(f"{name} has no shape")
            continue
        if theirs["use"] in ("POWER", "GROUND"):
            supplies += 1
            layers = sorted({layer for layer, _ in ours["shapes"]})
            if layers != [SUPPLY_LAYER]:
                faults.append(f"supply pin {name} on {', '.join(layers)}, not on {SUPPLY_LAYER} alone")
            expected = {tuple(round(value - origin[index % 2], 2) for index, value in enumerate(rect))
                        for _, rect in theirs["shapes"]}
            found = {tuple(round(value, 2) for value in rect) for _, rect in ours["shapes"]}
            if expected != found:
                faults.append(f"supply pin {name}: {len(found - expected)} shapes not in the DEF, "
                              f"{len(expected - found)} DEF shapes missing")
            continue
        if len(ours["shapes"]) != 1 or len(theirs["shapes"]) != 1:
            faults.append(f"{name}: {len(ours['shapes'])} shapes, DEF {len(theirs['shapes'])}")
            continue
        (lef_layer, lef_rect), (def_layer, def_rect) = ours["shapes"][0], theirs["shapes"][0]
        def_rect = tuple(value - origin[index % 2] for index, value in enumerate(def_rect))
        lef_side = side(lef_rect, (0, 0, width, height))
        def_side = side(def_rect, (0, 0, width, height))
        if lef_layer != def_layer:
            faults.append(f"{name} on {lef_layer}, DEF {def_layer}")
        if lef_side != def_side:
            faults.append(f"{name} on the {lef_side} edge, DEF {def_side}")
        shift = max(abs(a - b) for a, b in zip(lef_rect, def_rect))
        if shift > POSITION_UM:
            faults.append(f"{name} {shift:.3f} um from its DEF shape")

    if not supplies:
        faults.append("no supply pin")
    chip = sum(layer == CHIP_LAYER for pin in macro["pins"].values() for layer, _ in pin["shapes"])
    chip += len(macro["obstructions"].get(CHIP_LAYER, []))
    if chip:
        faults.append(f"{chip} shapes on {CHIP_LAYER}")
    bare = [layer for layer in OBSTRUCTED_LAYERS if not macro["obstructions"].get(layer)]
    if bare:
        faults.append(f"no obstruction on {', '.join(bare)}")

    signals = len(pins) - supplies
    return faults, f"{len(macro['pins'])} pins ({signals} signals, {supplies} supplies) match the DEF"


# GDS

def check_gds(gds_path, def_path, partition):
    try:
        import klayout.db as db
    except ImportError as error:
        raise CannotRun(f"klayout: {error}")
    design, die, _ = def_pins(def_path)
    layout = db.Layout()
    layout.read(str(require(gds_path, "GDS")))
    faults = []
    tops = list(layout.top_cells())
    if len(tops) != 1:
        names = ", ".join(sorted(cell.name for cell in tops)[:4])
        return [f"{len(tops)} top cells ({names})"], ""
    top = tops[0]
    if top.name != design:
        faults.append(f"top cell {top.name}, DEF design {design}")
    box = top.dbbox()
    outline = (box.left, box.bottom, box.right, box.top)
    if max(abs(a - b) for a, b in zip(outline, die)) > POSITION_UM:
        faults.append("outline ({:.3f}, {:.3f}) to ({:.3f}, {:.3f}) um".format(*outline)
                      + ", DEF die ({:g}, {:g}) to ({:g}, {:g}) um".format(*die))
    block = layout.cell(partition)
    if block is None or block.cell_index() not in set(top.each_child_cell()):
        faults.append(f"no {partition} cell placed in {top.name}")
    elif block.child_instances() == 0:
        faults.append(f"{partition} holds no cells of its own, an abstract only")
    return faults, (f"one top cell {top.name}, outline {outline[2] - outline[0]:g} x {outline[3] - outline[1]:g} um, "
                    f"{partition} with {block.child_instances() if block else 0} instances")


# Liberty

def liberty_groups(path):
    """Nested groups of a Liberty file as (kind, name, attributes, children)."""
    text = require(path, "Liberty").read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group():
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return attributes, children
            if tokens[position + 1] == ":":
                attributes[token] = tokens[position + 2].strip('"')
                position += 3
                while tokens[position] != ";" and tokens[position + 1] != ":":
                    position += 1
                if tokens[position] == ";":
                    position += 1
                continue
            if tokens[position + 1] == "(":
                end = tokens.index(")", position)
                values = [value.strip('"') for value in tokens[position + 2:end] if value != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    inner, nested = group()
                    children.append((token, values[0] if values else "", inner, nested))
                else:
                    attributes.setdefault(token, []).append(values)
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                continue
            raise CannotRun(f"{path}: unexpected {token!r} in Liberty")
        return attributes, children

    try:
        attributes, children = group()
    except (IndexError, ValueError):
        raise CannotRun(f"{path}: Liberty ends early")
    return children


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


def table_value(table, templates, load):
    """Value of a table at zero slews and the given load, linear between its indices."""
    attributes = table[2]
    template = templates.get(table[1], {})
    rows = [numbers(row) for row in attributes["values"][0]]
    axes = []
    for number in (1, 2):
        index = attributes.get(f"index_{number}") or template.get(f"index_{number}")
        variable = template.get(f"variable_{number}", "")
        if index:
            axes.append((numbers(index[0][0]), load if "capacitance" in variable else 0.0))

    def weights(index, value):
        if len(index) == 1:
            return [(0, 1.0)]
        at = max(0, min(len(index) - 2, sum(value >= mark for mark in index) - 1))
        share = (value - index[at]) / (index[at + 1] - index[at])
        return [(at, 1.0 - share), (at + 1, share)]

    if not axes:
        return rows[0][0]
    if len(axes) == 1:
        return sum(weight * rows[0][at] for at, weight in weights(*axes[0]))
    return sum(row_weight * column_weight * rows[row][column]
               for row, row_weight in weights(*axes[0]) for column, column_weight in weights(*axes[1]))


def model_arcs(path):
    """Arcs of the model at zero slews and no load beyond each output's own, in ns."""
    [(kind, name, attributes, children)] = [group for group in liberty_groups(path) if group[0] == "library"]
    templates = {group[1]: group[2] for group in children if group[0] == "lu_table_template"}
    cells = [group for group in children if group[0] == "cell"]
    if len(cells) != 1:
        raise CannotRun(f"{path}: {len(cells)} cells")
    pins = []

    def collect(groups):
        for group in groups:
            if group[0] == "pin":
                pins.append(group)
            elif group[0] == "bus":
                collect(group[3])

    collect(cells[0][3])
    arcs = {}
    for _, pin, pin_attributes, timings in pins:
        capacitance = float(pin_attributes.get("capacitance", 0.0))
        for group, _, timing, tables in timings:
            if group != "timing":
                continue
            kind = timing.get("timing_type", "combinational")
            clock = timing.get("related_pin", pin)
            for table in tables:
                edge = "rise" if "rise" in table[0] else "fall"
                if kind in ("setup_rising", "hold_rising") and table[0].endswith("_constraint"):
                    check = kind.split("_")[0]
                    arcs[(pin, clock, check, edge)] = table_value(table, templates, 0.0)
                elif kind == "rising_edge" and table[0].startswith("cell_"):
                    check = "early" if "sdf_cond" in timing else "late"
                    arcs[(pin, clock, check, edge)] = table_value(table, templates, capacitance)
                elif kind in ("max_clock_tree_path", "min_clock_tree_path") and table[0] == "cell_rise":
                    check = "insertion_" + kind[:3]
                    arcs[(pin, pin, check, edge)] = table_value(table, templates, 0.0)
    directions = {pin: attributes.get("direction", "") for _, pin, attributes, _ in pins}
    return name, arcs, directions


def flat_arcs(design, corner, arcs, directions, sdc, out, timeout):
    folder = out / corner
    folder.mkdir(parents=True, exist_ok=True)
    ports = sorted({(pin, clock) for pin, clock, check, _ in arcs
                    if re.match(BUDGET_PORTS, pin) and not check.startswith("insertion")})
    with open(folder / "ports.txt", "w") as stream:
        for pin, clock in ports:
            stream.write(f"{{{pin}}} {clock} {directions[pin]}\n")
    script = folder / "arcs.tcl"
    script.write_text(ARCS_TCL.lstrip())
    table = folder / "flat_arcs.tsv"
    table.unlink(missing_ok=True)
    env = design.session_env(corner, sdc, folder)
    env.update(FLAT_MEASURE=str(script), BOUNDARY_PORTS=str(folder / "ports.txt"), BOUNDARY_ARCS=str(table))
    text = run_tool(Path(__file__).resolve().parent / "flat_timing.tcl", env, folder / "flat.log", timeout)
    if "ARCS written" not in text or not table.is_file():
        raise CannotRun(f"no arcs written, see {folder / 'flat.log'}")
    found = {}
    for line in table.read_text().splitlines()[1:]:
        pin, clock, check, edge, value = line.split("\t")
        found[(pin, clock, check, edge)] = float(value)
    return found


def check_lib(options, corner, design, def_path):
    _, _, pins = def_pins(def_path)
    path = options.lib.format(corner=CORNERS[corner][0])
    library, arcs, directions = model_arcs(path)
    faults = []

    # the budget ports need their arcs in the model
    for pin in sorted(pins):
        if not re.match(BUDGET_PORTS, pin):
            continue
        kinds = {check for name, _, check, _ in arcs if name == pin}
        wanted = {"setup", "hold"} if pins[pin]["direction"] == "INPUT" else {"late", "early"}
        if not wanted <= kinds:
            faults.append(f"{library}: {pin} lacks {' and '.join(sorted(wanted - kinds))} arcs")
    for clock in ("clk_pix", "clk_ring"):
        if not any(name == clock and check.startswith("insertion") for name, _, check, _ in arcs):
            faults.append(f"{library}: no clock tree path on {clock}")

    flat = flat_arcs(design, corner, arcs, directions, options.sdc, Path(options.out).resolve(), options.timeout)
    worst = (0.0, None)
    rows = []
    for key, value in sorted(arcs.items()):
        if not re.match(BUDGET_PORTS, key[0]) and not key[2].startswith("insertion"):
            continue
        if key not in flat:
            faults.append(f"{library}: {key[2]} {key[3]} of {key[0]} ({key[1]}) has no flat path")
            continue
        gap = value - flat[key]
        rows.append((*key, value, flat[key], gap))
        if abs(gap) > abs(worst[0]):
            worst = (gap, key)
        if abs(gap) > options.tolerance:
            faults.append(f"{library}: {key[2]} {key[3]} of {key[0]} {value:.3f} ns, flat {flat[key]:.3f} ns")
    with open(Path(options.out).resolve() / corner / "compare.tsv", "w") as stream:
        stream.write("port\tclock\tcheck\tedge\tmodel_ns\tflat_ns\tgap_ns\n")
        for row in rows:
            numbers_ns = [f"{value:.5f}" for value in row[4:]]
            stream.write("\t".join([*row[:4], *numbers_ns]) + "\n")
    if worst[1] is None:
        return faults, f"{library}: no arc compared"
    gap, key = worst
    return faults, (f"{library}: {len(rows)} arcs, worst {gap:+.3f} ns ({key[2]} {key[3]} of {key[0]})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_design_options(parser, "slow,typ,fast")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the top")
    parser.add_argument("--lef")
    parser.add_argument("--gds")
    parser.add_argument("--lib", help="path with {corner}")
    parser.add_argument("--partition", default="dmc_sw")
    parser.add_argument("--sdc", nargs="+", default=["constraints/dmc_top_func.sdc"])
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--only", default="lef,gds,lib")
    options = parser.parse_args()
    Path(options.out).mkdir(parents=True, exist_ok=True)
    reads = options.only.split(",")

    faults = []
    words = []
    try:
        if "lef" in reads:
            found, text = check_lef(options.lef, options.def_file)
            faults += [f"LEF: {fault}" for fault in found]
            words.append(f"LEF {text}")
        if "gds" in reads:
            found, text = check_gds(options.gds, options.def_file, options.partition)
            faults += [f"GDS: {fault}" for fault in found]
            words.append(f"GDS {text}")
        if "lib" in reads:
            corners = options.corners.split(",")
            for corner in corners:
                if corner not in CORNERS:
                    raise CannotRun(f"no corner {corner}")
            for path in [options.top_netlist, options.sw_netlist] + [
                    pattern.format(corner=CORNERS[corner][0]) for corner in corners
                    for pattern in (options.top_spef, options.sw_spef)]:
                require(path, "hand-off netlist or SPEF")
            design = Design(options, corners)
            for corner in corners:
                found, text = check_lib(options, corner, design, options.def_file)
                faults += [f"Liberty: {fault}" for fault in found]
                words.append(text)
                print(text, flush=True)
    except (CannotRun, OSError, RuntimeError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL check_views: cannot run: {error}")
        return 2

    for fault in faults:
        print(fault)
    if faults:
        more = f" and {len(faults) - 1} more" if len(faults) > 1 else ""
        print(f"FAIL check_views: {faults[0]}{more}")
        return 1
    print(f"PASS check_views: {'; '.join(words)}; tolerance {options.tolerance:g} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
