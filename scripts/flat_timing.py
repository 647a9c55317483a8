#!/usr/bin/env python3
import argparse
import json
import os
import re
import signal
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HERE = Path(__file__).resolve().parent

# Liberty corners of the cells and of the SRAMs, whose fast view is at -55 C
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
}


class CannotRun(Exception):
    pass


def require(path, what):
    if not path or not Path(path).is_file():
        raise CannotRun(f"no {what} ({path})")
    return Path(path).resolve()


def configuration(path):
    """A sign-off configuration with the files that it includes, whose
    tables and lists add up."""
    try:
        config = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CannotRun(f"sign-off configuration {path}: {error}")
    included = config.pop("include", [])
    for name in [included] if isinstance(included, str) else included:
        merge(config, configuration(ROOT / name))
    return config


def merge(config, other):
    for key, value in other.items():
        if key not in config:
            config[key] = value
        elif isinstance(value, list):
            config[key] = config[key] + value
        elif isinstance(value, dict):
            merge(config[key], value)


def kit_macros(config):
    return [macro["name"] for macro in config.get("macro", []) if "lef" not in macro]


def partition(config):
    blocks = [macro for macro in config.get("macro", []) if "lef" in macro]
    if len(blocks) != 1:
        raise CannotRun("the top's configuration must name exactly one hardened block")
    return blocks[0]


def platform_dir():
    if os.environ.get("PLATFORM_DIR"):
        return Path(os.environ["PLATFORM_DIR"])
    return Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"


def sram_dir():
    return Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"


def liberty(corner, macros):
    cells, memories = CORNERS[corner]
    files = [platform_dir() / "lib" / f"sg13g2_stdcell_{cells}.lib"]
    files += [sram_dir() / "lib" / f"{macro}_{memories}.lib" for macro in macros]
    return [require(path, f"Liberty of the {corner} corner") for path in files]


def layout_tool():
    command = os.environ.get("PNR_EXE", "").strip()
    if not command:
        raise CannotRun("PNR_EXE is not set (the layout tool of tools/tools.mk)")
    return command


