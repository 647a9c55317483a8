#!/usr/bin/env python3
"""Runs every run of a design's testbench on its RTL in the simulator.

The runs are those of the design's JSON, each with +period_ns of the first
clock added last, as at sign-off. A run passes when the simulator exits 0 and
the last line printed is BENCH PASS, with no BENCH FAIL before it.
"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

KIT_MODELS = [
    "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v",
    "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]


def listed(value):
    if value is None:
        return []
    return value if isinstance(value, list) else [value]


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split()) or "default"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--threads", default=os.environ.get("TOOL_THREADS", "4"))
    parser.add_argument("--seed", default="1")
    options = parser.parse_args()

    design = json.loads(Path(options.design).read_text())
    bench = design["bench"]
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    files = [f"-v {kit / model}" for model in KIT_MODELS]
    files += [f"+incdir+{folder}" for folder in listed(design.get("inc")) + listed(bench.get("inc"))]
    defines = listed(design.get("defines")) + listed(bench.get("defines"))
    files += [f"+define+{name}" for name in defines]
    if bench.get("timescale"):
        files.append(f"--timescale {bench['timescale']}")
    files += listed(design["files"]) + listed(bench["files"])
    file_list = out / "files.f"
    file_list.write_text("\n".join(files) + "\n")

    period = design["clocks"][0]["period_ns"]
    passed, failed = [], []
    for plusargs in listed(bench.get("plusargs")) or [""]:
        name = run_name(plusargs)
        command = shlex.split(options.simulator) + [
            "-f", str(file_list), "--top", bench["top"], "--seed", options.seed, "--threads", options.threads,
            *plusargs.split(), f"+period_ns={period}"]
        log = out / f"{name}.log"
        with log.open("w") as stream:
            stream.write(" ".join(shlex.quote(word) for word in command) + "\n")
            stream.flush()
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
        lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
        ok = result.returncode == 0 and lines and lines[-1] == "BENCH PASS" and not any(
            re.search(r"\bBENCH FAIL\b", line) for line in lines)
        (passed if ok else failed).append(name)
        print(f"{'PASS' if ok else 'FAIL'} {name} ({log})")

    print(f"{len(passed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
