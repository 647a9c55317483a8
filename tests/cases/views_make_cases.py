#!/usr/bin/env python3
"""Writes faulty copies of the top's hand-off views, one fault each, for the
read-back check of the views."""

import argparse
import re
import sys
from pathlib import Path

GENERATOR = "tests/cases/views_make_cases.py"
MOVED_PIN = "pix_o_valid"
SLOW = "slow_1p08V_125C"


def lef_side(views, out):
    source = views / "dmc_top.lef"
    lines = source.read_text().splitlines()
    size = next(line for line in lines if line.strip().startswith("SIZE"))
    height = float(size.split()[3])
    start = lines.index(f"  PIN {MOVED_PIN}")
    at = next(index for index in range(start, len(lines)) if lines[index].strip().startswith("RECT"))
    x0, y0, x1, y1 = (float(value) for value in lines[at].split()[1:5])
    if height - y1 < 1.0:
        raise SystemExit(f"{MOVED_PIN} already on the north edge")

    # the same shape, turned and put on the north edge
    depth, width = x1 - x0, y1 - y0
    lines[at] = f"        RECT  {x0 - 100.0:.2f} {height - depth:.2f} {x0 - 100.0 + width:.2f} {height:.2f} ;"
    header = f"# written by {GENERATOR} from {source}: {MOVED_PIN} moved from the east edge to the north edge"
    if lines[0].startswith("#"):
        lines = lines[1:]
    (out / "dmc_top_side.lef").write_text("\n".join([header] + lines) + "\n")


def gds_two_tops(views, out):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(views / "dmc_top.gds"))
    stray = layout.create_cell("dmc_top_spare")
    stray.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 1000, 1000))
    options = db.SaveLayoutOptions()
    options.gds2_libname = f"written by {GENERATOR}: a second top cell"
    layout.write(str(out / "dmc_top_two_tops.gds"), options)


def lib_setup(views, out, pin, shift):
    source = views / f"dmc_top_{SLOW}.lib"
    text = source.read_text()
    start = text.index(f'pin("{pin}")')
    setup = text.index("timing_type : setup_rising;", start)
    table = text.index("rise_constraint", setup)
    begin = text.index("values(", table)
    end = text.index(");", begin)
    if text.find("pin(", start + 1, end) >= 0:
        raise SystemExit(f"{pin} has no setup arc")

    def raised(match):
        return f"{float(match.group(0)) + shift:.5f}"

    values = re.sub(r"-?\d+\.?\d*(e-?\d+)?", raised, text[begin + len("values("):end])
    text = text[:begin] + "values(" + values + text[end:]
    header = f"/* written by {GENERATOR} from {source}: setup of {pin} (rise) raised by {shift:.3f} ns */"
    if text.startswith("/*"):
        text = text[text.index("*/") + 2:].lstrip("\n")
    (out / f"dmc_top_setup_{SLOW}.lib").write_text(header + "\n" + text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--setup-pin", required=True, help="input whose rising setup arc moves")
    parser.add_argument("--tolerance", type=float, required=True, help="ns; the setup arc moves by twice this")
    options = parser.parse_args()
    views, out = Path(options.views), Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    lef_side(views, out)
    gds_two_tops(views, out)
    lib_setup(views, out, options.setup_pin, 2 * options.tolerance)
    return 0


if __name__ == "__main__":
    sys.exit(main())
