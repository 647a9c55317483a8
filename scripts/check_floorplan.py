#!/usr/bin/env python3
"""Holds the placed levels to the floorplan and scan targets.

    check_floorplan.py --sw build/pnr/dmc_sw --top build/pnr/dmc_top

Each folder holds a level's 3_place.def (or the layout that --stage names) and
scan_chains.json. Exits 1 on any failure, and when a check can't be run.
"""

import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
import floorplan  # noqa: E402

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
ORIENTATIONS = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}
EDGES = {"north": "top", "south": "bottom", "west": "left", "east": "right"}
FILLERS = re.compile(r"sg13g2_(fill|decap|antennanp)")


class Report:
    def __init__(self, quiet):
        self.failures = []
        self.quiet = quiet

    def fail(self, key, text):
        self.failures.append((key, text))
        print(f"FAIL {key}: {text}")

    def ok(self, key, text):
        if not self.quiet:
            print(f"ok   {key}: {text}")


def statements(text, section):
    match = re.search(rf"^{section}\b[^;]*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    layout = {"units": units, "die": die, "components": {}, "pins": {}, "blockages": [],
              "special_layers": set(), "net_layers": set(), "nets": {}}
    for item in statements(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item, re.S)
        if not match:
            layout["components"][item.split()[1]] = {"master": item.split()[2], "placed": False}
            continue
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", item)
        layout["components"][match.group(1)] = {
            "master": match.group(2), "placed": True, "status": match.group(3),
            "x": int(match.group(4)) / units, "y": int(match.group(5)) / units, "orient": match.group(6),
            "halo": [int(value) / units for value in halo.groups()] if halo else None}
    for item in statements(text, "PINS"):
        name = unescape(item.split()[1])
        if re.search(r"USE (POWER|GROUND)", item):
            continue
        layer = re.search(r"LAYER\s+(\S+)", item)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        direction = re.search(r"DIRECTION\s+(\S+)", item)
        net = re.search(r"\+\s+NET\s+(\S+)", item)
        layout["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "direction": direction.group(1) if direction else None,
            "net": net.group(1) if net else name}
    for item in statements(text, "BLOCKAGES"):
        if "PLACEMENT" in item:
            for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
                layout["blockages"].append([int(value) / units for value in box])
    for item in statements(text, "SPECIALNETS"):
        layout["special_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", item))
    for item in statements(text, "NETS"):
        name = item.split()[1]
        layout["nets"][name] = [(inst, unescape(pin) if inst == "PIN" else pin)
                                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item)]
        layout["net_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", item))
    return layout


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            continue
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "pins": {}}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    macros[name]["pins"][pin] = words[1]
    return macros


def library():
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "ihp-sg13g2"))
    paths = [os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
             floorplan.sram_lef(floorplan.PLANE_MACRO), floorplan.sram_lef(floorplan.NODE_MACRO),
             os.path.join(ROOT, "build", "views", "dmc_sw.lef")]
    return read_lef_macros(paths)


def unescape(name):
    return name.replace("\\", "")


