#!/usr/bin/env python3
"""Holds a DEF's die area, pins and pin order along each edge to a committed pin list."""

import argparse
import os
import sys
from fractions import Fraction

from pin_list import EDGES, CannotRun, Layout, Pin, read_def

KINDS = ("die", "missing", "extra", "direction", "layer", "shape", "location", "orientation", "order")
SHOWN = 50


def read_list(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no pin list {path}")
    units = die = None
    pins, order, apart = [], {edge: [] for edge in EDGES}, []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                if words[0] == "units" and len(words) == 2:
                    units = int(words[1])
                elif words[0] == "diearea" and len(words) >= 5:
                    die = [int(value) for value in words[1:]]
                elif words[0] == "pin" and len(words) >= 7 and (len(words) - 7) % 5 == 0:
                    shapes = [(words[index], *(int(value) for value in words[index + 1:index + 5]))
                              for index in range(3, len(words) - 4, 5)]
                    status, x, y, orient = words[-4:]
                    location = None if status == "UNPLACED" else (int(x), int(y))
                    pins.append(Pin(words[1], None if words[2] == "-" else words[2], shapes, status, location,
                                    None if status == "UNPLACED" else orient))
                elif words[0] == "order" and len(words) == 5 and words[1] in order:
                    order[words[1]].append(words[3])
                elif words[0] == "apart" and len(words) >= 3:
                    apart.append(words[1])
                else:
                    raise ValueError("not understood")
            except ValueError as error:
                raise CannotRun(f"{path} line {number}: {error}") from None
    if units is None or die is None:
        raise CannotRun(f"{path}: no units or diearea line")
    if not pins:
        raise CannotRun(f"{path}: no pins")
    names = [pin.name for pin in pins]
    if len(set(names)) != len(names):
        raise CannotRun(f"{path}: a pin name stands twice")
    layout = Layout(units, die, pins)
    derived, derived_apart = layout.order()
    if {edge: [name for name, _ in entries] for edge, entries in derived.items()} != order or \
            [name for name, _ in derived_apart] != apart:
        raise CannotRun(f"{path}: its order lines do not follow from its pin lines, so it was edited by hand")
    return layout


def scaled(layout, units):
    """The layout in the list's database units."""
    if layout.units == units:
        return layout
    factor = Fraction(units, layout.units)
    pins = [Pin(pin.name, pin.direction,
                [(layer, *(value * factor for value in box)) for layer, *box in pin.shapes],
                pin.status, tuple(value * factor for value in pin.location) if pin.location else None, pin.orient)
            for pin in layout.pins]
    return Layout(units, [value * factor for value in layout.die], pins)


def text(values):
    return " ".join(str(value) for value in values)


def compare(reference, found):
    faults, notes = [], []
    if found.units != reference.units:
        notes.append(f"note: UNITS DISTANCE MICRONS {found.units} where the list has {reference.units}, "
                     f"compared in the list's units")
        found = scaled(found, reference.units)
    if found.die != reference.die:
        faults.append(("die", f"die area ( {text(found.die)} ) where the list has ( {text(reference.die)} )"))

    expected = {pin.name: pin for pin in reference.pins}
    present = {pin.name: pin for pin in found.pins}
    faults += [("missing", f"pin {name} missing") for name in expected if name not in present]
    faults += [("extra", f"pin {name} not in the list") for name in present if name not in expected]

    for name, want in expected.items():
        pin = present.get(name)
        if pin is None:
            continue
        if pin.direction != want.direction:
            faults.append(("direction", f"pin {name} is {pin.direction} where the list has {want.direction}"))
        layers, want_layers = sorted({shape[0] for shape in pin.shapes}), sorted({shape[0] for shape in want.shapes})
        if layers != want_layers:
            faults.append(("layer", f"pin {name} on {' '.join(layers) or 'no layer'} "
                                    f"where the list has {' '.join(want_layers)}"))
        elif sorted(pin.shapes) != sorted(want.shapes):
            shown = pin.shapes[0][1:] if len(pin.shapes) == 1 else f"{len(pin.shapes)} rectangles"
            want_shown = want.shapes[0][1:] if len(want.shapes) == 1 else f"{len(want.shapes)} rectangles"
            faults.append(("shape", f"pin {name} shape {shown} where the list has {want_shown}"))
        if pin.location != want.location:
            where = f"at ( {text(pin.location)} )" if pin.location else "unplaced"
            want_where = f"( {text(want.location)} )" if want.location else "it unplaced"
            faults.append(("location", f"pin {name} {where} where the list has {want_where}"))
        elif pin.orient != want.orient:
            faults.append(("orientation", f"pin {name} turned {pin.orient} where the list has {want.orient}"))
        if pin.status != want.status:
            notes.append(f"note: pin {name} is {pin.status} where the list has {want.status}")

    want_order, _ = reference.order()
    order, _ = found.order()
    counts = {}
    for edge in EDGES:
        listed = [name for name, _ in want_order[edge] if name in present]
        seen = [name for name, _ in order[edge] if name in expected]
        counts[edge] = len(seen)
        if listed == seen:
            continue
        place = next((index for index, (one, other) in enumerate(zip(seen, listed)) if one != other),
                     min(len(seen), len(listed)))
        holds = seen[place] if place < len(seen) else "nothing"
        wanted = listed[place] if place < len(listed) else "nothing"
        faults.append(("order", f"{edge} order differs from place {place + 1}: {holds} where the list has {wanted} "
                                f"({len(seen)} pins on the edge, the list {len(listed)})"))
    return faults, notes, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True, help="pin list written by scripts/pin_list.py")
    parser.add_argument("--def", dest="def_file", required=True)
    options = parser.parse_args()
    try:
        reference = read_list(options.list)
        found = read_def(options.def_file)
        faults, notes, counts = compare(reference, found)
    except Exception as error:
        print(f"FAIL check_pins: cannot run: {error}")
        return 2

    for line in notes[:SHOWN]:
        print(line)
    for _, line in faults[:SHOWN]:
        print(line)
    if len(faults) > SHOWN:
        print(f"... {len(faults) - SHOWN} more faults")
    if faults:
        firsts = [next(line for kind, line in faults if kind == wanted) for wanted in KINDS
                  if any(kind == wanted for kind, _ in faults)]
        print(f"FAIL check_pins: {'; '.join(firsts[:4])} ({len(faults)} {'fault' if len(faults) == 1 else 'faults'} in {options.def_file})")
        return 1
    edges = ", ".join(f"{edge} {counts[edge]}" for edge in EDGES)
    placed = sum(counts.values())
    print(f"PASS check_pins: die area and {len(reference.pins)} pins of {options.def_file} as listed "
          f"(layer, shape, location, orientation; units {reference.units}); order of {placed} pins along the edges "
          f"({edges}) and {len(reference.pins) - placed} pins apart from it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
