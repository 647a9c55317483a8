#!/usr/bin/env python3
"""Writes 3_place.def and scan_chains.json of this case, into this folder or
the one given, and the same for the top in its top/ folder: layouts on the
present floorplan that the floorplan check must refuse.

Faults of dmc_sw: a macro turned R180, one moved off its slot onto its
neighbour, one without a keep-out, a cell inside a keep-out, a pixel output on
the north edge, a flip-flop left without scan, and a chain recorded on the
wrong clock in the wrong order with eleven chains missing. Its one spare
cluster lies in an SRAM's keep-out, has a third nand2 in place of the xor2,
has an input on VSS and an output driving logic, takes one power pin from
VDD_AON, resets one flip-flop from a tie-high cell named after it, clocks the
other from a data port and leaves both off the chains, so the count and the
reach fail too.

Fault of dmc_top: a spare cluster in the channel round the partition."""

import json
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
OUT = sys.argv[1] if len(sys.argv) > 1 else HERE
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "flow"))
import floorplan  # noqa: E402

MIX = [("sdfrbpq_1", 2), ("nand2_1", 2), ("nor2_1", 2), ("inv_1", 2), ("mux2_1", 2),
       ("a22oi_1", 1), ("a21oi_1", 1), ("xor2_1", 1), ("buf_1", 1), ("buf_4", 1)]
TIED = {"sdfrbpq_1": ["D"], "nand2_1": ["A", "B"], "nor2_1": ["A", "B"], "inv_1": ["A"],
        "mux2_1": ["A0", "A1", "S"], "a22oi_1": ["A1", "A2", "B1", "B2"], "a21oi_1": ["A1", "A2", "B1"],
        "xor2_1": ["A", "B"], "buf_1": ["A"], "buf_4": ["A"]}
AREAS = floorplan.cell_areas()


def um(value):
    return int(round(value * 1000))


def cluster(tag, x, y, mix):
    """Cells of a spare cluster in two rows from (x, y), their tie nets with
    eight inputs a tie, and the flip-flops' names."""
    components = []
    inputs = []
    flops = []
    offset = 0.0
    row = 0
    for kind, count in mix:
        for index in range(count):
            name = f"{tag}_{kind}_{index}"
            components.append(f"    - {name} sg13g2_{kind} + PLACED ( {um(x + offset)} {um(y + row * 3.78)} ) N ;")
            offset += AREAS[f"sg13g2_{kind}"] / 3.78
            if offset > 24:
                offset = 0.0
                row += 1
            inputs += [(name, pin) for pin in TIED[kind]]
            if kind.startswith("sdf"):
                flops.append(name)
    nets = []
    for index in range(0, len(inputs), 8):
        tie = f"{tag}_tie_{index // 8}"
        components.append(f"    - {tie} sg13g2_tielo + PLACED ( {um(x + offset)} {um(y + row * 3.78)} ) N ;")
        offset += AREAS["sg13g2_tielo"] / 3.78
        nets.append((tie, f"( {tie} L_LO ) " + " ".join(f"( {name} {pin} )" for name, pin in inputs[index:index + 8])))
    return components, nets, flops


def pin_lines(pins, die_top):
    lines = [f"PINS {len(pins)} ;"]
    for name, direction, x in pins:
        lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL",
                  "      + PORT", "        + LAYER Metal2 ( -100 -500 ) ( 100 500 )",
                  f"        + FIXED ( {um(x)} {um(die_top)} ) N ;"]
    return lines + ["END PINS"]


def write(folder, design, die, components, pins, specials, nets, chains):
    lines = ["# written by make_case.py", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
             f"DESIGN {design} ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {um(die[2])} {um(die[3])} ) ;"]
    lines += [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS"]
    lines += pin_lines(pins, die[3])
    lines.append(f"SPECIALNETS {len(specials)} ;")
    lines += [f"    - {name} {body} ;" for name, body in specials]
    lines.append("END SPECIALNETS")
    lines.append(f"NETS {len(nets)} ;")
    lines += [f"    - {name} {body} + USE SIGNAL ;" for name, body in nets]
    lines += ["END NETS", "END DESIGN"]
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "3_place.def"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(folder, "scan_chains.json"), "w") as handle:
        json.dump(chains, handle, indent=1)
        handle.write("\n")


# dmc_sw
plan = floorplan.plan("dmc_sw")
components = []
for index, macro in enumerate(plan["macros"]):
    x = um(macro["x"])
    y = um(macro["y"])
    orient = {"R0": "N", "MX": "FS"}[macro["orient"]]
    halo = " + HALO 10000 10000 10000 10000"
    if index == 1:
        orient = "S"
    if index == 5:
        x += 200000
    if index == 9:
        halo = ""
    components.append(f"    - u_mem_{index} {macro['master']} + FIXED ( {x} {y} ) {orient}{halo} ;")
