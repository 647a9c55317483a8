#!/usr/bin/env python3
"""Writes the supply taps of the top's power grid as the sign-off's power sources.

    power_sources.py SUPPLY_TAPS_JSON OUTPUT_TOML

The power-grid step of the layout finds, for each planned tap, the centre of
the nearest TopMetal1 strap of its net and writes them to supply_taps.json.
This script turns them into the [power] table that signoff/dmc_top.toml
includes. The output is committed as signoff/dmc_top_power.toml, and sign-off
holds it equal to the one built from the current layout.
"""

import json
import sys
from pathlib import Path


def main(taps_json, output):
    taps = json.loads(Path(taps_json).read_text())["taps"]
    nets = {}
    for tap in taps:
        nets.setdefault(tap["net"], []).append((tap["layer"], round(tap["x"], 2), round(tap["y"], 2)))
    lines = [f"# written by scripts/power_sources.py from {taps_json}, the supply taps of the power grid",
             "[power.sources]"]
    for net in sorted(nets):
        points = ", ".join(f'["{layer}", {x:.2f}, {y:.2f}]' for layer, x, y in nets[net])
        lines.append(f"{net} = [{points}]")
    Path(output).parent.mkdir(parents=True, exist_ok=True)
    Path(output).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(*sys.argv[1:])
