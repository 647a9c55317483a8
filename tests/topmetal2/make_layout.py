#!/usr/bin/env python3
"""Writes a GDS of boxes and texts from a case file (coordinates in um)."""

import argparse
import json
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case")
    parser.add_argument("out")
    options = parser.parse_args()

    case = json.loads(Path(options.case).read_text())
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(case["top"])
    child = layout.create_cell(case["top"] + "_part")
    for cell, boxes in ((top, case.get("boxes", [])), (child, case.get("child_boxes", []))):
        for layer, datatype, left, bottom, right, upper in boxes:
            index = layout.layer(layer, datatype)
            cell.shapes(index).insert(db.DBox(left, bottom, right, upper))
    for layer, datatype, x, y, text in case.get("texts", []):
        top.shapes(layout.layer(layer, datatype)).insert(db.DText(text, db.DTrans(db.DVector(x, y))))
    offset = case.get("child_at", [0, 0])
    top.insert(db.DCellInstArray(child.cell_index(), db.DTrans(db.DVector(offset[0], offset[1]))))
    Path(options.out).parent.mkdir(parents=True, exist_ok=True)
    layout.write(options.out)


if __name__ == "__main__":
    main()