crowded = plan["macros"][0]["box"]
components += ["    - u_first sg13g2_sdfrbpq_1 + PLACED ( 100320 600180 ) N ;",
               "    - u_second sg13g2_sdfrbpq_1 + PLACED ( 150240 600180 ) N ;",
               "    - u_plain sg13g2_dfrbpq_1 + PLACED ( 200160 600180 ) N ;",
               f"    - u_crowded sg13g2_inv_1 + PLACED ( {um(crowded[0] + 20)} {um(crowded[1] - 6)} ) N ;"]

# the spare cluster sits under node_row0_2, inside its keep-out
keepout = plan["macros"][2]["box"]
wrong_mix = [(kind, count + 1 if kind == "nand2_1" else count) for kind, count in MIX if kind != "xor2_1"]
spares, tie_nets, spare_flops = cluster("spare_sw_00", keepout[0] + 20, keepout[1] - 9, wrong_mix)
components += spares
components.append("    - spare_sw_00_sdfrbpq_1_0_7 sg13g2_tiehi + PLACED ( 1400160 1200000 ) N ;")
tie_nets = [(name, body.replace("( spare_sw_00_nand2_1_0 B ) ", "")) for name, body in tie_nets]

pin_x = {group["pattern"].split()[0]: (group["begin"] + group["end"]) / 2 for group in plan["pins"]}
pins = [("scan_in[0]", "INPUT", 20), ("scan_out[0]", "OUTPUT", 22), ("scan_en", "INPUT", 24),
        ("in_valid", "INPUT", 200), ("clk_pix", "INPUT", pin_x["clk_pix"]), ("out_data[0]", "OUTPUT", 1000)]
specials = [("VDD_SW", "( PIN VDD_SW ) ( * VDD ) + USE POWER"),
            ("VDD_AON", "( spare_sw_00_inv_1_0 VDD ) + USE POWER"),
            ("VSS", "( PIN VSS ) ( * VSS ) ( spare_sw_00_nand2_1_0 B ) + USE GROUND")]
nets = [("scan_in[0]", "( PIN scan_in[0] ) ( u_first SCD )"), ("first_q", "( u_first Q ) ( u_second SCD )"),
        ("scan_out[0]", "( u_second Q ) ( PIN scan_out[0] )"),
        ("clk_pix", "( PIN clk_pix ) ( u_first CLK ) ( u_second CLK ) ( u_plain CLK ) ( spare_sw_00_sdfrbpq_1_0 CLK )"),
        ("scan_en", "( PIN scan_en ) ( spare_sw_00_sdfrbpq_1_0 SCE )"),
        ("in_valid", "( PIN in_valid ) ( spare_sw_00_sdfrbpq_1_1 CLK )"),
        ("spare_reset", "( spare_sw_00_sdfrbpq_1_0_7 L_HI ) ( spare_sw_00_sdfrbpq_1_0 RESET_B )"),
        ("spare_out", "( spare_sw_00_nand2_1_1 Y ) ( u_crowded A )")] + tie_nets
chains = {"domain": "PD_SW", "cell": "sg13g2_sdfrbpq_1",
          "chains": [{"index": 0, "clock": "clk_ring", "scan_in": "scan_in[0]", "scan_out": "scan_out[0]",
                      "flops": ["u_second", "u_first"]}]}
write(OUT, "dmc_sw", plan["die"], components, pins, specials, nets, chains)

# dmc_top: a sound cluster, but 15 um north of the partition, inside its
# 10 um keep-out and 20 um channel
top = floorplan.plan("dmc_top")
partition = top["partition"]["box"]
spares, tie_nets, spare_flops = cluster("spare_aon_00", partition[0] + 1000, partition[3] + 15, MIX)
components = spares + [f"    - u_logic sg13g2_inv_1 + PLACED ( {um(partition[0] + 1100)} {um(partition[3] + 60)} ) N ;"]
pins = [("scan_en", "INPUT", 40), ("clk_pix", "INPUT", top["clock_pin"]["x"])]
specials = [("VDD_AON", "( * VDD ) + USE POWER"), ("VSS", "( * VSS ) + USE GROUND")]
nets = [("clk_pix", "( PIN clk_pix ) " + " ".join(f"( {name} CLK )" for name in spare_flops)),
        ("scan_en", "( PIN scan_en ) " + " ".join(f"( {name} SCE )" for name in spare_flops))] + tie_nets
chains = {"domain": "PD_AON", "cell": "sg13g2_sdfrbpq_1", "chains": []}
write(os.path.join(OUT, "top"), "dmc_top", top["die"], components, pins, specials, nets, chains)
