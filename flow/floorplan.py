#!/usr/bin/env python3
"""Regions, macro slots, pin spans and supply taps of dmc_sw and dmc_top,
from the macro sizes and the outlines in the flow's settings.

    floorplan.py LEVEL --out build/pnr/LEVEL

writes floorplan.json and floorplan_data.tcl there. scripts/check_floorplan.py
imports plan().
"""

import argparse
import json
import math
import os
import re
import sys

import settings as layout_settings

PLANE_MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"
NODE_MACRO = "RM_IHPSG13_1P_256x32_c2_bm_bist"

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
TM1_OFFSET = 1.64
TM1_PITCH = 2.28
TM1_WIDTH = 1.64
TM1_SPACING = 1.64


def numbers(text):
    return [float(word) for word in text.split()]


def sram_lef(master):
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    return os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", master + ".lef")


def macro_size(master):
    with open(sram_lef(master)) as handle:
        for line in handle:
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match:
                return float(match.group(1)), float(match.group(2))
    raise SystemExit(f"floorplan: no SIZE in {sram_lef(master)}")


def snap(value, step):
    return round(math.floor(value / step + 1e-6) * step, 3)


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-6) * step, 3)


def core_on_grid(core):
    """Core corners on the site and row grid, as the rows will be made."""
    x0 = snap_up(core[0], SITE_WIDTH)
    y0 = snap_up(core[1], ROW_HEIGHT)
    x1 = round(x0 + snap(core[2] - x0, SITE_WIDTH), 3)
    y1 = round(y0 + snap(core[3] - y0, ROW_HEIGHT), 3)
    return [x0, y0, x1, y1]


def slot(name, master, x, y, orient, region):
    width, height = macro_size(master)
    x = snap(x, SITE_WIDTH)
    return {"name": name, "master": master, "x": x, "y": round(y, 3), "orient": orient,
            "width": width, "height": height, "region": region,
            "box": [x, round(y, 3), round(x + width, 3), round(y + height, 3)]}


def box_area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def pin_group(pattern, edge, begin, end, layer, order=True):
    return {"pattern": pattern, "edge": edge, "begin": round(begin, 2), "end": round(end, 2),
            "layer": layer, "order": order}


def plan_sw(settings):
    die = numbers(settings["DIE_AREA"])
    core = core_on_grid(numbers(settings["CORE_AREA"]))
    halo = numbers(settings["MACRO_PLACE_HALO"])[0]
    channel = float(settings["MACRO_PIN_CHANNEL"])
    gap = float(settings["MACRO_ROW_GAP"])
    margin = float(settings["MACRO_EDGE_MARGIN"])
    pin_margin = float(settings["PIN_EDGE_MARGIN"])
    node_w, node_h = macro_size(NODE_MACRO)
    plane_w, plane_h = macro_size(PLANE_MACRO)
    width = core[2] - core[0]
    height = core[3] - core[1]

    # node-row buffers: one buffer a row, four macros wide, rows 1 and 2 facing
    # the node_fetch channel, row 3 facing the lanes
    row_width = 4 * node_w + 3 * gap
    decoder_width = 180.0
    rows_x = core[2] - decoder_width - row_width
    row1_y = core[3] - pin_margin - node_h
    row2_y = row1_y - channel - node_h
    row3_y = row2_y - gap - node_h
    macros = []
    for row, (y, orient) in enumerate([(row1_y, "R0"), (row2_y, "MX"), (row3_y, "R0")]):
        for column in range(4):
            x = rows_x + column * (node_w + gap)
            macros.append(slot(f"node_row{row}_{column}", NODE_MACRO, x, y, orient, "node_rows"))

    # pre-slot store along the south edge, pins up, under the late lane stages
    preslot_x = core[2] - margin - 2 * plane_w - gap
    for index in range(2):
        x = preslot_x + index * (plane_w + gap)
        macros.append(slot(f"preslot_{index}", PLANE_MACRO, x, core[1], "MX", "preslot"))

    regions = {
        "frame_timing": [core[0], row3_y, rows_x - halo, core[3]],
        "node_rows": [rows_x - halo, row3_y - halo, rows_x + row_width + halo, row1_y + node_h + halo],
        "node_fetch_channel": [rows_x, row2_y + node_h, rows_x + row_width, row1_y],
        "plane_decoder": [rows_x + row_width + halo, row3_y, core[2], core[3]],
        "lanes": [core[0], core[1] + plane_h + halo, core[2], row3_y - halo],
        "preslot": [preslot_x - halo, core[1], core[2], core[1] + plane_h + halo],
    }

    # pins: inputs from the west hub and cfg_sync at the north-west, plane-store
    # requests and status at the north-east, corrected pixels on the east side
    north = core[3]
    east_pixel_top = 410.0
    pins = [
        pin_group("scan_in* scan_out* scan_en test_mode rst_sw_n", "top", 10, 150, "Metal2"),
        pin_group("in_valid in_line in_frame in_slot in_data*", "top", 160, 680, "Metal2"),
        pin_group("frame_lines* zone_gain* decay* next_range* cfg_done planes_loaded", "top", 690, 1580, "Metal2"),
        pin_group("clk_pix", "top", 1615, 1655, "Metal2", order=False),
        pin_group("ps_rd_valid ps_rd_data* ps_rd_req ps_rd_addr*", "top", 1690, 2260, "Metal2"),
        pin_group("cfg_req rows_ready line_skip busy", "top", 2280, core[2] - 10, "Metal2"),
        pin_group("out_data*", "right", 10, east_pixel_top, "Metal3"),
    ]
    return {"level": "dmc_sw", "die": die, "core": core, "halo": halo, "regions": regions,
            "macros": macros, "pins": pins, "width": width, "height": height,
            "density_max": float(settings["DENSITY_MAX"])}


