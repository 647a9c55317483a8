#!/usr/bin/env python3
"""Die area and pins of a DEF as a text list, with the pin order along each die edge."""

import argparse
import hashlib
import os
import re
import sys

PLACEMENTS = ("PLACED", "FIXED", "COVER")
IGNORED = ("NET", "SPECIAL", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY")
EDGES = ("north", "east", "south", "west")

# orientations as maps of a point relative to the placement
TRANSFORMS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FW": lambda x, y: (y, x), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (-y, -x),
}


class CannotRun(Exception):
    pass


class Pin:
    def __init__(self, name, direction=None, shapes=None, status=None, location=None, orient=None):
        self.name = name
        self.direction = direction
        self.shapes = shapes or []
        self.status = status
        self.location = location
        self.orient = orient

    def absolute_box(self):
        if not self.shapes or self.location is None:
            return None
        transform = TRANSFORMS[self.orient]
        xs, ys = [], []
        for _, x1, y1, x2, y2 in self.shapes:
            for x, y in ((x1, y1), (x2, y2)):
                dx, dy = transform(x, y)
                xs.append(self.location[0] + dx)
                ys.append(self.location[1] + dy)
        return min(xs), min(ys), max(xs), max(ys)


class Layout:
    def __init__(self, units, die, pins):
        self.units = units
        self.die = die
        self.pins = pins

    def die_box(self):
        xs, ys = self.die[0::2], self.die[1::2]
        return min(xs), min(ys), max(xs), max(ys)

    def edges(self, pin):
        box = pin.absolute_box()
        if box is None:
            return []
        left, bottom, right, top = self.die_box()
        touched = {"north": box[3] >= top, "east": box[2] >= right, "south": box[1] <= bottom, "west": box[0] <= left}
        return [edge for edge in EDGES if touched[edge]]

    def order(self):
        """Pins touching exactly one die edge, by edge, west to east on north
        and south, south to north on east and west; and the others."""
        along = {edge: [] for edge in EDGES}
        apart = []
        for pin in self.pins:
            edges = self.edges(pin)
            if len(edges) != 1:
                apart.append((pin.name, edges))
                continue
            box = pin.absolute_box()
            axis = 0 if edges[0] in ("north", "south") else 1
            along[edges[0]].append((box[axis] + box[axis + 2], pin.name))
        ordered = {edge: [(name, half(position)) for position, name in sorted(entries)]
                   for edge, entries in along.items()}
        return ordered, apart