def run_tool(script, env, log, timeout):
    """Runs the layout tool on a Tcl script and returns its output."""
    command = [layout_tool(), "-no_init", "-no_splash", "-threads", env["THREADS"], "-exit", str(script)]
    with open(log, "w") as stream:
        process = subprocess.Popen(command, env={**os.environ, **env}, stdout=stream, stderr=subprocess.STDOUT,
                                   cwd=ROOT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CannotRun(f"time-out after {timeout} s, see {log}")
    text = Path(log).read_text(errors="replace")
    if status != 0:
        raise CannotRun(f"the layout tool exited with {status}, see {log}")
    return text


def export_level(def_file, lefs, out, name, threads, timeout):
    """Writes a level's netlist and the router's extraction from its routed DEF."""
    out.mkdir(parents=True, exist_ok=True)
    netlist = out / f"{name}.v"
    spef = out / f"{name}.spef"
    env = {
        "FLAT_STEP": "export",
        "THREADS": str(threads),
        "LEFS": " ".join(str(lef) for lef in lefs),
        "DEF": str(def_file),
        "NETLIST_OUT": str(netlist),
        "SPEF_OUT": str(spef),
        "RULES": str(require(platform_dir() / "rcx_patterns.rules", "extraction rules")),
    }
    run_tool(HERE / "flat_timing.tcl", env, out / f"export_{name}.log", timeout)
    return require(netlist, f"netlist written from {def_file}"), require(spef, f"SPEF extracted from {def_file}")


class Design:
    """Netlists and parasitics of both levels, final or estimated."""

    def __init__(self, options, corners):
        self.config = configuration(ROOT / options.config)
        self.macros = kit_macros(self.config)
        block = partition(self.config)
        self.top = json.loads(require(ROOT / self.config["design"], "design description").read_text())["top"]
        self.partition = block["name"]
        self.instance = options.instance
        self.threads = options.threads
        final = [options.top_netlist, options.sw_netlist]
        final += [pattern.format(corner=CORNERS[corner][0]) for corner in corners
                  for pattern in (options.top_spef, options.sw_spef)]
        if all(path and Path(path).is_file() for path in final):
            self.estimate = False
            self.top_netlist = Path(options.top_netlist).resolve()
            self.sw_netlist = Path(options.sw_netlist).resolve()
            self.spef = {corner: (Path(options.top_spef.format(corner=CORNERS[corner][0])).resolve(),
                                  Path(options.sw_spef.format(corner=CORNERS[corner][0])).resolve())
                         for corner in corners}
            self.source = f"final netlists and SPEF ({Path(options.top_netlist).parent.parent})"
            # each level's netlist against its own routed DEF: the partition's
            # sign-off runs before the top is routed
            stale = [name for name, netlist, routed in (("top", self.top_netlist, options.top_def),
                                                         ("partition", self.sw_netlist, options.sw_def))
                     if routed and Path(routed).is_file() and Path(routed).stat().st_mtime > netlist.stat().st_mtime]
            if stale:
                self.source += f", older than the routed DEF of the {' and the '.join(stale)}"
            return
        synthesized = [getattr(options, "top_synth", None), getattr(options, "sw_synth", None)]
        routed = [options.top_def, options.sw_def]
        if not all(path and Path(path).is_file() for path in routed) and all(
                path and Path(path).is_file() for path in synthesized):
            self.top_netlist, self.sw_netlist = (Path(path).resolve() for path in synthesized)
            self.spef = {corner: ("", "") for corner in corners}
            self.estimate = True
            self.source = "estimate from the synthesized netlists, without parasitics or clock tree"
            return
        top_def = require(options.top_def, "final netlists or routed DEF of the top")
        sw_def = require(options.sw_def, "final netlists or routed DEF of the partition")
        sw_lef = require(options.sw_lef or ROOT / block["lef"], "abstract of the partition")
        kit = [platform_dir() / "lef" / "sg13g2_tech.lef", platform_dir() / "lef" / "sg13g2_stdcell.lef"]
        kit += [sram_dir() / "lef" / f"{macro}.lef" for macro in self.macros]
        kit = [require(lef, "LEF") for lef in kit]
        out = Path(options.out).resolve() / "export"
        self.sw_netlist, sw_spef = export_level(sw_def, kit, out, self.partition, self.threads, options.timeout)
        self.top_netlist, top_spef = export_level(top_def, kit + [sw_lef], out, self.top, self.threads,
                                                  options.timeout)
        self.spef = {corner: (top_spef, sw_spef) for corner in corners}
        self.estimate = True
        self.source = (f"estimate from {options.top_def} and {options.sw_def}, "
                       "nominal extraction by the router")

    def session_env(self, corner, sdc, report_dir):
        top_spef, sw_spef = self.spef[corner]
        return {
            "FLAT_STEP": "time",
            "THREADS": str(self.threads),
            "LIBS": " ".join(str(path) for path in liberty(corner, self.macros)),
            "TOP": self.top,
            "SW_INSTANCE": self.instance,
            "TOP_NETLIST": str(self.top_netlist),
            "SW_NETLIST": str(self.sw_netlist),
            "TOP_SPEF": str(top_spef),
            "SW_SPEF": str(sw_spef),
            "SDC": " ".join(str(require(ROOT / name, "SDC")) for name in sdc),
            "REPORT_DIR": str(report_dir),
        }


def modes(config, names):
    found = {mode["name"]: mode["sdc"] for mode in config.get("mode", [])}
    if not found:
        raise CannotRun("the top's configuration has no modes")
    chosen = names.split(",") if names else list(found)
    missing = [name for name in chosen if name not in found]
    if missing:
        raise CannotRun(f"no mode {', '.join(missing)} in the configuration")
    return [(name, found[name]) for name in chosen]


def add_design_options(parser, corners):
    parser.add_argument("--out", required=True)
    parser.add_argument("--config", default="signoff/dmc_top.toml")
    parser.add_argument("--instance", default="u_sw")
    parser.add_argument("--top-netlist")
    parser.add_argument("--sw-netlist")
    parser.add_argument("--top-spef", default="", help="path with {corner}")
    parser.add_argument("--sw-spef", default="", help="path with {corner}")
    parser.add_argument("--top-def")
    parser.add_argument("--sw-def")
    parser.add_argument("--sw-lef")
    parser.add_argument("--edit", help="Tcl sourced after the constraints, or after the activity for power")
    parser.add_argument("--threads", default=os.environ.get("THREADS", "4"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a tool run")
    parser.add_argument("--corners", default=corners)


def main():
    parser = argparse.ArgumentParser()
    add_design_options(parser, "slow,fast")
    parser.add_argument("--modes", default="")
    options = parser.parse_args()
    out = Path(options.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    try:
        corners = options.corners.split(",")
        for corner in corners:
            if corner not in CORNERS:
                raise CannotRun(f"no corner {corner}")
        design = Design(options, corners)
        edit = str(require(options.edit, "edit script")) if options.edit else ""
        rows = []
        for mode, sdc in modes(design.config, options.modes):
            for corner in corners:
                folder = out / f"{mode}_{corner}"
                folder.mkdir(parents=True, exist_ok=True)
                env = design.session_env(corner, sdc, folder)
                env["EDIT"] = edit
                started = time.time()
                text = run_tool(HERE / "flat_timing.tcl", env, folder / "sta.log", options.timeout)
                found = re.search(r"^FLAT setup (\S+) (\S+) hold (\S+) (\S+)$", text, re.M)
                if not found:
                    raise CannotRun(f"no slack in {folder / 'sta.log'}")
                setup, setup_tns, hold, hold_tns = (float(value) for value in found.groups())
                rows.append((mode, CORNERS[corner][0], setup, setup_tns, hold, hold_tns))
                print(f"{mode:6} {CORNERS[corner][0]:16} setup {setup:8.3f} TNS {setup_tns:9.3f}   "
                      f"hold {hold:8.3f} TNS {hold_tns:9.3f}   ({time.time() - started:.0f} s)", flush=True)
    except CannotRun as error:
        print(f"FAIL flat_timing: cannot run: {error}")
        return 2

    with open(out / "summary.tsv", "w") as table:
        table.write("mode\tcorner\tsetup_ns\tsetup_tns_ns\thold_ns\thold_tns_ns\n")
        for row in rows:
            table.write("\t".join(str(value) for value in row) + "\n")

    setup = min(rows, key=lambda row: row[2])
    hold = min(rows, key=lambda row: row[4])
    failed = setup[2] < 0 or hold[4] < 0
    words = (f"setup {setup[2]:.3f} ns, TNS {setup[3]:.3f} ns ({setup[0]}, {setup[1]}); "
             f"hold {hold[4]:.3f} ns, TNS {hold[5]:.3f} ns ({hold[0]}, {hold[1]}); "
             f"{len(rows)} sessions; {design.source}")
    print(f"{'FAIL' if failed else 'PASS'} flat_timing: {words}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
