#!/usr/bin/env python3
"""Writes a faulty case of the own checks from the RTL as it stands, so that
the case follows the design: rtl_cases.py CASE FOLDER writes FOLDER/CASE.sv."""

import argparse
import re
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

GENERATE_FLAG = """  // busy as the partition last drove it
  for (genvar i = 0; i < 1; i++) begin : g_busy
    logic seen;

    always_ff @(posedge clk_pix or negedge rst_pix_sync_n) begin
      if (!rst_pix_sync_n) begin
        seen = 1'b0;
      end else begin
        seen = sw_busy;
      end
    end
  end

endmodule"""

UNRESET_BODY = """
  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      pix_o_data <= '0;
      pix_o_valid <= 1'b0;
      pix_o_line <= 1'b0;
      pix_o_frame <= 1'b0;
      pix_o_slot <= 1'b0;
      plane_ready <= 1'b0;
    end else begin
      pix_o_data <= pix_i_valid ? pix_i_data : '0;
      pix_o_valid <= pix_i_valid;
      pix_o_line <= pix_i_valid & pix_i_line;
      pix_o_frame <= pix_i_valid & pix_i_frame;
      pix_o_slot <= pix_i_valid & pix_i_slot;
      plane_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ring_o_valid <= 1'b0;
    end else begin
      ring_o_valid <= ring_i_valid;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (ring_i_valid) begin
      ring_o_data <= ring_i_data;
    end
  end

  assign pwr_sw_en = 1'b0;
  assign scan_out = '0;

endmodule
"""
KEYWORDS = {"always_ff", "posedge", "negedge", "or", "if", "else", "begin", "end", "assign", "endmodule"}


def replaced(source, old, new):
    text = (ROOT / source).read_text()
    if text.count(old) != 1:
        raise SystemExit(f"rtl_cases: '{old}' stands {text.count(old)} times in {source}, not once")
    return text.replace(old, new)


def with_ports(source, body):
    """The module header of the source with another body, which may use
    nothing but its ports."""
    header = re.search(r"^module\s+\w+\b.*?^\);", (ROOT / source).read_text(), re.S | re.M)
    if not header:
        raise SystemExit(f"rtl_cases: no module header in {source}")
    ports = set(re.findall(r"^\s*(?:input|output)\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", header.group(0), re.M))
    missing = sorted(set(re.findall(r"(?<!['\w])[a-z_]\w*", body)) - KEYWORDS - ports)
    if missing:
        raise SystemExit(f"rtl_cases: {source} has no port {', '.join(missing)}")
    return header.group(0) + "\n" + body


CASES = {
    "power_off_open_clamp": (
        "rtl/top/iso_enable.sv",
        "the inverter's input stuck at 0, so iso_n is always 1 and every clamp stays open",
        lambda source: replaced(source, ".A(iso_en)", ".A(1'b0)")),
    "power_off_generate_flag": (
        "rtl/top/dmc_top.sv",
        "a busy flag taken from the partition ahead of its clamp, declared in a generate block and "
        "written with a blocking assignment, which goes unknown in every power-off window",
        lambda source: replaced(source, "endmodule", GENERATE_FLAG)),
    "xreset_unreset_output": (
        "rtl/top/dmc_top.sv",
        "nothing but its ports and a ring data register that has no reset and loads only with a valid "
        "byte, so ring_o_data is unknown after the resets",
        lambda source: with_ports(source, UNRESET_BODY)),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("out")
    options = parser.parse_args()

    source, fault, write = CASES[options.case]
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    note = f"written by tests/cases/rtl_cases.py from {source} with {fault}"
    lines = textwrap.wrap(note, 76, break_on_hyphens=False)
    (out / f"{options.case}.sv").write_text("".join(f"// {line}\n" for line in lines) + write(source))


if __name__ == "__main__":
    main()
