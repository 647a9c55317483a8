#!/usr/bin/env python3
"""Writes a small stitched dmc_sw and its chain report from a case file."""

import argparse
import json
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
HEADER = re.search(r"\bmodule\s+dmc_sw\b.*?\);", (ROOT / "rtl" / "sw" / "dmc_sw.sv").read_text(), re.S).group(0)
LANES = int(re.search(r"\bLANES\s*=\s*(\d+)", HEADER).group(1))


def partition_ports():
    ports = []
    for direction, span, name in re.findall(r"^\s*(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)", HEADER, re.M):
        high = re.fullmatch(r"\[(?:30\*LANES-1|(\d+)):0\]", span) if span else None
        if span and not high:
            raise SystemExit(f"cannot read the range {span} of {name}")
        width = 0 if not span else int(high.group(1)) + 1 if high.group(1) else 30 * LANES
        ports.append((direction, f"[{width - 1}:0]" if width else "", name))
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case")
    parser.add_argument("out")
    options = parser.parse_args()

    case = json.loads(Path(options.case).read_text())
    lengths = case["chains"]
    sce_low = {tuple(item) for item in case.get("sce_low", [])}
    ports = partition_ports()

    lines = [f"module dmc_sw({', '.join(name for _, _, name in ports)});"]
    for direction, span, name in ports:
        lines.append(f"  {direction} {span + ' ' if span else ''}{name};")
    chains = []
    for chain, length in enumerate(lengths):
        names = []
        previous = f"scan_in[{chain}]"
        for position in range(length):
            name = f"chain{chain}_flop{position}"
            names.append(name)
            enable = "1'b0" if (chain, position) in sce_low else "scan_en"
            lines.append(f"  wire {name}_q;")
            lines.append(f"  sg13g2_sdfrbpq_1 {name} (.CLK(clk_pix), .D(1'b0), .RESET_B(rst_sw_n), "
                         f".SCD({previous}), .SCE({enable}), .Q({name}_q));")
            previous = f"{name}_q"
        lines.append(f"  sg13g2_buf_1 scan_out_buffer_{chain} (.A({previous}), .X(scan_out[{chain}]));")
        chains.append({"index": chain, "clock": "clk_pix", "scan_in": f"scan_in[{chain}]",
                       "scan_out": f"scan_out[{chain}]", "flops": names})
    lines.append("endmodule")

    out = Path(options.out)
    (out / "dmc_sw").mkdir(parents=True, exist_ok=True)
    (out / "dmc_sw.v").write_text("\n".join(lines) + "\n")
    report = {"domain": "PD_SW", "cell": "sg13g2_sdfrbpq_1", "chains": chains}
    (out / "dmc_sw" / "scan_chains.json").write_text(json.dumps(report, indent=1) + "\n")


if __name__ == "__main__":
    main()