def box_of(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-3 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-3


def inside(inner, outer):
    return (inner[0] >= outer[0] - 1e-3 and inner[1] >= outer[1] - 1e-3
            and inner[2] <= outer[2] + 1e-3 and inner[3] <= outer[3] + 1e-3)


def limit_top_layer(level):
    path = os.path.join(ROOT, "signoff", f"{level}.limits.toml")
    with open(path) as handle:
        text = handle.read()
    signal = re.search(r'^top_layer\s*=\s*"(\w+)"', text, re.M)
    supply = re.search(r'^top_supply_layer\s*=\s*"(\w+)"', text, re.M)
    return signal.group(1), supply.group(1)


def standard_cell_area(layout, macros):
    total = 0.0
    for component in layout["components"].values():
        master = component["master"]
        if not master.startswith("sg13g2_") or FILLERS.match(master):
            continue
        width, height = macros[master]["size"]
        total += width * height
    return total


def check_macros(report, level, layout, plan, macros):
    placed = {name: item for name, item in layout["components"].items()
              if item["master"].startswith("RM_IHPSG13") or item["master"] == "dmc_sw"}
    slots = {(round(item["x"], 2), round(item["y"], 2)): item for item in plan["macros"]}
    boxes = {}
    for name, component in placed.items():
        if not component["placed"]:
            report.fail("macro-placed", f"{level}: {unescape(name)} has no place")
            continue
        boxes[name] = box_of(component, macros)
        orient = ORIENTATIONS.get(component["orient"])
        if orient is None:
            report.fail("macro-orientation", f"{level}: {unescape(name)} turned {component['orient']}, only R0, MX, MY or R180")
        if not inside(boxes[name], plan["core"]):
            report.fail("macro-outside", f"{level}: {unescape(name)} at {boxes[name]} leaves the core {plan['core']}")
        if component["master"] == "dmc_sw":
            expected = plan["partition"]["box"]
            if any(abs(a - b) > 0.01 for a, b in zip(boxes[name], expected)):
                report.fail("macro-region", f"{level}: partition at {boxes[name]}, planned {expected}")
            continue
        slot = slots.get((round(component["x"], 2), round(component["y"], 2)))
        if slot is None or slot["master"] != component["master"]:
            report.fail("macro-region", f"{level}: {unescape(name)} ({component['master']}) at "
                        f"({component['x']}, {component['y']}) is in no planned slot")
            continue
        if orient != slot["orient"]:
            report.fail("macro-orientation", f"{level}: {unescape(name)} in slot {slot['name']} is {orient}, "
                        f"planned {slot['orient']} with its pins towards its logic")
        region = plan["regions"].get(slot["region"])
        if region and not inside(boxes[name], region):
            report.fail("macro-region", f"{level}: {unescape(name)} leaves region {slot['region']}")
        slot["taken"] = name
    missing = [slot["name"] for slot in plan["macros"] if "taken" not in slot]
    if missing:
        report.fail("macro-region", f"{level}: planned slots left empty: {', '.join(missing)}")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlap(boxes[first], boxes[second]):
                report.fail("macro-overlap", f"{level}: {unescape(first)} overlaps {unescape(second)}")
    report.ok("macros", f"{level}: {len(placed)} macros checked against {len(plan['macros'])} slots")
    return boxes


def check_halos(report, level, layout, plan, boxes, macros):
    planned = {name: plan["halo"] for name in boxes}
    if "partition" in plan:
        for name, component in layout["components"].items():
            if component["master"] == "dmc_sw":
                planned[name] = plan["partition"]["halo"]
    keepouts = []
    for name, box in boxes.items():
        halo = layout["components"][name]["halo"]
        if halo is None or min(halo) < planned[name] - 1e-3:
            report.fail("halo", f"{level}: {unescape(name)} has keep-out {halo}, planned {planned[name]} um all round")
            continue
        keepouts.append((name, [box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3]]))
    intruders = 0
    for name, component in layout["components"].items():
        if not component.get("placed") or not component["master"].startswith("sg13g2_"):
            continue
        width, height = macros[component["master"]]["size"]
        cell = [component["x"], component["y"], component["x"] + width, component["y"] + height]
        for macro, keepout in keepouts:
            if overlap(cell, keepout):
                intruders += 1
                if intruders <= 5:
                    report.fail("halo", f"{level}: cell {unescape(name)} lies in the keep-out of {unescape(macro)}")
                break
    if intruders > 5:
        report.fail("halo", f"{level}: {intruders} cells in macro keep-outs in all")
    report.ok("halo", f"{level}: {len(keepouts)} keep-outs, {intruders} cells inside them")


def interface_edges():
    path = os.path.join(ROOT, "doc", "interface.rst")
    with open(path) as handle:
        text = handle.read()
    section = text[text.index("\nPorts\n"):text.index("\nPixel stream\n")]
    edges = {}
    for row in re.split(r"\n   \* - ", section)[1:]:
        cells = [cell.strip() for cell in re.split(r"\n     -(?: |(?=\n)|$)", "\n     - " + row)[1:]]
        names = re.findall(r"``(\w+)``", cells[0])
        if len(cells) >= 5 and names and cells[0] != "Port":
            for name in names:
                edges[name] = cells[4]
    return edges


