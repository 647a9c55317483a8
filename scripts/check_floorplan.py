#!/usr/bin/env python3
"""Holds the placed levels to the floorplan, scan and spare-cell targets.

    check_floorplan.py --sw build/pnr/dmc_sw --top build/pnr/dmc_top

Each folder holds a level's 3_place.def (or the layout that --stage names) and
scan_chains.json. Exits 1 on any failure, and when a check can't be run.
"""

import argparse
import csv
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
import floorplan  # noqa: E402
import settings as layout_settings  # noqa: E402

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
ORIENTATIONS = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}
EDGES = {"north": "top", "south": "bottom", "west": "left", "east": "right"}
FILLERS = re.compile(r"sg13g2_(fill|decap|antennanp)")
TAPS = re.compile(r"tap", re.I)
SUPPLY_NAME = re.compile(r"(VDD|VSS|VCC|GND|VPWR|VGND)\w*!?", re.I)
FLOP_PINS = {"CLK", "RESET_B", "SCE", "SCD"}

# spare cells
SPARE_SHARE_MIN = 0.009
SPARE_REACH_LIMIT = 250.0
CLUSTER_SPAN = 60.0
BUCKET = 20.0
USED_HEADER = ["spare", "master", "cluster", "gate", "pin", "net"]
TIE_CELLS = re.compile(r"sg13g2_tie")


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
              "special_layers": set(), "net_layers": set(), "nets": {}, "net_use": {}, "special_nets": {}}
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
        layout["special_nets"][item.split()[1]] = connections(item)
    for item in statements(text, "NETS"):
        name = item.split()[1]
        layout["nets"][name] = [(inst, unescape(pin) if inst == "PIN" else pin) for inst, pin in connections(item)]
        use = re.search(r"\+\s+USE\s+(\w+)", item)
        if use:
            layout["net_use"][name] = use.group(1)
        layout["net_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", item))
    return layout


