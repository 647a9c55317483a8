#!/usr/bin/env python3
"""Shapes on TopMetal2 in a GDS, and the spacing of its wide lines."""

import argparse
import os
import re
import sys
from pathlib import Path

WIDE_UM = 5.0
RUN_UM = 50.0
SPACING_UM = 5.0
SEARCH_UM = 20.0
METAL_PURPOSES = ("drawing", "pin", "filler")


def layer_table():
    """TopMetal2's layer and datatypes by purpose, from the kit's layer
    properties, checked against the flow's layer map."""
    candidates = []
    if os.environ.get("FLOW_HOME"):
        candidates.append(Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2" / "sg13g2.lyp")
    if os.environ.get("PDK_ROOT"):
        candidates.append(Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "sg13g2.lyp")
    properties = next((path for path in candidates if path.is_file()), None)
    if properties is None:
        raise RuntimeError("no sg13g2.lyp under FLOW_HOME or PDK_ROOT")
    purposes = {}
    text = properties.read_text(errors="replace")
    for name, source in re.findall(r"<name>TopMetal2\.(\w+)</name>\s*<source>(\d+/\d+)", text):
        layer, datatype = (int(value) for value in source.split("/"))
        purposes[name] = (layer, datatype)
    layers = {layer for layer, _ in purposes.values()}
    if len(layers) != 1 or any(purpose not in purposes for purpose in METAL_PURPOSES):
        raise RuntimeError(f"{properties}: TopMetal2 entries not understood: {purposes}")
    layer = layers.pop()

    layer_map = properties.with_suffix(".map")
    if layer_map.is_file():
        mapped = {int(fields[2]) for fields in (line.split() for line in layer_map.read_text().splitlines())
                  if len(fields) >= 4 and fields[0] == "TopMetal2"}
        if mapped and mapped != {layer}:
            raise RuntimeError(f"{layer_map} puts TopMetal2 on layer {mapped}, {properties} on {layer}")
    return layer, purposes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="+")
    parser.add_argument("--top", help="top cell (default: the single top cell of each file)")
    options = parser.parse_args()

    status = 0
    for path in options.gds:
        passed, text = check(path, options.top)
        print(f"{'PASS' if passed else 'FAIL'} check_topmetal2: {Path(path).name}: {text}", flush=True)
        status |= not passed
    return status


def check(path, top_name):
    try:
        import klayout.db as db
    except ImportError as error:
        return False, f"cannot run: {error}"
    try:
        layer, purposes = layer_table()
        if not Path(path).is_file():
            raise RuntimeError(f"no file {path}")
        layout = db.Layout()
        layout.read(str(path))
        if top_name:
            top = layout.cell(top_name)
            if top is None:
                raise RuntimeError(f"no cell {top_name}")
        else:
            tops = list(layout.top_cells())
            if len(tops) != 1:
                raise RuntimeError(f"{len(tops)} top cells, name one with --top")
            top = tops[0]
    except Exception as error:
        return False, f"cannot run: {error}"

    dbu = layout.dbu
    names = {datatype: purpose for purpose, (_, datatype) in purposes.items()}

    # every shape on the layer, whatever its datatype
    counts = {}
    first = None
    metal = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != layer:
            continue
        shapes = top.begin_shapes_rec(index)
        count = 0
        while not shapes.at_end():
            if first is None:
                box = shapes.shape().bbox().transformed(shapes.trans())
                first = (box.left * dbu, box.bottom * dbu, info.datatype)
            count += 1
            shapes.next()
        if count:
            counts[info.datatype] = count
        if names.get(info.datatype) in METAL_PURPOSES:
            metal += db.Region(top.begin_shapes_rec(index))
    metal.merge()

    # wide lines that run side by side: space between edge pairs with a
    # parallel run over RUN_UM, where one edge bounds a line wider than WIDE_UM
    half = int(round(WIDE_UM / 2 / dbu))
    wide = metal.sized(-half).sized(half) & metal
    closest = None
    violations = 0
    if not wide.is_empty():
        near = wide.sized(1)
        pairs = metal.space_check(int(round(SEARCH_UM / dbu)), False, db.Metrics.Projection, None,
                                  int(round(RUN_UM / dbu)) + 1, None)
        for pair in pairs.each():
            on_wide = any(not db.Edges([edge]).inside_part(near).is_empty() for edge in (pair.first, pair.second))
            if not on_wide:
                continue
            distance = pair.distance() * dbu
            if closest is None or distance < closest[0]:
                closest = (distance, pair.bbox().center().x * dbu, pair.bbox().center().y * dbu)
            violations += distance < SPACING_UM

    if not counts:
        return True, f"no shape on TopMetal2 (GDS layer {layer}), so no wide line to space"
    listing = ", ".join(f"{layer}/{datatype} {names.get(datatype, '?')}: {count}"
                        for datatype, count in sorted(counts.items()))
    text = f"{sum(counts.values())} shapes on TopMetal2 ({listing}), the first at ({first[0]:.3f}, {first[1]:.3f}) um"
    if closest is None:
        text += f"; no line wider than {WIDE_UM:g} um runs over {RUN_UM:g} um within {SEARCH_UM:g} um of another"
    else:
        text += (f"; closest wide lines over {RUN_UM:g} um: {closest[0]:.3f} um apart at "
                 f"({closest[1]:.3f}, {closest[2]:.3f}) um, {violations} pairs under {SPACING_UM:g} um")
    return False, text


if __name__ == "__main__":
    sys.exit(main())
