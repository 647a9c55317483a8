#!/usr/bin/env python3
"""Copies a netlist with instance pins tied as a case file lists them."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case")
    parser.add_argument("netlist")
    parser.add_argument("out")
    options = parser.parse_args()

    text = Path(options.netlist).read_text()
    for line in Path(options.case).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        instance, pin, value = line.split()
        name = re.escape(instance)
        statement = re.compile(r"(\s\\?" + name + r"\s*\()(.*?)(\)\s*;)", re.S)
        match = statement.search(text)
        if not match:
            sys.exit(f"no instance {instance} in {options.netlist}")
        body, count = re.subn(r"\.(" + re.escape(pin) + r")\s*\([^()]*\)", r".\1(" + value + ")", match.group(2))
        if count != 1:
            sys.exit(f"no pin {pin} on {instance}")
        text = text[:match.start(2)] + body + text[match.end(2):]
    Path(options.out).parent.mkdir(parents=True, exist_ok=True)
    Path(options.out).write_text(text)


if __name__ == "__main__":
    main()
