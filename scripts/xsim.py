"""Simulator runs of the project's own checks."""

import json
import os
import re
import shlex
import signal
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH_DIR = ROOT / "tests" / "xsim"


class CheckError(Exception):
    """The check cannot run, which counts as a failure."""


def kit_ref():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    ref = Path(root) / "ihp-sg13g2" / "libs.ref"
    if not ref.is_dir():
        raise CheckError(f"no kit at {ref}")
    return ref


def cell_models():
    verilog = kit_ref() / "sg13g2_stdcell" / "verilog"
    models = [verilog / "sg13g2_stdcell.v", verilog / "sg13g2_udp.v"]
    return require(models)


def sram_models():
    verilog = kit_ref() / "sg13g2_sram" / "verilog"
    models = sorted(verilog.glob("RM_IHPSG13_1P_*x*_bm_bist.v"))
    models.append(verilog / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    return require(models)


def require(paths):
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"missing file {path}")
    return [Path(path) for path in paths]


def rtl_files(design="designs/dmc_top.json"):
    description = json.loads((ROOT / design).read_text())
    return require([ROOT / name for name in description["files"]])


def lanes(paths, module="dmc_top", port="pix_i_data"):
    """The lane count of a design: its parameter default in the RTL, or the
    width of a pixel port in a netlist."""
    for path in paths:
        text = Path(path).read_text(errors="replace")
        header = re.search(r"\bmodule\s+" + module + r"\b(.*?);", text, re.S)
        if not header:
            continue
        parameter = re.search(r"\bLANES\s*=\s*(\d+)", header.group(1))
        if parameter:
            return int(parameter.group(1))
        width = re.search(r"\[\s*(\d+)\s*:\s*0\s*\]\s*" + port + r"\b", text)
        if width and (int(width.group(1)) + 1) % 30 == 0:
            return (int(width.group(1)) + 1) // 30
    raise CheckError(f"no lane count found for {module}")


def simulator():
    # the command lives in tools/tools.mk and reaches the checks only this way
    command = os.environ.get("SIM_CMD", "").strip()
    if not command:
        raise CheckError("SIM_CMD is not set (the simulator command of tools/tools.mk)")
    return shlex.split(command)


def file_list(out, sources, libraries=(), include_dirs=(), defines=()):
    """Writes the simulator's file list: kit models as libraries, timing off,
    and the benches' shared parts on the include path."""
    lines = ["--timescale 1ns/1ps", "-nospecify"]
    lines += [f"+define+{name}" for name in defines]
    lines += [f"+incdir+{folder}" for folder in [*include_dirs, BENCH_DIR]]
    lines += [f"-v {path}" for path in libraries]
    lines += [str(path) for path in sources]
    path = Path(out) / "files.f"
    path.write_text("\n".join(lines) + "\n")
    return path


def simulate(out, files, top, plusargs=(), timeout=1200, seed=1):
    """Runs one simulation and returns its exit code and the lines it printed."""
    out = Path(out)
    threads = os.environ.get("CHECK_THREADS", "4")
    command = simulator() + ["-f", str(files), "--top", top, "--seed", str(seed),
                             "--threads", str(threads), *plusargs]
    log = out / "sim.log"
    with log.open("w") as stream:
        stream.write(" ".join(shlex.quote(word) for word in command) + "\n")
        stream.flush()
        try:
            process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT,
                                       cwd=out, start_new_session=True)
        except OSError as error:
            raise CheckError(f"cannot start the simulator: {error}")
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            raise CheckError(f"simulation timed out after {timeout} s ({log})")
    return code, log.read_text(errors="replace").splitlines()


def result(lines, code, log):
    """The testbench's own verdict: its CHECK lines and the exit code."""
    failures = [line for line in lines if re.match(r"\s*CHECK FAIL\b", line)]
    passes = [line for line in lines if re.match(r"\s*CHECK PASS\b", line)]
    if failures:
        return False, failures[0].split("CHECK FAIL", 1)[1].strip() + (
            f" (and {len(failures) - 1} more)" if len(failures) > 1 else "")
    if code != 0:
        return False, f"the simulator exited with {code} ({log})"
    if not passes:
        return False, f"no verdict from the testbench ({log})"
    return True, passes[-1].split("CHECK PASS", 1)[1].strip()


def verdict(name, passed, text):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {text}", flush=True)
    return 0 if passed else 1
