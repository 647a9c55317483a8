#!/usr/bin/env python3
"""Writes a copy of a SPEF file with every capacitance scaled.

    spef_corners.py IN.spef OUT.spef FACTOR

The kit's extraction rules are nominal only, and sign-off takes the slow
corner's wires at 1.12 and the fast corner's at 0.88 times their capacitance.
"""

import sys


def main(source, target, factor):
    factor = float(factor)
    section = None
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("*D_NET"):
                words = line.split()
                words[2] = f"{float(words[2]) * factor:.6g}"
                line = " ".join(words) + "\n"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*") and not line[1].isdigit():
                section = None
            elif section == "cap" and line.strip():
                words = line.split()
                words[-1] = f"{float(words[-1]) * factor:.6g}"
                line = " ".join(words) + "\n"
            writer.write(line)
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    sys.exit(main(*sys.argv[1:]))