def plan_top(settings):
    die = numbers(settings["DIE_AREA"])
    core = core_on_grid(numbers(settings["CORE_AREA"]))
    halo = numbers(settings["MACRO_PLACE_HALO"])[0]
    channel = float(settings["MACRO_PIN_CHANNEL"])
    gap = float(settings["MACRO_ROW_GAP"])
    plane_w, plane_h = macro_size(PLANE_MACRO)
    sw = plan_sw(layout_settings.level("dmc_sw"))
    sw_origin = core[:2]
    sw_box = [sw_origin[0], sw_origin[1], sw_origin[0] + sw["die"][2], sw_origin[1] + sw["die"][3]]
    column_width = float(settings["EAST_COLUMN_WIDTH"])
    pair_gap = float(settings["MACRO_PAIR_GAP"])

    # north band: row A at the north edge with pins down, row B mirrored with
    # pins up, facing each other across the pin channel
    band_y = core[3] - 2 * plane_h - channel
    band_x = core[2] - 3 * plane_w - 2 * gap
    macros = []
    for column in range(3):
        x = band_x + column * (plane_w + gap)
        macros.append(slot(f"band_a{column}", PLANE_MACRO, x, core[3] - plane_h, "R0", "north_band"))
        macros.append(slot(f"band_b{column}", PLANE_MACRO, x, band_y, "MX", "north_band"))

    # east column: two facing pairs flush with the east edge, under the channel
    column_x = core[2] - column_width
    column_top = sw_box[3]
    east_x = core[2] - plane_w
    pair_y = column_top
    for pair in range(2):
        upper = pair_y - plane_h
        lower = upper - channel - plane_h
        macros.append(slot(f"east_{2 * pair}", PLANE_MACRO, east_x, upper, "R0", "east_column"))
        macros.append(slot(f"east_{2 * pair + 1}", PLANE_MACRO, east_x, lower, "MX", "east_column"))
        pair_y = lower - pair_gap
    column_logic_top = pair_y + pair_gap - halo

    regions = {
        "west_hub": [core[0], band_y, band_x - halo, core[3]],
        "north_band": [band_x - halo, band_y - halo, core[2], core[3]],
        "aon_channel": [core[0], sw_box[3], core[2], band_y - halo],
        "east_column": [column_x, core[1], core[2], column_top],
        "east_column_logic": [column_x, core[1], core[2], column_logic_top],
        "partition": sw_box,
    }

    # pins by edge as the interface document gives them
    hub_east = band_x - halo
    middle = (die[0] + die[2]) / 2
    pins = [
        pin_group("scan_en test_mode scan_in* scan_out*", "top", 30, 250, "Metal2"),
        pin_group("clk_ring rst_pix_n rst_ring_n", "top", 260, 290, "Metal2"),
        pin_group("ring_i_valid ring_i_data* ring_o_valid ring_o_data*", "top", 300, 390, "Metal2"),
        pin_group("plane_valid plane_ready plane_data* plane_last", "top", 400, hub_east - 10, "Metal2"),
        pin_group("pix_i_data* pix_i_valid pix_i_line pix_i_frame pix_i_slot", "left", sw_box[3] + 20, core[3] - 10, "Metal3"),
        pin_group("pix_o_data* pix_o_valid pix_o_line pix_o_frame pix_o_slot", "right", core[1], column_logic_top, "Metal3"),
        pin_group("pwr_sw_en pwr_sw_good", "bottom", core[2] - 200, core[2] - 100, "Metal2"),
    ]
    # clk_pix comes down on TopMetal1, on the track nearest the middle that
    # keeps the layer's spacing to the straps on both sides; the straps of the
    # three nets have widths of their own, so each gap is measured
    pitch = float(settings["PDN_TM1_PITCH"])
    widths = numbers(settings["PDN_TM1_WIDTHS"])
    first = core[0] + float(settings["PDN_TM1_OFFSET"])
    best = None
    for index in range(int((die[2] - first) / (pitch / 3)) + 1):
        left = first + index * pitch / 3
        right = left + pitch / 3
        low = left + widths[index % 3] / 2 + TM1_SPACING + TM1_WIDTH / 2
        high = right - widths[(index + 1) % 3] / 2 - TM1_SPACING - TM1_WIDTH / 2
        track = TM1_OFFSET + math.ceil((low - TM1_OFFSET) / TM1_PITCH - 1e-6) * TM1_PITCH
        while track <= high + 1e-6:
            if best is None or abs(track - middle) < abs(best - middle):
                best = track
            track += TM1_PITCH
    if best is None:
        raise SystemExit("floorplan: no TopMetal1 track between the straps for clk_pix")
    clock_x = best
    clock_pin = {"name": "clk_pix", "edge": "top", "x": round(clock_x, 3), "layer": "TopMetal1"}

    # supply taps: VDD_AON and VSS at the quarter points of the north and south
    # edges, VDD_SW at the odd eighth points of the partition's width on the south edge
    quarter = [die[0] + (die[2] - die[0]) * k / 4 for k in (1, 3)]
    eighth = [sw_box[0] + (sw_box[2] - sw_box[0]) * k / 8 for k in (1, 3, 5, 7)]
    taps = {
        "VDD_AON": [[x, edge] for edge in ("north", "south") for x in quarter],
        "VSS": [[x, edge] for edge in ("north", "south") for x in quarter],
        "VDD_SW": [[x, "south"] for x in eighth],
    }
    return {"level": "dmc_top", "die": die, "core": core, "halo": halo, "regions": regions,
            "macros": macros, "pins": pins, "clock_pin": clock_pin, "taps": taps,
            "partition": {"instance": settings["PARTITION_INSTANCE"], "box": sw_box,
                          "halo": float(settings["PARTITION_HALO"])},
            "utilization_target": float(settings["UTILIZATION_TARGET"]),
            "utilization_band": float(settings["UTILIZATION_BAND"])}


