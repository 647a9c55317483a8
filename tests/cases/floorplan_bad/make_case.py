#!/usr/bin/env python3
"""Writes 3_place.def and scan_chains.json of this case, into this folder or
the one given: a dmc_sw layout on the present floorplan that the floorplan
check must refuse. Faults: a macro turned R180, one moved off its
slot onto its neighbour, one without a keep-out, a cell inside a keep-out, a
pixel output on the north edge, a flip-flop left without scan, and a chain
recorded on the wrong clock in the wrong order with eleven chains missing."""

import json
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
OUT = sys.argv[1] if len(sys.argv) > 1 else HERE
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "flow"))
import floorplan  # noqa: E402

plan = floorplan.plan("dmc_sw")
lines = ["# written by make_case.py", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN dmc_sw ;",
         "UNITS DISTANCE MICRONS 1000 ;",
         f"DIEAREA ( 0 0 ) ( {int(plan['die'][2] * 1000)} {int(plan['die'][3] * 1000)} ) ;"]
components = []
for index, macro in enumerate(plan["macros"]):
    x = int(round(macro["x"] * 1000))
    y = int(round(macro["y"] * 1000))
    orient = {"R0": "N", "MX": "FS"}[macro["orient"]]
    halo = " + HALO 10000 10000 10000 10000"
    if index == 1:
        orient = "S"
    if index == 5:
        x += 200000
    if index == 9:
        halo = ""
    components.append(f"    - u_mem_{index} {macro['master']} + FIXED ( {x} {y} ) {orient}{halo} ;")
components += ["    - u_first sg13g2_sdfrbpq_1 + PLACED ( 100320 600180 ) N ;",
               "    - u_second sg13g2_sdfrbpq_1 + PLACED ( 150240 600180 ) N ;",
               "    - u_plain sg13g2_dfrbpq_1 + PLACED ( 200160 600180 ) N ;",
               "    - u_crowded sg13g2_inv_1 + PLACED ( 366000 1160000 ) N ;"]
lines += [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS"]

pins = [("scan_in[0]", "INPUT", 20000), ("scan_out[0]", "OUTPUT", 22000),
        ("clk_pix", "INPUT", 1550000), ("out_data[0]", "OUTPUT", 1000000)]
lines.append(f"PINS {len(pins)} ;")
for name, direction, x in pins:
    lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL",
              "      + PORT", "        + LAYER Metal2 ( -100 -500 ) ( 100 500 )", f"        + FIXED ( {x} {int(plan['die'][3] * 1000)} ) N ;"]
lines.append("END PINS")

nets = [("scan_in[0]", "( PIN scan_in[0] ) ( u_first SCD )"), ("first_q", "( u_first Q ) ( u_second SCD )"),
        ("scan_out[0]", "( u_second Q ) ( PIN scan_out[0] )"),
        ("clk_pix", "( PIN clk_pix ) ( u_first CLK ) ( u_second CLK ) ( u_plain CLK )")]
lines.append(f"NETS {len(nets)} ;")
lines += [f"    - {name} {body} + USE SIGNAL ;" for name, body in nets]
lines += ["END NETS", "END DESIGN"]
os.makedirs(OUT, exist_ok=True)
with open(os.path.join(OUT, "3_place.def"), "w") as handle:
    handle.write("\n".join(lines) + "\n")

chains = {"domain": "PD_SW", "cell": "sg13g2_sdfrbpq_1",
          "chains": [{"index": 0, "clock": "clk_ring", "scan_in": "scan_in[0]", "scan_out": "scan_out[0]",
                      "flops": ["u_second", "u_first"]}]}
with open(os.path.join(OUT, "scan_chains.json"), "w") as handle:
    json.dump(chains, handle, indent=1)
    handle.write("\n")
