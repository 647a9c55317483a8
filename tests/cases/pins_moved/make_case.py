#!/usr/bin/env python3
"""Writes two copies of a DEF that the pin check must refuse: moved.def, with
the first PLACED pin 0.48 um further east, and swapped.def, with two
neighbouring pins of one edge in each other's places. Beside each stands a
.expect file with the words its verdict must hold."""

import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "scripts"))
from pin_list import EDGES, read_def  # noqa: E402

PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)")
STATEMENT = re.compile(r"^\s*-\s+(\S+)")


def rewrite(source, target, locations):
    """Copies the DEF, placing the named pins at the given locations."""
    done = set()
    current = None
    inside = False
    with open(source, errors="replace") as reader, open(target, "w") as writer:
        for line in reader:
            words = line.split()
            if words[:1] == ["PINS"]:
                inside = True
            elif words[:2] == ["END", "PINS"]:
                inside = False
            elif inside:
                match = STATEMENT.match(line)
                if match:
                    current = match.group(1)
                if current in locations and PLACEMENT.search(line):
                    x, y = locations[current]
                    line = PLACEMENT.sub(lambda found: f"+ {found.group(1)} ( {x} {y} )", line, count=1)
                    done.add(current)
            writer.write(line)
    if done != set(locations):
        raise SystemExit(f"make_case: placement of {sorted(set(locations) - done)} not found in {source}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    layout = read_def(options.def_file)
    os.makedirs(options.out, exist_ok=True)

    moved = next(pin for pin in layout.pins if pin.status == "PLACED")
    step = round(0.48 * layout.units)
    location = (moved.location[0] + step, moved.location[1])
    rewrite(options.def_file, os.path.join(options.out, "moved.def"), {moved.name: location})
    with open(os.path.join(options.out, "moved.expect"), "w") as handle:
        handle.write(f"pin {moved.name} at\n")
    print(f"moved.def: {moved.name} from {moved.location} to {location}")

    # the pair shares layer, shape and orientation, so only places and order change
    pins = {pin.name: pin for pin in layout.pins}
    ordered, _ = layout.order()
    pair = next((edge, first, second) for edge in EDGES
                for (first, _), (second, _) in zip(ordered[edge], ordered[edge][1:])
                if pins[first].shapes == pins[second].shapes and pins[first].orient == pins[second].orient)
    edge, first, second = pair
    rewrite(options.def_file, os.path.join(options.out, "swapped.def"),
            {first: pins[second].location, second: pins[first].location})
    with open(os.path.join(options.out, "swapped.expect"), "w") as handle:
        handle.write(f"{edge} order\n")
    print(f"swapped.def: {first} and {second} on the {edge} edge change places")


if __name__ == "__main__":
    main()