def half(value):
    return str(value // 2) if value % 2 == 0 else str(value / 2)


def point(tokens, index):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise ValueError("point expected")
    return int(tokens[index + 1]), int(tokens[index + 2])


def parse_pin(statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise CannotRun(f"pin statement not understood: {statement[:80]!r}")
    pin = Pin(tokens[1])
    clauses, current = [], None
    for token in tokens[2:]:
        if token == "+":
            current = []
            clauses.append(current)
        elif current is None:
            raise CannotRun(f"pin {pin.name}: text before its first '+'")
        else:
            current.append(token)
    ports = 0
    for clause in clauses:
        keyword = clause[0] if clause else ""
        try:
            if keyword == "DIRECTION":
                pin.direction = clause[1]
            elif keyword in IGNORED or keyword.startswith("ANTENNA"):
                continue
            elif keyword == "PORT":
                ports += 1
            elif keyword == "LAYER":
                index = 2
                while clause[index] != "(":
                    if clause[index] not in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                        raise ValueError(f"LAYER option {clause[index]}")
                    index += 2
                first, second = point(clause, index), point(clause, index + 4)
                if len(clause) != index + 8:
                    raise ValueError("text after the rectangle")
                pin.shapes.append((clause[1], min(first[0], second[0]), min(first[1], second[1]),
                                   max(first[0], second[0]), max(first[1], second[1])))
            elif keyword in PLACEMENTS:
                if pin.status is not None:
                    raise ValueError("second placement")
                pin.status = keyword
                pin.location = point(clause, 1)
                pin.orient = clause[5]
                if len(clause) != 6 or pin.orient not in TRANSFORMS:
                    raise ValueError("placement not understood")
            else:
                raise ValueError(f"'+ {keyword}' not handled")
        except (IndexError, ValueError) as error:
            raise CannotRun(f"pin {pin.name}: {error}: {' '.join(clause)[:80]!r}") from None
    if ports > 1:
        raise CannotRun(f"pin {pin.name} has {ports} ports, the list holds one a pin")
    if pin.status is None:
        pin.status = "UNPLACED"
    return pin


def read_def(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no DEF {path}")
    units = die = declared = None
    body = None
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if body is not None:
                if words[:2] == ["END", "PINS"]:
                    break
                body.append(line)
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif words[0] == "PINS":
                declared = int(words[1])
                body = []
        else:
            if body is not None:
                raise CannotRun(f"{path}: no END PINS")
    if units is None:
        raise CannotRun(f"{path}: no UNITS DISTANCE MICRONS")
    if die is None or len(die) < 4 or len(die) % 2:
        raise CannotRun(f"{path}: no DIEAREA")
    if body is None:
        raise CannotRun(f"{path}: no PINS section")
    statements = [item.strip() for item in "".join(body).split(";") if item.strip()]
    pins = [parse_pin(statement) for statement in statements]
    if len(pins) != declared:
        raise CannotRun(f"{path}: PINS {declared} declared, {len(pins)} statements read")
    if not pins:
        raise CannotRun(f"{path}: no pins")
    names = [pin.name for pin in pins]
    if len(set(names)) != len(names):
        raise CannotRun(f"{path}: a pin name stands twice")
    return Layout(units, die, pins)


def pin_line(pin):
    shapes = " ".join(f"{layer} {x1} {y1} {x2} {y2}" for layer, x1, y1, x2, y2 in pin.shapes)
    place = f"{pin.location[0]} {pin.location[1]} {pin.orient}" if pin.location else "- - -"
    return " ".join(word for word in ("pin", pin.name, pin.direction or "-", shapes, pin.status, place) if word)


def write_list(layout, handle, source, digest, name):
    handle.write(f"# generated by make pin-list (scripts/pin_list.py) from {source}; do not edit\n")
    handle.write(f"# source {name}, SHA-256 {digest}\n")
    handle.write(f"units {layout.units}\n")
    handle.write("diearea " + " ".join(str(value) for value in layout.die) + "\n")
    handle.write("# pin NAME DIRECTION [LAYER X1 Y1 X2 Y2]... STATUS X Y ORIENT, shapes relative to the placement\n")
    for pin in layout.pins:
        handle.write(pin_line(pin) + "\n")
    ordered, apart = layout.order()
    handle.write("# order EDGE INDEX NAME POSITION, west to east on north and south, south to north on east and west\n")
    for edge in EDGES:
        for index, (pin_name, position) in enumerate(ordered[edge], 1):
            handle.write(f"order {edge} {index} {pin_name} {position}\n")
    if apart:
        handle.write("# pins touching several die edges or none, left out of the order\n")
        for pin_name, edges in apart:
            handle.write(f"apart {pin_name} {' '.join(edges) or '-'}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", help="words naming the DEF in the first line (default: its path)")
    options = parser.parse_args()
    try:
        layout = read_def(options.def_file)
    except (CannotRun, OSError, ValueError) as error:
        print(f"pin_list: cannot run: {error}", file=sys.stderr)
        return 2
    digest = hashlib.sha256()
    with open(options.def_file, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    with open(options.out, "w") as handle:
        write_list(layout, handle, options.source or options.def_file, digest.hexdigest(),
                   os.path.basename(options.def_file))
    print(f"pin_list: {len(layout.pins)} pins of {options.def_file} written to {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
