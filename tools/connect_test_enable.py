#!/usr/bin/env python3
"""Connects the test enable of every clock gate that synthesis inferred to test_mode.

gatesyn ties the SCE pin of the sg13g2_slgcp_1 cells that it infers (instances
clockgate$_N) to a tie-low cell and has no option to name a port instead. In
test mode the gates must be open, as the instantiated ones are, so the netlist
is rewritten in place: each such SCE goes to the port test_mode, and a tie cell
left without loads is removed.
"""

import re
import sys
from pathlib import Path

GATE = re.compile(r"(sg13g2_slgcp_1\s+(\\\S+\s|\S+)\s*\()(.*?)(\);)", re.S)
TIE_LOW = re.compile(r"\n\s*sg13g2_tielo\s+(\\\S+\s|\S+)\s*\(\s*\.L_LO\(\s*(\\\S+\s|[^)\s]+)\s*\)\s*\);")
SCE = re.compile(r"\.SCE\(\s*(\\\S+\s|[^)\s]+)\s*\)")


def main(path, port="test_mode"):
    netlist = Path(path)
    text = netlist.read_text()
    if not re.search(rf"\binput\s+{port}\s*;", text):
        sys.exit(f"{path}: no input {port}")
    low = {match[2].strip() for match in TIE_LOW.finditer(text)}

    moved = 0

    def connect(match):
        nonlocal moved
        name, pins = match[2].strip(), match[3]
        sce = SCE.search(pins)
        if not name.lstrip("\\").startswith("clockgate") or not sce or sce[1].strip() not in low:
            return match[0]
        moved += 1
        return match[1] + SCE.sub(f".SCE({port})", pins) + match[4]

    text = GATE.sub(connect, text)

    for tie in list(TIE_LOW.finditer(text)):
        net = tie[2].strip()
        loads = len(re.findall(r"\(\s*" + re.escape(net) + r"\s*\)", text)) - 1
        if loads == 0:
            text = text.replace(tie[0], "", 1)
            text = re.sub(r"\n\s*wire\s+" + re.escape(net) + r"\s*;", "", text, count=1)

    netlist.write_text(text)
    gates = len(GATE.findall(text))
    print(f"{path}: {moved} inferred clock gates of {gates} now take their test enable from {port}")


if __name__ == "__main__":
    main(*sys.argv[1:])