def check_pins_top(report, layout):
    edges = interface_edges()
    die = layout["die"]
    width = die[2] - die[0]
    wrong = 0
    for name, pin in layout["pins"].items():
        port = unescape(name).split("[")[0]
        if port not in edges:
            report.fail("pin-edge", f"dmc_top: port {unescape(name)} has no edge in the interface document")
            continue
        if pin["x"] is None:
            report.fail("pin-edge", f"dmc_top: port {unescape(name)} is not placed")
            continue
        text = edges[port]
        edge = EDGES[text.split(",")[0].strip()]
        actual = pin_edge(pin, die)
        detail = text.split(",")[1].strip() if "," in text else ""
        fraction = (pin["x"] - die[0]) / width
        misplaced = actual != edge
        if detail == "middle" and abs(fraction - 0.5) > 0.05:
            misplaced = True
        if detail == "west end" and fraction > 0.34:
            misplaced = True
        if detail == "east end" and fraction < 0.66:
            misplaced = True
        if misplaced:
            wrong += 1
            report.fail("pin-edge", f"dmc_top: {unescape(name)} at ({pin['x']}, {pin['y']}) on the {actual} edge, "
                        f"the interface document says {text}")
    report.ok("pin-edge", f"dmc_top: {len(layout['pins'])} pins, {wrong} misplaced")


def pin_edge(pin, die):
    distances = {"left": abs(pin["x"] - die[0]), "right": abs(die[2] - pin["x"]),
                 "bottom": abs(pin["y"] - die[1]), "top": abs(die[3] - pin["y"])}
    return min(distances, key=distances.get)


def check_pins_sw(report, layout, plan):
    die = layout["die"]
    wrong = 0
    for name, pin in layout["pins"].items():
        port = unescape(name)
        base = port.split("[")[0]
        group = next((group for group in plan["pins"]
                      if any(re.fullmatch(pattern.replace("*", ".*"), base) or
                             re.fullmatch(pattern.replace("*", ".*"), port)
                             for pattern in group["pattern"].split())), None)
        if group is None:
            report.fail("pin-edge", f"dmc_sw: port {port} is in no planned pin group")
            continue
        if pin["x"] is None:
            report.fail("pin-edge", f"dmc_sw: port {port} is not placed")
            continue
        actual = pin_edge(pin, die)
        along = pin["x"] if actual in ("top", "bottom") else pin["y"]
        if actual != group["edge"] or not group["begin"] - 1 <= along <= group["end"] + 1:
            wrong += 1
            report.fail("pin-edge", f"dmc_sw: {port} at ({pin['x']}, {pin['y']}) on the {actual} edge, "
                        f"planned {group['edge']} {group['begin']} to {group['end']}")
    report.ok("pin-edge", f"dmc_sw: {len(layout['pins'])} pins, {wrong} misplaced")


def check_layers(report, level, layout, settings):
    signal_limit, supply_limit = limit_top_layer(level)
    flow_top = settings["MAX_ROUTING_LAYER"]
    if LAYERS.index(flow_top) > LAYERS.index(signal_limit):
        report.fail("layers", f"{level}: the flow routes up to {flow_top}, above the limit {signal_limit}")
    allowed = LAYERS.index(settings.get("MAX_CLOCK_ROUTING_LAYER", flow_top))
    for name, pin in layout["pins"].items():
        if pin["layer"] and LAYERS.index(pin["layer"]) > min(allowed, LAYERS.index(signal_limit)):
            report.fail("layers", f"{level}: pin {unescape(name)} on {pin['layer']}")
    for layer in layout["net_layers"]:
        if layer in LAYERS and LAYERS.index(layer) > min(allowed, LAYERS.index(signal_limit)):
            report.fail("layers", f"{level}: signal wiring on {layer}")
    for layer in layout["special_layers"]:
        if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(supply_limit):
            report.fail("layers", f"{level}: supply wiring on {layer}, above {supply_limit}")
    report.ok("layers", f"{level}: signals to {flow_top}, supplies on {sorted(layout['special_layers'])}")


def net_index(layout):
    pins_of = {}
    for net, members in layout["nets"].items():
        for inst, pin in members:
            pins_of[(inst, pin)] = net
    return pins_of


def driver(layout, macros, net):
    for inst, pin in layout["nets"].get(net, []):
        if inst == "PIN":
            port = layout["pins"].get(pin)
            if port and port["direction"] == "INPUT":
                return ("PIN", pin)
            continue
        master = layout["components"].get(inst, {}).get("master")
        if master and macros.get(master, {}).get("pins", {}).get(pin) == "OUTPUT":
            return (inst, pin)
    return None


