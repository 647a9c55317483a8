#!/usr/bin/env python3
"""Four-state run of dmc_top from X through both resets."""

import argparse
import sys
from pathlib import Path

import xsim


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="*",
                        help="netlists of dmc_top and dmc_sw (the RTL of designs/dmc_top.json without any)")
    parser.add_argument("--out", default="build/checks/xreset")
    parser.add_argument("--design", default="designs/dmc_top.json", help="design file of the RTL run")
    parser.add_argument("--cycles", type=int, default=400, help="clk_pix cycles checked after the resets")
    parser.add_argument("--ring-cycles", type=int, default=64, help="clk_ring cycles checked after the resets")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds")
    options = parser.parse_args()

    label = "RTL"
    try:
        out = Path(options.out).resolve()
        out.mkdir(parents=True, exist_ok=True)
        bench = xsim.require([xsim.ROOT / "tests" / "xsim" / "reset_tb.sv"])
        if options.netlists:
            design = xsim.require([Path(name).resolve() for name in options.netlists])
            label = " + ".join(path.name for path in design)
        else:
            design = xsim.rtl_files(options.design)
        defines = ["FUNCTIONAL", f"CHECK_LANES={xsim.lanes(design)}"]
        files = xsim.file_list(out, design + bench, libraries=xsim.cell_models() + xsim.sram_models(),
                               defines=defines)
        plusargs = [f"+cycles={options.cycles}", f"+ring_cycles={options.ring_cycles}"]
        code, lines = xsim.simulate(out, files, "reset_tb", plusargs, options.timeout, seed=options.seed)
        passed, text = xsim.result(lines, code, out / "sim.log")
    except (xsim.CheckError, OSError) as error:
        passed, text = False, f"cannot run: {error}"
    return xsim.verdict("xsim_reset", passed, f"{label}: {text}")


if __name__ == "__main__":
    sys.exit(main())
