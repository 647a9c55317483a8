"""Layout settings of a level, read as flow/load.tcl sources them."""

import os
import re

FLOW = os.path.dirname(os.path.abspath(__file__))
FILES = {"dmc_sw": "settings_sw.tcl", "dmc_top": "settings_top.tcl"}

ASSIGNMENT = re.compile(r'set\s+::env\((\w+)\)\s+(?:"([^"]*)"|\{([^{}]*)\}|([^\s"{}]+))')
SOURCE = re.compile(r"source\s+\$::env\(FLOW_DIR\)/([\w.]+)")


def read(path, settings=None):
    """Every variable that the file sets, with those of the flow files it
    sources. Any other command is refused, so that a value is never read
    otherwise than the layout tool reads it."""
    settings = {} if settings is None else settings
    with open(path) as handle:
        text = handle.read()

    # a backslash at a line end joins the next line with one space, as in Tcl
    text = re.sub(r"\\\n\s*", " ", text)
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = ASSIGNMENT.fullmatch(line)
        if match:
            settings[match.group(1)] = next(group for group in match.groups()[1:] if group is not None)
            continue
        match = SOURCE.fullmatch(line)
        if match:
            read(os.path.join(FLOW, match.group(1)), settings)
            continue
        raise ValueError(f"{path}: cannot read '{line}'")
    return settings


def level(name):
    return read(os.path.join(FLOW, FILES[name]))