def clock_port(layout, macros, pins_of, net):
    for _ in range(64):
        source = driver(layout, macros, net)
        if source is None:
            return None
        if source[0] == "PIN":
            return unescape(source[1])
        step = None
        for pin in ("A", "CLK"):
            if (source[0], pin) in pins_of:
                step = pins_of[(source[0], pin)]
                break
        if step is None:
            return None
        net = step
    return None


def check_scan(report, level, layout, settings, folder, macros):
    path = os.path.join(folder, "scan_chains.json")
    if not os.path.isfile(path):
        report.fail("scan", f"{level}: no chain order at {path}")
        return
    with open(path) as handle:
        chains = json.load(handle)
    scan_cell = settings["SCAN_CELL"]
    longest = int(settings["SCAN_CHAIN_MAX_LENGTH"])
    groups = settings["SCAN_GROUPS"].split()
    planned = {}
    for clock, first, count in zip(groups[0::3], groups[1::3], groups[2::3]):
        for index in range(int(first), int(first) + int(count)):
            planned[index] = clock
    pins_of = net_index(layout)
    by_name = {unescape(name): name for name in layout["components"]}
    flops = {name for name, item in layout["components"].items() if re.match(r"sg13g2_(s?df|dl[lh])", item["master"])}
    family = scan_cell.rsplit("_", 1)[0]
    non_scan = [name for name in flops if layout["components"][name]["master"].rsplit("_", 1)[0] != family]
    if non_scan:
        report.fail("scan", f"{level}: {len(non_scan)} flip-flops are not {scan_cell}, such as {unescape(non_scan[0])}")
    if chains.get("domain") != settings["SCAN_DOMAIN"]:
        report.fail("scan-domain", f"{level}: chains recorded in {chains.get('domain')}, the level is {settings['SCAN_DOMAIN']}")
    seen = set()
    for chain in chains["chains"]:
        index = chain["index"]
        if planned.get(index) != chain["clock"]:
            report.fail("scan-clock", f"{level}: chain {index} on {chain['clock']}, planned {planned.get(index)}")
        if len(chain["flops"]) > longest:
            report.fail("scan-length", f"{level}: chain {index} has {len(chain['flops'])} flip-flops, at most {longest} planned")
        previous = ("PIN", f"scan_in[{index}]")
        clocks = set()
        inversions = 0
        for position, flop in enumerate(chain["flops"]):
            name = by_name.get(unescape(flop))
            if name is None or name not in flops:
                report.fail("scan", f"{level}: chain {index} names {flop}, which is no flip-flop of the layout")
                previous = None
                continue
            seen.add(name)
            clocks.add(clock_port(layout, macros, pins_of, pins_of.get((name, "CLK"))))
            source, inverted = through_buffers(layout, macros, pins_of, pins_of.get((name, "SCD")))
            inversions += inverted
            if previous is not None and source != previous:
                report.fail("scan", f"{level}: chain {index} is not wired into {flop} at position {position}")
            previous = (name, "Q")
        if len(clocks) != 1 or chain["clock"] not in clocks:
            report.fail("scan-clock", f"{level}: chain {index} crosses clocks {sorted(str(c) for c in clocks)}")
        last = by_name.get(unescape(chain["flops"][-1])) if chain["flops"] else None
        if inversions:
            report.ok("scan", f"{level}: chain {index} passes {inversions} inverting repair links")
        if last and first_stage(layout, macros, pins_of, last, chain["clock"], settings["SCAN_SYNC_FIRST_STAGE"]):
            report.fail("scan-sync", f"{level}: chain {index} ends on {chain['flops'][-1]}, the first stage of a synchronizer")
    unstitched = [name for name in flops if name not in seen]
    if unstitched:
        report.fail("scan", f"{level}: {len(unstitched)} flip-flops on no chain, such as {unescape(unstitched[0])}")
    missing = sorted(set(planned) - {chain["index"] for chain in chains["chains"]})
    if missing:
        report.fail("scan", f"{level}: planned chains missing: {missing}")
    lengths = [len(chain["flops"]) for chain in chains["chains"]]
    report.ok("scan", f"{level}: {len(chains['chains'])} chains, {min(lengths, default=0)} to {max(lengths, default=0)} long")