def plan(level):
    settings = layout_settings.level(level)
    return plan_sw(settings) if level == "dmc_sw" else plan_top(settings)


def cell_areas():
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    lef = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")
    areas = {}
    name = None
    with open(lef) as handle:
        for line in handle:
            match = re.match(r"MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                areas[name] = float(match.group(1)) * float(match.group(2))
    return areas


def netlist_cells(netlist, scan_cell="sg13g2_sdfrbpq_1"):
    """Standard-cell area of a netlist, with every flip-flop counted as the scan cell."""
    areas = cell_areas()
    total = 0.0
    count = 0
    flops = 0
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"\s*(sg13g2_\w+)\s+\S+\s*\(", line)
            if match and match.group(1) in areas:
                cell = match.group(1)
                if re.match(r"sg13g2_s?dfrbp", cell):
                    flops += 1
                    cell = scan_cell
                total += areas[cell]
                count += 1
    return {"cells": count, "flops": flops, "area_um2": total}


def macro_area(macros):
    return sum(item["width"] * item["height"] for item in macros)


def density_report(sw, top, sw_cells, top_cells):
    halo = sw["halo"]
    blocked = sum((item["width"] + 2 * halo) * (item["height"] + 2 * halo) for item in sw["macros"])
    free = box_area(sw["core"]) - blocked
    sram = macro_area(sw["macros"]) + macro_area(top["macros"])
    utilization = (sw_cells + top_cells + sram) / box_area(top["core"])
    return {"sw_density": sw_cells / free, "sw_free_um2": free, "sram_um2": sram,
            "utilization": utilization, "top_core_um2": box_area(top["core"])}