def connections(item):
    # only the part ahead of the first option, so that the points of routed
    # wires are not taken for pins
    head = re.split(r"\s\+\s", item, maxsplit=1)[0]
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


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
                    macros[name] = {"size": None, "pins": {}, "uses": {}}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    macros[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "USE":
                    macros[name]["uses"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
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
        return None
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
    unstitched = sorted(name for name in flops if name not in seen)
    if unstitched:
        report.fail("scan", f"{level}: {len(unstitched)} flip-flops on no chain, such as {unescape(unstitched[0])}")
    missing = sorted(set(planned) - {chain["index"] for chain in chains["chains"]})
    if missing:
        report.fail("scan", f"{level}: planned chains missing: {missing}")
    lengths = [len(chain["flops"]) for chain in chains["chains"]]
    report.ok("scan", f"{level}: {len(chains['chains'])} chains, {min(lengths, default=0)} to {max(lengths, default=0)} long")
    return chains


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


def report_some(report, key, level, problems, limit=5):
    for text in problems[:limit]:
        report.fail(key, f"{level}: {text}")
    if len(problems) > limit:
        report.fail(key, f"{level}: {len(problems)} in all")


def cell_box(component, macros):
    width, height = macros[component["master"]]["size"]
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def centre_of(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def find_spares(layout, prefix):
    spare = re.compile(rf"{re.escape(prefix)}_(\d+)_([a-z0-9]+_\d+)_(\d+)$")
    tie = re.compile(rf"{re.escape(prefix)}_(\d+)_tie_(\d+)$")
    clusters = {}
    strays = []
    for name in layout["components"]:
        if not name.startswith(prefix + "_"):
            continue
        match = tie.match(name) or spare.match(name)
        if not match:
            strays.append(name)
            continue
        cluster = clusters.setdefault(match.group(1), {"cells": [], "ties": []})
        cluster["ties" if match.re is tie else "cells"].append(name)
    return clusters, strays


def pin_direction(layout, macros, inst, pin):
    if inst == "PIN":
        port = layout["pins"].get(pin)
        return port["direction"] if port else None
    master = layout["components"].get(inst, {}).get("master")
    return macros.get(master, {}).get("pins", {}).get(pin)


def supply_of(layout, net):
    if net in layout["special_nets"] or layout["net_use"].get(net) in ("POWER", "GROUND"):
        return True
    return bool(SUPPLY_NAME.fullmatch(unescape(net)))


def scan_loads(layout, macros, pins_of, net, source, depth=0):
    """Loads of a spare flip-flop's Q that are not the scan path: the next SCD,
    a scan_out port, or either of them behind repair buffers."""
    wrong = []
    for inst, pin in layout["nets"].get(net, []):
        if (inst, pin) == source:
            continue
        if inst == "PIN":
            if not pin.startswith("scan_out"):
                wrong.append(f"port {pin}")
            continue
        master = layout["components"].get(inst, {}).get("master", "")
        # an antenna diode that the router put on the scan net is no load
        if pin == "SCD" or re.match(r"sg13g2_antenna", master):
            continue
        if pin == "A" and depth < 16 and re.match(r"sg13g2_(buf|inv|dlygate)", master):
            outputs = [name for name, direction in macros[master]["pins"].items() if direction == "OUTPUT"]
            following = pins_of.get((inst, outputs[0])) if outputs else None
            if following:
                wrong += scan_loads(layout, macros, pins_of, following, (inst, outputs[0]), depth + 1)
            continue
        wrong.append(f"{unescape(inst)} {pin}")
    return wrong


def supply_pins(layout):
    """Supply nets of cell pins by SPECIALNETS: those named per instance, and
    those given for every instance by a wildcard."""
    named = {}
    every = {}
    for net, members in layout["special_nets"].items():
        for inst, pin in members:
            if inst == "*":
                every.setdefault(pin, []).append(net)
            elif inst != "PIN":
                named.setdefault((inst, pin), []).append(net)
    return named, every


def read_used(path):
    """Spares that a metal-only change used, by name: master, cluster, gate
    and the net of each listed pin, as the layout's DEF writes it."""
    used = {}
    problems = []
    header = None
    with open(path, newline="") as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = [field.strip() for field in next(csv.reader([line.rstrip("\r\n")]))]
            where = f"{os.path.basename(path)} line {number}"
            if header is None:
                if fields != USED_HEADER:
                    problems.append(f"{where} is no header {','.join(USED_HEADER)}")
                    return used, problems
                header = fields
                continue
            if len(fields) != len(USED_HEADER) or not all(fields) or not fields[2].isdigit():
                problems.append(f"{where} cannot be read: {line.strip()}")
                continue
            spare, master, cluster, gate, pin, net = fields
            entry = used.setdefault(spare, {"master": master, "cluster": cluster, "gate": gate, "pins": {}})
            if (entry["master"], int(entry["cluster"]), entry["gate"]) != (master, int(cluster), gate):
                problems.append(f"{where} gives {spare} as {master} of cluster {cluster} for {gate}, an earlier "
                                f"line as {entry['master']} of cluster {entry['cluster']} for {entry['gate']}")
            elif pin in entry["pins"]:
                problems.append(f"{where} lists {spare} {pin} a second time")
            else:
                entry["pins"][pin] = net
    if header is None:
        problems.append(f"{os.path.basename(path)} has no header {','.join(USED_HEADER)}")
    return used, problems


def net_drivers(layout, macros, net):
    return [(inst, pin) for inst, pin in layout["nets"].get(net, [])
            if pin_direction(layout, macros, inst, pin) == ("INPUT" if inst == "PIN" else "OUTPUT")]


def check_used(report, level, layout, macros, spares, cluster_of, pins_of, used):
    """Listed spares against the layout. Returns the listed names that are
    spares of the level, and the problems found."""
    components = layout["components"]
    named, _ = supply_pins(layout)
    problems = []
    found = []
    for name, entry in sorted(used.items()):
        if name not in spares:
            what = ("a tie cell" if name in cluster_of else
                    f"a {components[name]['master']} of the logic" if name in components else "in no cell of the layout")
            problems.append(f"{name} on the list is no spare of {level}, it is {what}")
            continue
        found.append(name)
        master = components[name]["master"]
        if entry["master"] != master:
            problems.append(f"{name} is {master}, the list gives {entry['master']}")
        if int(entry["cluster"]) != int(cluster_of[name]):
            problems.append(f"{name} is in cluster {cluster_of[name]}, the list gives {entry['cluster']}")
        signals = {pin: direction for pin, direction in macros[master]["pins"].items()
                   if macros[master]["uses"].get(pin) not in ("POWER", "GROUND")}
        for pin in sorted(set(entry["pins"]) - set(signals)):
            problems.append(f"{name} ({master}) has no signal pin {pin}")
        on_tie = []
        constants = []
        for pin, direction in sorted(signals.items()):
            net = pins_of.get((name, pin))
            given = entry["pins"].get(pin)
            if given is None and not (direction == "INPUT" and pin in FLOP_PINS):
                problems.append(f"{name} {pin} is on {unescape(net) if net else 'no net'} and not on the list")
                continue
            if direction == "INPUT":
                if named.get((name, pin)) or (net and supply_of(layout, net)):
                    on_tie.append(f"{pin} on {(named.get((name, pin)) or [net])[0]}")
                    continue
                drivers = net_drivers(layout, macros, net) if net else []
                ties = [inst for inst, _ in drivers if inst != "PIN" and TIE_CELLS.match(components[inst]["master"])]
                # a constant input stays on its own cluster's tie when the list says so
                if ties and given == net and cluster_of.get(ties[0]) == cluster_of[name]:
                    constants.append(pin)
                    continue
                if ties:
                    on_tie.append(f"{pin} on {unescape(net)} of {unescape(ties[0])}")
                    continue
                if net is None:
                    problems.append(f"{name} {pin} is unconnected, the list gives {given}")
                elif given is not None and net != given:
                    problems.append(f"{name} {pin} is on {net}, the list gives {given}")
                elif not drivers:
                    problems.append(f"{name} {pin} is on {unescape(net)}, which has no driver")
                continue
            if net is None:
                problems.append(f"{name} {pin} is open, the list gives {given}")
                continue
            if net != given:
                problems.append(f"{name} {pin} is on {net}, the list gives {given}")
            members = layout["nets"].get(net, [])
            if not [member for member in members if member != (name, pin)]:
                problems.append(f"{name} {pin} drives nothing on {unescape(net)}")
            others = [member for member in net_drivers(layout, macros, net) if member != (name, pin)]
            if others:
                problems.append(f"{name} {pin} shares {unescape(net)} with driver {' '.join(map(unescape, others[0]))}")
        if on_tie:
            problems.append(f"{name} is on the list of used spares for {entry['gate']}, yet still tied: {', '.join(on_tie)}")
        elif constants and len(constants) == len([pin for pin in signals.values() if pin == "INPUT"]):
            problems.append(f"{name} is on the list of used spares for {entry['gate']}, yet still tied: every input is "
                            "on a tie")
    report_some(report, "spare-used", level, problems)
    return found, problems


def wired_in(layout, macros, pins_of, name):
    """Signs that an unlisted spare takes part in the logic: an input driven
    by something other than a tie cell, an output with a load off the scan
    path."""
    components = layout["components"]
    master = components[name]["master"]
    signs = []
    for pin, direction in sorted(macros[master]["pins"].items()):
        net = pins_of.get((name, pin))
        if net is None or macros[master]["uses"].get(pin) in ("POWER", "GROUND"):
            continue
        if direction == "INPUT" and pin not in FLOP_PINS:
            drivers = [member for member in net_drivers(layout, macros, net)
                       if member[0] == "PIN" or not TIE_CELLS.match(components[member[0]]["master"])]
            if drivers:
                signs.append(f"{pin} on {unescape(net)} from {' '.join(map(unescape, drivers[0]))}")
        elif direction == "OUTPUT":
            if pin == "Q" and "SCD" in macros[master]["pins"]:
                loads = scan_loads(layout, macros, pins_of, net, (name, pin))
            else:
                loads = [" ".join(map(unescape, member)) for member in layout["nets"].get(net, []) if member != (name, pin)]
            if loads:
                signs.append(f"{pin} drives {loads[0]}" + (f" and {len(loads) - 1} more" if len(loads) > 1 else ""))
    return signs


def check_spares(report, level, layout, settings, plan, macros, chains, used=None):
    wanted = ["SPARE_PREFIX", "SPARE_MIX", "SPARE_TIE", "SPARE_TIE_FANOUT", "SPARE_CLUSTERS", "SPARE_CLOCKS", "POWER_NET"]
    if level == "dmc_top":
        wanted.append("SPARE_GAP")
    missing = [key for key in wanted if key not in settings]
    if missing:
        report.fail("spare-count", f"{level}: cannot run, the settings lack {', '.join(missing)}")
        return
    prefix = settings["SPARE_PREFIX"]
    words = settings["SPARE_MIX"].split()
    mix = {master: int(count) for master, count in zip(words[0::2], words[1::2])}
    tie_master, tie_pin = settings["SPARE_TIE"].split()
    unknown = sorted(master for master in list(mix) + [tie_master] if master not in macros)
    if unknown:
        report.fail("spare-count", f"{level}: cannot run, no LEF for {', '.join(unknown)}")
        return
    fanout = int(settings["SPARE_TIE_FANOUT"])
    clocks = settings["SPARE_CLOCKS"].split()
    power = settings["POWER_NET"]
    tied_inputs = sum(count * sum(1 for pin, direction in macros[master]["pins"].items()
                                  if direction == "INPUT" and pin not in FLOP_PINS
                                  and macros[master]["uses"].get(pin) not in ("POWER", "GROUND"))
                      for master, count in mix.items())
    ties_each = -(-tied_inputs // fanout)
    flop_tied = sum(1 for pin, direction in macros[settings["SCAN_CELL"]]["pins"].items()
                    if direction == "INPUT" and pin not in FLOP_PINS
                    and macros[settings["SCAN_CELL"]]["uses"].get(pin) not in ("POWER", "GROUND")) \
        if settings.get("SCAN_CELL") in macros else 0
    components = layout["components"]
    clusters, strays = find_spares(layout, prefix)
    cluster_of = {name: number for number, cluster in clusters.items() for name in cluster["cells"] + cluster["ties"]}
    pins_of = net_index(layout)

    # count
    spares = [name for cluster in clusters.values() for name in cluster["cells"]]
    ties = [name for cluster in clusters.values() for name in cluster["ties"]]
    cells = [name for name, item in components.items()
             if item["master"].startswith("sg13g2_") and not FILLERS.match(item["master"])
             and not TAPS.search(item["master"])]
    share = len(spares) / len(cells) if cells else 0.0
    text = (f"{len(clusters)} clusters, {len(spares)} spares and {len(ties)} tie cells; "
            f"the spares are {100 * share:.2f}% of {len(cells)} cells")
    planned = int(settings["SPARE_CLUSTERS"])
    if len(clusters) < planned:
        report.fail("spare-count", f"{level}: {text}, {planned} clusters planned")
    if share < SPARE_SHARE_MIN:
        report.fail("spare-count", f"{level}: {text}, at least {100 * SPARE_SHARE_MIN:.1f}% wanted")
    if used is not None:
        counts = {}
        for name in set(used) & set(spares):
            counts[components[name]["master"]] = counts.get(components[name]["master"], 0) + 1
        kinds = ", ".join(f"{count} {master}" for master, count in sorted(counts.items()))
        text += f", {sum(counts.values())} of the spares used" + (f" ({kinds})" if kinds else "")
    if len(clusters) >= planned and share >= SPARE_SHARE_MIN:
        report.ok("spare-count", f"{level}: {text}, at least {planned} clusters and {100 * SPARE_SHARE_MIN:.1f}%")
    if strays:
        report_some(report, "spare-name", level, [f"{unescape(name)} ({components[name]['master']}) carries the "
                                                  f"spare prefix but is no spare" for name in sorted(strays)])
    else:
        report.ok("spare-name", f"{level}: every cell named {prefix}_* is a spare or a spare's tie")

    # mix and extent of each cluster
    problems = []
    unplaced = []
    boxes = {}
    flop_master = settings.get("SCAN_CELL")
    for number, cluster in sorted(clusters.items()):
        counts = {}
        for name in cluster["cells"]:
            counts[components[name]["master"]] = counts.get(components[name]["master"], 0) + 1
        # a cluster holds the mix's flip-flops once for each clock within its reach
        wanted_mix = dict(mix)
        if flop_master in mix and counts.get(flop_master, 0) % mix[flop_master] == 0 \
                and 1 <= counts.get(flop_master, 0) // mix[flop_master] <= len(clocks):
            wanted_mix[flop_master] = counts[flop_master]
        if counts != wanted_mix:
            extra = {master: count - wanted_mix.get(master, 0) for master, count in counts.items()
                     if count > wanted_mix.get(master, 0)}
            short = {master: count - counts.get(master, 0) for master, count in wanted_mix.items()
                     if counts.get(master, 0) < count}
            problems.append(f"cluster {number} has {extra or 'nothing'} beyond the mix and lacks {short or 'nothing'}")
        inputs = tied_inputs + (wanted_mix.get(flop_master, 0) - mix.get(flop_master, 0)) * flop_tied
        wanted_ties = -(-inputs // fanout)
        wrong_ties = [name for name in cluster["ties"] if components[name]["master"] != tie_master]
        if len(cluster["ties"]) != wanted_ties or wrong_ties:
            problems.append(f"cluster {number} has {len(cluster['ties'])} tie cells ({len(wrong_ties)} not {tie_master}), "
                            f"{wanted_ties} wanted for {inputs} inputs")
        for name in cluster["cells"] + cluster["ties"]:
            if components[name].get("placed"):
                boxes[name] = cell_box(components[name], macros)
            else:
                unplaced.append(name)
        placed = [boxes[name] for name in cluster["cells"] + cluster["ties"] if name in boxes]
        if placed:
            span = max(max(box[2] for box in placed) - min(box[0] for box in placed),
                       max(box[3] for box in placed) - min(box[1] for box in placed))
            cluster["span"] = span
            if span > CLUSTER_SPAN:
                problems.append(f"cluster {number} spreads over {span:.1f} um, at most {CLUSTER_SPAN:.0f}")
    report_some(report, "spare-mix", level, problems)
    if not problems:
        widest = max((cluster.get("span", 0.0) for cluster in clusters.values()), default=0.0)
        report.ok("spare-mix", f"{level}: every cluster holds the mix of {sum(mix.values())} cells, its flip-flops "
                  f"once for each clock within reach, and {ties_each} or more ties, the widest spans {widest:.1f} um "
                  f"of at most {CLUSTER_SPAN:.0f}")

    # region and domain
    keepouts = []
    for name, component in components.items():
        if component["master"].startswith("RM_IHPSG13") and component.get("placed"):
            halo = max([plan["halo"]] + (component["halo"] or []))
            box = box_of(component, macros)
            keepouts.append((f"the keep-out of {unescape(name)}", [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]))
    if level == "dmc_top":
        partition = plan["partition"]
        box = partition["box"]
        instance = components.get(partition["instance"])
        if instance and instance.get("placed") and instance["master"] in macros:
            box = box_of(instance, macros)
        margin = partition["halo"] + float(settings["SPARE_GAP"])
        keepouts.append((f"the partition's keep-out and channel ({margin:.0f} um)",
                         [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]))
    problems = [f"{unescape(name)} has no place" for name in unplaced]
    for name, box in sorted(boxes.items()):
        if not inside(box, plan["core"]):
            problems.append(f"{unescape(name)} at ({box[0]:.2f}, {box[1]:.2f}) leaves the core")
        for what, keepout in keepouts:
            if overlap(box, keepout):
                problems.append(f"{unescape(name)} at ({box[0]:.2f}, {box[1]:.2f}) lies in {what}")
    report_some(report, "spare-region", level, problems)
    if not problems:
        srams = sum(1 for what, _ in keepouts if "partition" not in what)
        text = f"{level}: {len(boxes)} spare and tie cells inside the core, outside {srams} SRAM keep-outs"
        if level == "dmc_top":
            text += f" and the partition's keep-out and channel ({margin:.0f} um)"
        report.ok("spare-region", text)

    named, every = supply_pins(layout)
    problems = []
    checked = 0
    ungiven = 0
    for name in boxes:
        master = components[name]["master"]
        for pin, use in macros[master]["uses"].items():
            if use != "POWER":
                continue
            nets = named.get((name, pin)) or every.get(pin, [])
            if len(set(nets)) != 1:
                ungiven += 1
                if named.get((name, pin)):
                    problems.append(f"{unescape(name)} {pin} joins {sorted(set(nets))}")
                continue
            checked += 1
            if nets[0] != power:
                problems.append(f"{unescape(name)} {pin} is on {nets[0]}, not {power}")
    report_some(report, "spare-domain", level, problems)
    if not problems:
        if checked:
            report.ok("spare-domain", f"{level}: {checked} spare power pins on {power} by the layout's supply nets"
                      + (f", {ungiven} not given" if ungiven else ""))
        else:
            report.ok("spare-domain", f"{level}: the layout gives no supply connections of the spares, unchecked")

    # spares that a metal-only change used
    taken = set()
    if used is not None:
        found, problems = check_used(report, level, layout, macros, set(spares), cluster_of, pins_of, used)
        taken = set(found)
        if not problems:
            report.ok("spare-used", f"{level}: {len(found)} used spares, on the listed nets and off their ties "
                      "but for listed constants, "
                      "its outputs driving a load")
        problems = []
        for name in spares:
            if name in taken:
                continue
            signs = wired_in(layout, macros, pins_of, name)
            if signs:
                problems.append(f"{name} ({components[name]['master']}, cluster {cluster_of[name]}) is wired into "
                                f"the logic ({'; '.join(signs[:2])}) and is not on the list of used spares")
        report_some(report, "spare-unlisted", level, problems)
        if not problems:
            report.ok("spare-unlisted", f"{level}: no spare off the list takes part in the logic")

    # tied inputs and open outputs
    problems = []
    tied = 0
    scan_outputs = 0
    for name in spares:
        if name in taken:
            continue
        master = components[name]["master"]
        number = cluster_of[name]
        for pin, direction in sorted(macros[master]["pins"].items()):
            if macros[master]["uses"].get(pin) in ("POWER", "GROUND"):
                continue
            net = pins_of.get((name, pin))
            if direction == "OUTPUT":
                loads = [member for member in layout["nets"].get(net, []) if member != (name, pin)] if net else []
                if not loads:
                    continue
                if pin == "Q" and "SCD" in macros[master]["pins"]:
                    wrong = scan_loads(layout, macros, pins_of, net, (name, pin))
                    if wrong:
                        problems.append(f"{unescape(name)} Q drives {', '.join(wrong[:3])} beside the scan chain")
                    scan_outputs += 1
                    continue
                named_loads = ", ".join(" ".join(map(unescape, load)) for load in loads[:3])
                problems.append(f"{unescape(name)} {pin} drives {named_loads}" +
                                (f" and {len(loads) - 3} more" if len(loads) > 3 else ""))
                continue
            if direction != "INPUT" or pin in FLOP_PINS:
                continue
            supplies = named.get((name, pin))
            if supplies:
                problems.append(f"{unescape(name)} {pin} is on supply net {supplies[0]}")
                continue
            if net is None:
                problems.append(f"{unescape(name)} {pin} is unconnected")
                continue
            if supply_of(layout, net):
                problems.append(f"{unescape(name)} {pin} is on supply net {unescape(net)}")
                continue
            members = layout["nets"].get(net, [])
            ports = [port for inst, port in members if inst == "PIN"]
            drivers = [(inst, driven) for inst, driven in members
                       if inst != "PIN" and pin_direction(layout, macros, inst, driven) == "OUTPUT"]
            if ports:
                problems.append(f"{unescape(name)} {pin} reaches port {ports[0]}")
            elif not drivers:
                problems.append(f"{unescape(name)} {pin} is on {unescape(net)}, which has no driver")
            elif len(drivers) != 1 or components[drivers[0][0]]["master"] != tie_master or drivers[0][1] != tie_pin:
                problems.append(f"{unescape(name)} {pin} is driven by {[' '.join(map(unescape, item)) for item in drivers]}, "
                                f"not by one {tie_master}")
            elif cluster_of.get(drivers[0][0]) != number:
                problems.append(f"{unescape(name)} {pin} is tied by {unescape(drivers[0][0])} of another cluster")
            else:
                tied += 1
    for name in ties:
        net = pins_of.get((name, tie_pin))
        if net is None:
            continue
        if supply_of(layout, net):
            problems.append(f"tie {unescape(name)} drives supply net {unescape(net)}")
            continue
        loads = [member for member in layout["nets"].get(net, []) if member != (name, tie_pin)]
        if len(loads) > fanout:
            problems.append(f"tie {unescape(name)} holds {len(loads)} loads, at most {fanout}")
        strangers = [member for member in loads if cluster_of.get(member[0]) != cluster_of[name] or member[0] in ties]
        if strangers:
            problems.append(f"tie {unescape(name)} reaches {' '.join(map(unescape, strangers[0]))} outside its cluster's spares")
    report_some(report, "spare-tie", level, problems)
    if not problems:
        report.ok("spare-tie", f"{level}: {tied} spare inputs on {len(ties)} tie nets of their own cluster, at most "
                  f"{fanout} a tie; outputs open but for {scan_outputs} flip-flop outputs on the scan path"
                  + (f"; the {len(taken)} used spares are not held to this" if used is not None else ""))

    # flip-flops: clock, reset and scan
    all_flops = [name for name in spares if "CLK" in macros[components[name]["master"]]["pins"]]
    flops = [name for name in all_flops if name not in taken]
    spared = f"{len(flops)} unused spare flip-flops" if used is not None else f"{len(flops)} spare flip-flops"
    stitched = {}
    for chain in (chains or {}).get("chains", []):
        for flop in chain["flops"]:
            stitched[unescape(flop)] = chain
    clock_of = {name: clock_port(layout, macros, pins_of, pins_of.get((name, "CLK"))) for name in all_flops}
    problems = []
    for name in flops:
        if clock_of[name] not in clocks:
            problems.append(f"{unescape(name)} is clocked from {clock_of[name]}, not from {' or '.join(clocks)}")
    report_some(report, "spare-clock", level, problems)
    if not problems:
        counts = {clock: sum(1 for name in flops if clock_of[name] == clock) for clock in clocks}
        report.ok("spare-clock", f"{level}: {spared}, " +
                  ", ".join(f"{count} on {clock}" for clock, count in counts.items()))

    roots = {}
    for name, component in components.items():
        if name in cluster_of or "RESET_B" not in macros.get(component["master"], {}).get("pins", {}):
            continue
        source, _ = through_buffers(layout, macros, pins_of, pins_of.get((name, "RESET_B")))
        roots[source] = roots.get(source, 0) + 1
    problems = []
    for name in flops:
        source, _ = through_buffers(layout, macros, pins_of, pins_of.get((name, "RESET_B")))
        if source is None:
            problems.append(f"{unescape(name)} RESET_B has no driver")
        elif source[0] != "PIN" and re.match(r"sg13g2_tie", components[source[0]]["master"]):
            problems.append(f"{unescape(name)} RESET_B is tied by {unescape(source[0])} "
                            f"({components[source[0]]['master']})")
        elif not roots.get(source):
            problems.append(f"{unescape(name)} RESET_B comes from {' '.join(map(unescape, source))}, "
                            f"which resets no other flip-flop")
    report_some(report, "spare-reset", level, problems)
    if not problems:
        report.ok("spare-reset", f"{level}: {spared} reset with other flip-flops, none by a tie cell")

    problems = []
    for name in flops:
        source, _ = through_buffers(layout, macros, pins_of, pins_of.get((name, "SCE")))
        if source != ("PIN", "scan_en"):
            problems.append(f"{unescape(name)} SCE comes from {' '.join(map(unescape, source)) if source else 'nothing'}, "
                            f"not scan_en")
        chain = stitched.get(unescape(name))
        if chain is None:
            problems.append(f"{unescape(name)} is on no scan chain")
        elif chain["clock"] != clock_of[name]:
            problems.append(f"{unescape(name)} on {clock_of[name]} is on chain {chain['index']} of {chain['clock']}")
    report_some(report, "spare-scan", level, problems)
    if not problems:
        report.ok("spare-scan", f"{level}: {spared} on scan_en and on chains of their own clock")

    # reach of the full set, held to the bound
    scope = "every spare, used or not: " if used is not None else ""
    centres = cluster_centres(clusters, boxes, set())
    logic = [name for name in cells if name not in cluster_of and components[name].get("placed")]
    farthest = spare_reach(components, macros, logic, centres)
    if farthest is None:
        report.fail("spare-reach", f"{level}: no spare clusters or no logic to measure")
        return
    text = f"{level}: {scope}{cluster_reach_text(farthest, logic)}, at most {SPARE_REACH_LIMIT:.0f} um"
    if farthest[0] > SPARE_REACH_LIMIT:
        report.fail("spare-reach", text)
    else:
        report.ok("spare-reach", text)
    if used is not None:
        farthest = spare_reach(components, macros, logic, cluster_centres(clusters, boxes, taken))
        text = cluster_reach_text(farthest, logic) if farthest else "no cluster keeps an unused spare"
        report.ok("spare-reach", f"{level}: unused spares only, reported and not held to the bound: {text}")

    # every flip-flop has a spare flip-flop of its own clock within reach
    for clock in clocks:
        own = [other for other, component in components.items()
               if other not in cluster_of and component.get("placed")
               and "CLK" in macros.get(component["master"], {}).get("pins", {})
               and component["master"].startswith("sg13g2_sdf")
               and clock_port(layout, macros, pins_of, pins_of.get((other, "CLK"))) == clock]
        if not own:
            continue
        spare_places = [centre_of(boxes[name]) + (name,) for name in all_flops
                        if clock_of.get(name) == clock and name in boxes]
        if not spare_places:
            report.fail("spare-reach", f"{level}: {len(own)} flip-flops on {clock} and no spare flip-flop on it")
            continue
        farthest = spare_reach(components, macros, own, spare_places)
        text = f"{level}: {scope}{flop_reach_text(farthest, clock, own)}, at most {SPARE_REACH_LIMIT:.0f} um"
        if farthest[0] > SPARE_REACH_LIMIT:
            report.fail("spare-reach", text)
        else:
            report.ok("spare-reach", text)
        if used is not None:
            remaining = [place for place in spare_places if place[2] not in taken]
            farthest = spare_reach(components, macros, own, remaining)
            text = flop_reach_text(farthest, clock, own) if farthest else f"no unused spare flip-flop on {clock}"
            report.ok("spare-reach", f"{level}: unused spares only, reported and not held to the bound: {text}")


def cluster_centres(clusters, boxes, taken):
    """Middle of each cluster's spares and ties. With spares taken out, a
    cluster that keeps none of its spares drops out."""
    centres = []
    for number, cluster in sorted(clusters.items()):
        spares = [name for name in cluster["cells"] if name not in taken]
        if not spares and cluster["cells"]:
            continue
        points = [centre_of(boxes[name]) for name in spares + cluster["ties"] if name in boxes]
        if points:
            centres.append((sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points), number))
    return centres


def cluster_reach_text(farthest, logic):
    distance, name, point, centre = farthest
    return (f"largest distance {distance:.1f} um, from {unescape(name)} at ({point[0]:.1f}, {point[1]:.1f}) "
            f"to cluster {centre[2]} at ({centre[0]:.1f}, {centre[1]:.1f}), over {len(logic)} cells")


def flop_reach_text(farthest, clock, own):
    distance, name, point, centre = farthest
    return (f"flip-flops on {clock}: largest distance {distance:.1f} um to a spare flip-flop of that "
            f"clock, from {unescape(name)} to {unescape(centre[2])}, over {len(own)} flip-flops")


def spare_reach(components, macros, logic, centres):
    """Logic cell farthest from its nearest cluster centre, by Manhattan
    distance. A cell lies within BUCKET of its bucket's middle, so only the
    centres within 2 BUCKET of the middle's nearest can be nearest to it."""
    if not logic or not centres:
        return None
    buckets = {}
    for name in logic:
        x, y = centre_of(cell_box(components[name], macros))
        buckets.setdefault((int(x // BUCKET), int(y // BUCKET)), []).append((x, y, name))
    farthest = None
    for (column, row), members in buckets.items():
        middle_x = (column + 0.5) * BUCKET
        middle_y = (row + 0.5) * BUCKET
        distances = [abs(middle_x - x) + abs(middle_y - y) for x, y, _ in centres]
        nearest = min(distances)
        candidates = [centre for centre, distance in zip(centres, distances) if distance <= nearest + 2 * BUCKET]
        for x, y, name in members:
            distance, centre = min((abs(x - cx) + abs(y - cy), (cx, cy, number)) for cx, cy, number in candidates)
            if farthest is None or distance > farthest[0]:
                farthest = (distance, name, (x, y), centre)
    return farthest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sw", help="build folder of dmc_sw")
    parser.add_argument("--top", help="build folder of dmc_top")
    parser.add_argument("--quiet", action="store_true", help="print failures only")
    parser.add_argument("--stage", default="3_place", help="layout read from each folder, 3_place or 6_final")
    parser.add_argument("--sw-used", help="spares of dmc_sw that a metal-only change used, with their nets")
    parser.add_argument("--top-used", help="the same for dmc_top")
    args = parser.parse_args()
    report = Report(args.quiet)
    macros = library()

    # lists of used spares
    lists = {}
    for level, folder, path in (("dmc_sw", args.sw, args.sw_used), ("dmc_top", args.top, args.top_used)):
        if not path:
            continue
        if not folder:
            report.fail("spare-used", f"{level}: a list of used spares ({path}) and no layout to hold it to")
        elif not os.path.isfile(path):
            report.fail("spare-used", f"{level}: cannot run, no list of used spares at {path}")
        else:
            lists[level], problems = read_used(path)
            report_some(report, "spare-used", level, problems)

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
        settings = layout_settings.level(level)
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
        chains = check_scan(report, level, layout, settings, folder, macros)
        check_spares(report, level, layout, settings, plan, macros, chains, lists.get(level))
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