def through_buffers(layout, macros, pins_of, net):
    """Driver of a net past the buffers and inverters that repair put in, and
    whether an odd number of inverters lies between."""
    inverted = False
    for _ in range(64):
        source = driver(layout, macros, net) if net else None
        if source is None or source[0] == "PIN":
            return source, inverted
        master = layout["components"][source[0]]["master"]
        if re.match(r"sg13g2_inv_", master):
            inverted = not inverted
        elif not re.match(r"sg13g2_(buf|dlygate)", master):
            return source, inverted
        net = pins_of.get((source[0], "A"))
    return None, inverted


def first_stage(layout, macros, pins_of, name, clock, pattern):
    if re.search(pattern, unescape(name)):
        return True
    net = pins_of.get((name, "D"))
    source = driver(layout, macros, net) if net else None
    if source is None or source[0] == "PIN" or (source[0], "SCD") not in pins_of:
        return False
    return clock_port(layout, macros, pins_of, pins_of.get((source[0], "CLK"))) != clock


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sw", help="build folder of dmc_sw")
    parser.add_argument("--top", help="build folder of dmc_top")
    parser.add_argument("--quiet", action="store_true", help="print failures only")
    parser.add_argument("--stage", default="3_place", help="layout read from each folder, 3_place or 6_final")
    args = parser.parse_args()
    report = Report(args.quiet)
    macros = library()

    areas = {}
    for level, folder in (("dmc_sw", args.sw), ("dmc_top", args.top)):
        if not folder:
            continue
        path = os.path.join(folder, f"{args.stage}.def")
        if not os.path.isfile(path):
            report.fail("input", f"{level}: no layout at {path}")
            continue
        layout = read_def(path)
        plan = floorplan.plan(level)
        settings = floorplan.read_settings(level)
        if any(abs(a - b) > 0.01 for a, b in zip(layout["die"], plan["die"])):
            report.fail("outline", f"{level}: die {layout['die']}, planned {plan['die']}")
        unknown = sorted({item["master"] for item in layout["components"].values() if item["master"] not in macros})
        if unknown:
            report.fail("input", f"{level}: no LEF for {', '.join(unknown)}")
            continue
        boxes = check_macros(report, level, layout, plan, macros)
        check_halos(report, level, layout, plan, boxes, macros)
        if level == "dmc_top":
            check_pins_top(report, layout)
        else:
            check_pins_sw(report, layout, plan)
        check_layers(report, level, layout, settings)
        check_scan(report, level, layout, settings, folder, macros)
        areas[level] = standard_cell_area(layout, macros)

        if level == "dmc_sw":
            blocked = sum((item["width"] + 2 * plan["halo"]) * (item["height"] + 2 * plan["halo"]) for item in plan["macros"])
            free = floorplan.box_area(plan["core"]) - blocked
            density = areas[level] / free
            limit = plan["density_max"]
            text = f"dmc_sw: cells {areas[level]:.0f} um2 over {free:.0f} um2 free of macros and keep-outs is {100 * density:.1f}%"
            if density > limit:
                report.fail("density", f"{text}, above {100 * limit:.0f}%")
            else:
                report.ok("density", f"{text}, at most {100 * limit:.0f}%")

    if "dmc_sw" in areas and "dmc_top" in areas:
        top = floorplan.plan("dmc_top")
        sw = floorplan.plan("dmc_sw")
        sram = floorplan.macro_area(top["macros"]) + floorplan.macro_area(sw["macros"])
        core = floorplan.box_area(top["core"])
        utilization = (areas["dmc_sw"] + areas["dmc_top"] + sram) / core
        target = top["utilization_target"]
        band = top["utilization_band"]
        text = (f"cells {areas['dmc_sw']:.0f} + {areas['dmc_top']:.0f} um2 and SRAMs {sram:.0f} um2 over the "
                f"top's core {core:.0f} um2 is {100 * utilization:.1f}%")
        if abs(utilization - target) > band:
            report.fail("utilization", f"{text}, outside {100 * (target - band):.0f} to {100 * (target + band):.0f}%")
        else:
            report.ok("utilization", f"{text}, target {100 * target:.0f}%")
    else:
        report.fail("utilization", "needs both placed levels")

    kinds = sorted({key for key, _ in report.failures})
    print(f"floorplan check: {len(report.failures)} failures" + (f" ({', '.join(kinds)})" if kinds else ""))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