def tcl_list(values):
    return "{" + " ".join(str(value) for value in values) + "}"


def write_tcl(layout, path):
    lines = [f"# written by flow/floorplan.py for {layout['level']}"]
    lines.append(f"set floorplan_die {tcl_list(layout['die'])}")
    lines.append(f"set floorplan_core {tcl_list(layout['core'])}")
    lines.append(f"set floorplan_halo {layout['halo']}")
    lines.append("set floorplan_macros {")
    for item in layout["macros"]:
        lines.append(f"  {{{item['name']} {item['master']} {item['x']} {item['y']} {item['orient']}}}")
    lines.append("}")
    lines.append("set floorplan_pins {")
    for group in layout["pins"]:
        lines.append(f"  {{{{{group['pattern']}}} {group['edge']} {group['begin']} {group['end']} "
                     f"{group['layer']} {int(group['order'])}}}")
    lines.append("}")
    if "clock_pin" in layout:
        pin = layout["clock_pin"]
        lines.append(f"set floorplan_clock_pin {{{pin['name']} {pin['x']} {pin['layer']}}}")
    if "partition" in layout:
        part = layout["partition"]
        lines.append(f"set floorplan_partition {{{part['instance']} {part['box'][0]} {part['box'][1]} {part['halo']}}}")
    if "taps" in layout:
        lines.append("set floorplan_taps {")
        for net, points in layout["taps"].items():
            for x, edge in points:
                lines.append(f"  {{{net} {x} {edge}}}")
        lines.append("}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["dmc_sw", "dmc_top"])
    parser.add_argument("--out", required=True, help="build folder of the level")
    parser.add_argument("--netlist-sw", help="netlist of dmc_sw, for the area report")
    parser.add_argument("--netlist-top", help="netlist of dmc_top, for the area report")
    args = parser.parse_args()

    layout = plan(args.level)
    if args.netlist_sw and args.netlist_top:
        sw_cells = netlist_cells(args.netlist_sw)
        top_cells = netlist_cells(args.netlist_top)
        report = density_report(plan("dmc_sw"), plan("dmc_top"), sw_cells["area_um2"], top_cells["area_um2"])
        report.update({"sw_cells": sw_cells, "top_cells": top_cells})
        layout["estimate"] = report
        print(f"floorplan: utilization {100 * report['utilization']:.1f}% "
              f"(target {100 * plan('dmc_top')['utilization_target']:.0f}%), "
              f"dmc_sw density {100 * report['sw_density']:.1f}% at synthesis, scan cells counted")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "floorplan.json"), "w") as handle:
        json.dump(layout, handle, indent=1)
    write_tcl(layout, os.path.join(args.out, "floorplan_data.tcl"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
