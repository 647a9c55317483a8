#!/usr/bin/env python3
"""Power intent of both levels read against their netlists."""

import argparse
import os
import re
import sys
from pathlib import Path

import flat_timing
import netlist
import xsim

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
import settings as layout_settings  # noqa: E402

TOOL_SCRIPT = ROOT / "flow" / "upf_check.tcl"

VALUE, FLAG, REPEAT = "value", "flag", "repeat"

# options read by this check, with the number of positional words
COMMANDS = {
    "upf_version": ({}, 0, 1),
    "create_supply_port": ({"-direction": VALUE, "-domain": VALUE}, 1, 1),
    "create_supply_net": ({"-domain": VALUE, "-resolve": VALUE, "-reuse": FLAG}, 1, 1),
    "connect_supply_net": ({"-ports": VALUE, "-pins": VALUE}, 1, 1),
    "create_power_domain": ({"-elements": VALUE, "-update": FLAG}, 1, 1),
    "set_domain_supply_net": ({"-primary_power_net": VALUE, "-primary_ground_net": VALUE}, 1, 1),
    "set_isolation": ({"-domain": VALUE, "-applies_to": VALUE, "-clamp_value": VALUE, "-isolation_signal": VALUE,
                       "-isolation_sense": VALUE, "-location": VALUE, "-update": FLAG}, 1, 1),
    "use_interface_cell": ({"-domain": VALUE, "-strategy": VALUE, "-lib_cells": VALUE}, 1, 1),
    "add_port_state": ({"-state": REPEAT}, 1, 1),
    "create_pst": ({"-supplies": VALUE}, 1, 1),
    "add_pst_state": ({"-pst": VALUE, "-state": VALUE}, 1, 1),
    "add_power_state": ({"-state": REPEAT, "-update": FLAG, "-supply": FLAG, "-domain": FLAG}, 1, 1),
}

STATE_OPTIONS = {"-supply_expr": VALUE, "-logic_expr": VALUE, "-simstate": VALUE, "-legal": FLAG, "-illegal": FLAG}
SIMSTATES = {"NORMAL", "CORRUPT", "CORRUPT_ON_ACTIVITY", "CORRUPT_ON_CHANGE", "CORRUPT_STATE_ON_ACTIVITY",
             "CORRUPT_STATE_ON_CHANGE", "NOT_NORMAL"}
SUPPLY_STATES = {"FULL_ON", "OFF", "PARTIAL_ON", "UNDETERMINED"}
SUPPLY_SETTINGS = ("POWER_NET", "SWITCHED_POWER_NET", "GROUND_NET")


class CannotRun(Exception):
    pass


def require(path, what):
    if not path or not Path(path).is_file():
        raise CannotRun(f"no {what} ({path})")
    return Path(path)


def shown(path):
    path = Path(path).absolute()
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


class Command:
    def __init__(self, name, words, where):
        self.name = name
        self.where = where
        self.options = {}
        self.positional = []
        options, least, most = COMMANDS[name]
        index = 0
        while index < len(words):
            word = words[index]
            if word.startswith("-") and not re.fullmatch(r"-?[\d.]+", word):
                kind = options.get(word)
                if kind is None:
                    raise CannotRun(f"{where}: {name} has no option {word} that this check reads")
                if kind == FLAG:
                    self.options[word] = True
                else:
                    if index + 1 >= len(words):
                        raise CannotRun(f"{where}: {name} {word} has no value")
                    value = words[index + 1]
                    index += 1
                    # the state body may follow its name as a word of its own
                    if name == "add_power_state" and word == "-state" and index + 1 < len(words) \
                            and len(value.split()) == 1:
                        value = (value, words[index + 1])
                        index += 1
                    if kind == REPEAT:
                        self.options.setdefault(word, []).append(value)
                    elif word in self.options:
                        raise CannotRun(f"{where}: {name} gives {word} twice")
                    else:
                        self.options[word] = value
            else:
                self.positional.append(word)
            index += 1
        if not least <= len(self.positional) <= most:
            raise CannotRun(f"{where}: {name} takes {least} to {most} names, found {self.positional}")

    @property
    def target(self):
        return self.positional[0] if self.positional else ""


def read_upf(paths):
    """Runs the files in a Tcl interpreter that knows the UPF commands of
    COMMANDS and nothing else, and returns them in order."""
    try:
        import tkinter
    except ImportError as error:
        raise CannotRun(f"no Tcl in this Python ({error})")
    tcl = tkinter.Tcl()
    tcl.eval("interp create -safe upf")
    for builtin in tcl.splitlist(tcl.eval("upf eval {info commands}")):
        tcl.call("interp", "hide", "upf", builtin)
    found = []
    where = [""]
    tcl.createcommand("upf_record", lambda *words: found.append((words[0], words[1:], where[0])))
    for name in COMMANDS:
        tcl.call("interp", "alias", "upf", name, "", "upf_record", name)

    for path in paths:
        lines = require(path, "UPF file").read_text().splitlines()
        text = ""
        start = 0
        for number, line in enumerate(lines, 1):
            if not text:
                start = number
            text += line + "\n"
            if not tcl.call("info", "complete", text):
                continue
            if text.strip() and not text.strip().startswith("#"):
                where[0] = f"{shown(path)}:{start}"
                try:
                    tcl.call("upf", "eval", text)
                except tkinter.TclError as error:
                    unknown = re.match(r'invalid command name "(.*)"', str(error))
                    if unknown:
                        raise CannotRun(f"{where[0]}: unknown UPF command {unknown.group(1)}")
                    raise CannotRun(f"{where[0]}: {error}")
            text = ""
        if text.strip():
            raise CannotRun(f"{shown(path)}:{start}: command not closed at the end of the file")
    return [Command(name, [str(word) for word in words], place) for name, words, place in found], tcl


class Intent:
    """The power intent of one level, as the commands left it."""

    def __init__(self, paths):
        commands, tcl = read_upf(paths)
        self.paths = paths
        self.ports = {}
        self.nets = {}
        self.connections = []
        self.domains = {}
        self.isolations = {}
        self.cells = {}
        self.port_states = {}
        self.tables = {}
        self.rows = []
        self.power_states = {}
        self.commands = len(commands)
        for command in commands:
            getattr(self, command.name)(command, lambda text: list(tcl.splitlist(text)))

    def upf_version(self, command, split):
        pass

    def create_supply_port(self, command, split):
        self.ports[command.target] = command.where

    def create_supply_net(self, command, split):
        self.nets[command.target] = command.where

    def connect_supply_net(self, command, split):
        items = []
        for option in ("-ports", "-pins"):
            items += split(command.options.get(option, ""))
        self.connections.append((command.target, items, command.where))

    def create_power_domain(self, command, split):
        domain = self.domains.get(command.target)
        if domain is None or not command.options.get("-update"):
            if domain is not None:
                raise CannotRun(f"{command.where}: domain {command.target} created twice")
            domain = {"elements": [], "power": None, "ground": None, "where": command.where}
            self.domains[command.target] = domain
        domain["elements"] += split(command.options.get("-elements", ""))
        domain["where"] = command.where

    def set_domain_supply_net(self, command, split):
        domain = self.domains.setdefault(command.target, {"elements": [], "missing": True, "where": command.where})
        domain["power"] = command.options.get("-primary_power_net")
        domain["ground"] = command.options.get("-primary_ground_net")

    def set_isolation(self, command, split):
        strategy = self.isolations.get(command.target)
        if strategy is None or not command.options.get("-update"):
            if strategy is not None:
                raise CannotRun(f"{command.where}: isolation strategy {command.target} set twice")
            strategy = {"-applies_to": "both", "-isolation_sense": "high", "-location": "self", "where": command.where}
            self.isolations[command.target] = strategy
        elif command.options.get("-domain") not in (None, strategy.get("-domain")):
            raise CannotRun(f"{command.where}: -update of {command.target} names another domain")
        for option, value in command.options.items():
            if option != "-update":
                strategy[option] = value
        strategy["where"] = command.where

    def use_interface_cell(self, command, split):
        for strategy in split(command.options.get("-strategy", "")):
            self.cells[strategy] = (command.options.get("-domain"), split(command.options.get("-lib_cells", "")),
                                    command.where)

    def add_port_state(self, command, split):
        states = self.port_states.setdefault(command.target, {})
        for state in command.options.get("-state", []):
            words = split(state)
            if not words:
                raise CannotRun(f"{command.where}: empty state of {command.target}")
            values = words[1:]
            if values != ["off"] and not (1 <= len(values) <= 3 and all(
                    re.fullmatch(r"-?\d+(\.\d*)?", value) for value in values)):
                raise CannotRun(f"{command.where}: state {words[0]} of {command.target} has no voltage or off")
            states[words[0]] = "off" if values == ["off"] else [float(value) for value in values]

    def create_pst(self, command, split):
        self.tables[command.target] = (split(command.options.get("-supplies", "")), command.where)

    def add_pst_state(self, command, split):
        self.rows.append((command.options.get("-pst"), command.target, split(command.options.get("-state", "")),
                          command.where))

    def add_power_state(self, command, split):
        states = self.power_states.setdefault(command.target, {})
        for state in command.options.get("-state", []):
            words = [state[0]] + split(state[1]) if isinstance(state, tuple) else split(state)
            if not words:
                raise CannotRun(f"{command.where}: empty state of {command.target}")
            body = {"where": command.where}
            index = 1
            while index < len(words):
                kind = STATE_OPTIONS.get(words[index])
                if kind is None:
                    raise CannotRun(f"{command.where}: state {words[0]} of {command.target} has no option "
                                    f"{words[index]} that this check reads")
                if kind == FLAG:
                    body[words[index]] = True
                elif index + 1 >= len(words):
                    raise CannotRun(f"{command.where}: {words[index]} of state {words[0]} has no value")
                else:
                    body[words[index]] = words[index + 1]
                    index += 1
                index += 1
            states[words[0]] = body


# cells of the kit

CELL_LIBERTY = "lib/sg13g2_stdcell_typ_1p20V_25C.lib"


def cell_functions(path):
    """Pins of each cell in a Liberty file, as {pin: (direction, function)}."""
    text = require(path, "Liberty of the cells").read_text(errors="replace")
    cells = {}
    heads = list(re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M))
    for index, head in enumerate(heads):
        end = heads[index + 1].start() if index + 1 < len(heads) else len(text)
        body = text[head.end():end]
        pins = {}
        starts = list(re.finditer(r'(?<![\w])pin\s*\(\s*"?(\w+)"?\s*\)', body))
        for number, start in enumerate(starts):
            stop = starts[number + 1].start() if number + 1 < len(starts) else len(body)
            chunk = body[start.end():stop]
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", chunk)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', chunk)
            pins[start.group(1)] = (direction.group(1) if direction else "",
                                    function.group(1).replace(" ", "") if function else "")
        cells[head.group(1)] = pins
    return cells


def evaluate(function, values):
    if not re.fullmatch(r"[\w()!*+^]+", function):
        raise CannotRun(f"cannot read the cell function {function}")
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    names = {name: bool(value) for name, value in values.items()}
    return int(bool(eval(expression, {"__builtins__": {}}, names)))


class Kit:
    def __init__(self, directions, functions):
        self.directions = directions
        self.functions = functions

    def inputs(self, cell):
        return [pin for pin, kind in self.directions.get(cell, {}).items() if kind == "input"]

    def outputs(self, cell):
        return [pin for pin, kind in self.directions.get(cell, {}).items() if kind == "output"]

    def kind(self, cell):
        inputs, outputs = self.inputs(cell), self.outputs(cell)
        if cell in self.directions and not outputs:
            return "physical"
        pins = self.functions.get(cell)
        if pins is None or len(inputs) != 1 or len(outputs) != 1:
            return "logic"
        function = re.sub(r"[()]", "", pins.get(outputs[0], ("", ""))[1])
        if function == inputs[0]:
            return "buffer"
        if function == f"!{inputs[0]}":
            return "inverter"
        return "logic"

    def clamp(self, cell, data, enable):
        """The enable level at which the cell holds its output, and the value
        held, or None where the cell does not clamp with these pins."""
        outputs = self.outputs(cell)
        if len(outputs) != 1 or set(self.inputs(cell)) != {data, enable}:
            return None
        function = self.functions.get(cell, {}).get(outputs[0], ("", ""))[1]
        if not function:
            return None
        for level in (0, 1):
            held = {evaluate(function, {data: value, enable: level}) for value in (0, 1)}
            passed = all(evaluate(function, {data: value, enable: 1 - level}) == value for value in (0, 1))
            if len(held) == 1 and passed:
                return level, held.pop()
        return None


# supplies of a level, from the final DEF or the layout settings

def def_supplies(path):
    pins = set()
    nets = {}
    section = None
    statement = ""
    with open(require(path, "final DEF"), errors="replace") as stream:
        for line in stream:
            head = line.split(None, 1)[0] if line.strip() else ""
            if head in ("PINS", "SPECIALNETS"):
                section = head
                continue
            if head == "END":
                section = None
                continue
            if section is None:
                continue
            if head == "-":
                statement = line
            elif statement:
                statement += line
            if statement and line.rstrip().endswith(";"):
                name = statement.split()[1]
                use = re.search(r"\+\s*USE\s+(\w+)", statement)
                if use and use.group(1) in ("POWER", "GROUND"):
                    if section == "PINS":
                        pins.add(name)
                    else:
                        head_text = statement.split("+", 1)[0]
                        nets[name] = set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head_text))
                statement = ""
    return pins, nets


def settings_supplies(path, design):
    try:
        settings = layout_settings.read(require(path, "layout settings"))
    except ValueError as error:
        raise CannotRun(str(error))
    if settings.get("DESIGN_NAME") != design:
        raise CannotRun(f"{shown(path)} is not the settings of {design}")
    nets = {settings[variable] for variable in SUPPLY_SETTINGS if variable in settings}
    if not nets:
        raise CannotRun(f"{shown(path)} names no supply net")
    return nets


class Level:
    def __init__(self, upf, netlist_path, def_path, settings):
        self.upf = upf
        self.netlist = require(netlist_path, "netlist")
        self.modules = netlist.read([self.netlist])
        used = {instance.cell for module in self.modules.values() for instance in module.instances}
        tops = [name for name in self.modules if name not in used]
        if len(tops) != 1:
            raise CannotRun(f"{shown(self.netlist)} has {len(tops)} top modules")
        self.name = tops[0]
        self.module = self.modules[self.name]
        self.intent = Intent(upf)
        if def_path:
            self.supply_pins, self.supply_nets = def_supplies(def_path)
            self.source = f"supply pins and nets of {shown(def_path)}"
        else:
            nets = settings_supplies(settings, self.name)
            self.supply_pins = nets
            self.supply_nets = {net: {("*", net)} for net in nets}
            self.source = f"supply nets of the layout settings {shown(settings)}"
        self.instances = {instance.name: instance for instance in self.module.instances}


def net_name(name, nets):
    for candidate in (name, name.replace("/", ".")):
        if candidate in nets:
            return candidate
    return None


def inside(instance_name, element):
    return instance_name.startswith(element + ".") or instance_name.startswith(element + "/")


# checks

class Faults:
    def __init__(self):
        self.found = []

    def add(self, level, kind, detail):
        self.found.append((level, kind, detail))

    def summary(self, limit=3):
        groups = {}
        for level, kind, detail in self.found:
            groups.setdefault((level, kind), []).append(detail)
        parts = []
        for (level, kind), details in groups.items():
            example = details[0]
            parts.append(f"{level}: {kind} ({len(details)}, first: {example})")
        shown_parts = parts[:limit]
        if len(parts) > limit:
            shown_parts.append(f"{len(parts) - limit} more kinds")
        return "; ".join(shown_parts)


def check_supplies(level, partitions, faults):
    intent = level.intent
    for port, where in intent.ports.items():
        if port not in level.supply_pins:
            faults.add(level.name, "supply port is no supply pin of the level", f"{port} ({where})")
    for net, where in intent.nets.items():
        if net not in level.supply_nets:
            faults.add(level.name, "supply net is no supply net of the level", f"{net} ({where})")
    joined = set()
    for net, items, where in intent.connections:
        if net not in intent.nets:
            faults.add(level.name, "connection to an undeclared supply net", f"{net} ({where})")
        for item in items:
            if "/" not in item:
                joined.add(item)
                if item not in intent.ports:
                    faults.add(level.name, "connection to an undeclared supply port", f"{item} ({where})")
                continue
            name, pin = item.rsplit("/", 1)
            instance = level.instances.get(name) or level.instances.get(name.replace("/", "."))
            if instance is None:
                faults.add(level.name, "supply pin of a missing instance", f"{item} ({where})")
                continue
            partition = partitions.get(instance.cell)
            if partition is None:
                faults.add(level.name, "supply pin of an instance that is no level", f"{item} ({where})")
                continue
            if pin not in partition.supply_pins:
                faults.add(level.name, "instance pin is no supply pin of its level",
                           f"{item}, {partition.source} ({where})")
            if pin not in partition.intent.ports:
                faults.add(level.name, "instance pin is no supply port of its level's power intent",
                           f"{item} ({where})")
            members = level.supply_nets.get(net, set())
            if (instance.name, pin) not in members and ("*", pin) not in members:
                faults.add(level.name, "instance pin not on its supply net in the layout", f"{item} on {net}")
    for port, where in intent.ports.items():
        if port not in joined:
            faults.add(level.name, "supply port joined to no net", f"{port} ({where})")
    for name, domain in intent.domains.items():
        if domain.get("missing"):
            faults.add(level.name, "supplies of an undeclared domain", f"{name} ({domain['where']})")
        for handle in ("power", "ground"):
            net = domain.get(handle)
            if net is None:
                faults.add(level.name, f"domain without primary {handle}", f"{name} ({domain['where']})")
            elif net not in intent.nets:
                faults.add(level.name, f"primary {handle} is no declared supply net", f"{name}: {net}")


def check_domains(level, faults):
    owner = {}
    for name, domain in level.intent.domains.items():
        if domain.get("missing"):
            continue
        if not domain["elements"]:
            faults.add(level.name, "domain without elements", f"{name} ({domain['where']})")
        for element in domain["elements"]:
            if element in owner:
                faults.add(level.name, "element in two domains", f"{element} in {owner[element]} and {name}")
            owner[element] = name
            if element == ".":
                continue
            local = element.replace("/", ".")
            if local not in level.instances and not any(inside(other, local) for other in level.instances):
                faults.add(level.name, "domain element is no instance", f"{element} of {name} ({domain['where']})")
    if "." not in owner:
        faults.add(level.name, "no domain holds the level's top", "-elements {.} missing")


def check_isolation(level, partitions, kit, faults, notes):
    intent = level.intent
    module = level.module
    directions = dict(kit.directions)
    for partition in partitions.values():
        directions[partition.name] = partition.module.direction
    drivers, readers = netlist.connections(module, directions)
    nets = set(drivers) | set(readers) | set(module.port_bits())
    top_outputs = set(module.port_bits("output"))

    for name, strategy in intent.isolations.items():
        where = strategy["where"]
        domain = intent.domains.get(strategy.get("-domain"))
        if domain is None or domain.get("missing"):
            faults.add(level.name, "isolation of an undeclared domain", f"{name}: {strategy.get('-domain')} ({where})")
            continue
        if strategy["-applies_to"] != "outputs" or strategy["-location"] != "parent":
            raise CannotRun(f"{where}: this check reads isolation of outputs at the parent only, "
                            f"not -applies_to {strategy['-applies_to']} -location {strategy['-location']}")
        if "." in domain["elements"]:
            raise CannotRun(f"{where}: {name} isolates the top of {level.name}, whose parent is no netlist here")
        clamp_value = strategy.get("-clamp_value")
        if clamp_value not in ("0", "1"):
            faults.add(level.name, "clamp value neither 0 nor 1", f"{name}: {clamp_value} ({where})")
            continue
        sense = strategy["-isolation_sense"]
        if sense not in ("high", "low"):
            faults.add(level.name, "isolation sense neither high nor low", f"{name}: {sense} ({where})")
            continue
        mapping = intent.cells.get(name)
        if mapping is None:
            faults.add(level.name, "strategy mapped onto no cells", f"{name} has no use_interface_cell ({where})")
            continue
        if mapping[0] != strategy["-domain"]:
            faults.add(level.name, "use_interface_cell names another domain", f"{name}: {mapping[0]} ({mapping[2]})")
        lib_cells = set(mapping[1])
        unknown = sorted(cell for cell in lib_cells if cell not in kit.directions)
        if unknown or not lib_cells:
            faults.add(level.name, "interface cell not in the kit", f"{name}: {unknown or 'none'} ({mapping[2]})")
            continue

        # enable tree
        signal_name = strategy.get("-isolation_signal", "")
        start = net_name(signal_name, nets)
        enables = {}
        if start is None:
            faults.add(level.name, "isolation signal is no net of the netlist", f"{signal_name} ({where})")
        else:
            pending = [(start, 0)]
            seen = set()
            while pending:
                net, inversions = pending.pop()
                if (net, inversions) in seen:
                    continue
                seen.add((net, inversions))
                for instance, pin, _ in readers.get(net, []):
                    if instance is None:
                        pending.append((pin, inversions))
                        continue
                    if instance.cell in lib_cells:
                        enables.setdefault((instance.name, pin), set()).add(inversions)
                        continue
                    # repair may rebuffer the enable with pairs of inverters,
                    # so only the parity of the inversions counts
                    kind = kit.kind(instance.cell)
                    if kind in ("buffer", "inverter"):
                        step = 1 if kind == "inverter" else 0
                        for output in kit.outputs(instance.cell):
                            for bit in instance.pins.get(output, []):
                                pending.append((bit, (inversions + step) % 2))

        # outputs of the domain's instances
        clamped = 0
        total = 0
        used = set()
        polarity = set()
        for element in domain["elements"]:
            instance = level.instances.get(element.replace("/", "."))
            if instance is None:
                continue
            partition = partitions.get(instance.cell)
            if partition is not None:
                ports = [(port, partition.module.bits(port)) for port in partition.module.ports
                         if partition.module.direction.get(port) == "output"]
            else:
                ports = [(pin, [pin]) for pin in kit.outputs(instance.cell)]
            for port, labels in ports:
                bits = instance.pins.get(port, [])
                for position, label in enumerate(labels):
                    total += 1
                    label = f"{instance.name}.{label}"
                    if position >= len(bits) or len(bits) != len(labels):
                        faults.add(level.name, "output of the domain left unconnected", label)
                        continue
                    clamps, leaks = follow_output(bits[position], instance, readers, kit, lib_cells, top_outputs)
                    for leak in leaks:
                        faults.add(level.name, "output reaches a load without a clamp", f"{label} -> {leak}")
                    if len(clamps) != 1:
                        faults.add(level.name, "output does not reach exactly one clamp",
                                   f"{label} reaches {len(clamps)} of {' '.join(sorted(lib_cells))}")
                        continue
                    clamp, data = clamps[0]
                    used.add(clamp.name)
                    if inside(clamp.name, instance.name):
                        faults.add(level.name, "clamp inside the switched instance", f"{label} -> {clamp.name}")
                        continue
                    others = [pin for pin in kit.inputs(clamp.cell) if pin != data]
                    if len(others) != 1:
                        faults.add(level.name, "clamp without exactly one enable input", f"{label} -> {clamp.name}")
                        continue
                    enable = others[0]
                    if (clamp.name, enable) not in enables:
                        if start is None:
                            continue
                        faults.add(level.name, "clamp enable not reached from the isolation signal",
                                   f"{clamp.name}.{enable} from {signal_name}")
                        continue
                    behaviour = kit.clamp(clamp.cell, data, enable)
                    if behaviour is None:
                        faults.add(level.name, "interface cell does not clamp", f"{clamp.cell} {clamp.name}")
                        continue
                    level_needed, held = behaviour
                    if str(held) != clamp_value:
                        faults.add(level.name, "cell clamps to the other value",
                                   f"{clamp.cell} holds {held}, strategy {name} asks {clamp_value}")
                        continue
                    asserted = 1 if sense == "high" else 0
                    arriving = {asserted ^ (inversions % 2) for inversions in enables[(clamp.name, enable)]}
                    if arriving != {level_needed}:
                        counts = "/".join(str(count) for count in sorted(enables[(clamp.name, enable)]))
                        faults.add(level.name, "enable polarity does not clamp",
                                   f"{clamp.name}.{enable} needs {level_needed} to clamp, {signal_name} active "
                                   f"{sense} arrives through {counts} inversions ({where})")
                        continue
                    polarity.update(enables[(clamp.name, enable)])
                    clamped += 1
        spare = {clamp for clamp, _ in enables} - used
        inversions = "/".join(str(count) for count in sorted(polarity)) or "no"
        notes.append(f"{level.name}: {name}: {clamped} of {total} output bits of {' '.join(domain['elements'])} "
                     f"clamped to {clamp_value} by {' '.join(sorted(lib_cells))} outside them, enabled from "
                     f"{signal_name} (active {sense}) through {inversions} inversion{'' if polarity == {1} else 's'}"
                     + (f"; {len(spare)} clamps on the enable that no output reaches" if spare else ""))


def follow_output(bit, source, readers, kit, lib_cells, top_outputs):
    clamps = []
    leaks = []

    def reached(net):
        if net in top_outputs:
            leaks.append(f"output port {net}")

    def reader(instance, pin):
        if instance is source:
            return []
        if instance.cell in lib_cells:
            clamps.append((instance, pin))
            return []
        kind = kit.kind(instance.cell)
        if kind == "buffer":
            return [net for output in kit.outputs(instance.cell) for net in instance.pins.get(output, [])]
        if kind != "physical":
            leaks.append(f"{instance.cell} {instance.name}.{pin}")
        return []

    netlist.follow_forward(bit, readers, reached, reader)
    return clamps, leaks


def check_states(level, faults):
    intent = level.intent
    supplies = set(intent.ports) | set(intent.nets)
    for supply in intent.port_states:
        if supply not in intent.ports:
            faults.add(level.name, "port state of an undeclared supply port", supply)
    for table, (columns, where) in intent.tables.items():
        for supply in columns:
            if supply not in supplies:
                faults.add(level.name, "power state table names an undeclared supply", f"{table}: {supply} ({where})")
    for table, row, states, where in intent.rows:
        if table not in intent.tables:
            faults.add(level.name, "row of an undeclared power state table", f"{row} of {table} ({where})")
            continue
        columns = intent.tables[table][0]
        if len(states) != len(columns):
            faults.add(level.name, "row width differs from the table's supplies",
                       f"{row}: {len(states)} states for {len(columns)} supplies ({where})")
            continue
        for supply, state in zip(columns, states):
            if state != "*" and state not in port_states_of(intent, supply):
                faults.add(level.name, "row names an undeclared supply state", f"{row}: {supply} {state} ({where})")

    for target, states in intent.power_states.items():
        domain_name, _, handle = target.partition(".")
        domain = intent.domains.get(domain_name)
        if domain is None or domain.get("missing") or handle not in ("", "primary"):
            faults.add(level.name, "power state of an undeclared domain or supply set", target)
            continue
        for state, body in states.items():
            where = body["where"]
            simstate = body.get("-simstate")
            if simstate is not None and simstate not in SIMSTATES:
                faults.add(level.name, "unknown simstate", f"{target} {state}: {simstate} ({where})")
            if "-supply_expr" in body:
                if handle != "primary":
                    faults.add(level.name, "supply expression on a domain", f"{target} {state} ({where})")
                else:
                    supply_expression(level, domain, target, state, body["-supply_expr"], where, faults)
            if "-logic_expr" in body:
                logic_expression(level, target, state, body["-logic_expr"], where, faults)


def port_states_of(intent, supply):
    if supply in intent.port_states:
        return intent.port_states[supply]
    for net, items, _ in intent.connections:
        if net == supply:
            for item in items:
                if item in intent.port_states:
                    return intent.port_states[item]
    return {}


def supply_expression(level, domain, target, state, expression, where, faults):
    rest = expression
    for match in re.finditer(r"(\w+)\s*==\s*`\{([^}]*)\}", expression):
        function, value = match.group(1), [word.strip() for word in match.group(2).split(",")]
        rest = rest.replace(match.group(0), " ", 1)
        if function not in ("power", "ground"):
            faults.add(level.name, "supply expression names an unknown function", f"{target} {state}: {function}")
            continue
        if value[0] not in SUPPLY_STATES:
            faults.add(level.name, "supply expression names an unknown supply state",
                       f"{target} {state}: {value[0]} ({where})")
            continue
        net = domain.get(function)
        states = port_states_of(level.intent, net)
        if value[0] == "OFF":
            if "off" not in states.values():
                faults.add(level.name, "supply switched off without an off state", f"{target} {state}: {net}")
        elif len(value) > 1:
            voltage = float(value[1])
            if not any(isinstance(volts, list) and min(volts) - 1e-9 <= voltage <= max(volts) + 1e-9
                       for volts in states.values()):
                faults.add(level.name, "supply voltage in no state of its port",
                           f"{target} {state}: {net} at {voltage} V ({where})")
    if re.sub(r"&&|\|\||[()\s!]", "", rest):
        raise CannotRun(f"{where}: cannot read the supply expression of {target} {state}: {expression}")


def logic_expression(level, target, state, expression, where, faults):
    rest = expression
    for match in re.finditer(r"([\w./]+)\s*==\s*(\w+)", expression):
        rest = rest.replace(match.group(0), " ", 1)
        referred, value = match.group(1), match.group(2)
        if referred in level.intent.power_states:
            known = level.intent.power_states[referred]
        else:
            known = port_states_of(level.intent, referred)
            if not known and referred not in level.module.port_bits():
                faults.add(level.name, "logic expression names an undeclared object", f"{target} {state}: {referred}")
                continue
        if known and value not in known:
            faults.add(level.name, "logic expression names an undeclared state",
                       f"{target} {state}: {referred} == {value} ({where})")
    if re.sub(r"&&|\|\||[()\s!]", "", rest):
        raise CannotRun(f"{where}: cannot read the logic expression of {target} {state}: {expression}")


# the layout tool's own reading

def tool_reading(level, partitions, out, threads, timeout):
    cells = {instance.cell for module in [level.module] + [p.module for p in partitions.values()]
             for instance in module.instances}
    macros = sorted(cell for cell in cells if cell.startswith("RM_IHPSG13_"))
    liberty = [require(flat_timing.platform_dir() / CELL_LIBERTY, "Liberty of the cells")]
    liberty += [require(flat_timing.sram_dir() / "lib" / f"{macro}_typ_1p20V_25C.lib", f"Liberty of {macro}") for macro in macros]
    lefs = [require(flat_timing.platform_dir() / "lef" / name, "LEF of the kit")
            for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef")]
    lefs += [require(flat_timing.sram_dir() / "lef" / f"{macro}.lef", f"LEF of {macro}") for macro in macros]
    netlists = [partition.netlist for partition in partitions.values()] + [level.netlist]
    env = {
        "THREADS": str(threads),
        "LIBERTY": " ".join(str(path.resolve()) for path in liberty),
        "LEFS": " ".join(str(path.resolve()) for path in lefs),
        "NETLISTS": " ".join(str(Path(path).resolve()) for path in netlists),
        "TOP": level.name,
        "UPF": " ".join(str(Path(path).resolve()) for path in level.upf),
    }
    log = out / f"read_upf_{level.name}.log"
    try:
        text = flat_timing.run_tool(TOOL_SCRIPT, env, log, timeout)
    except flat_timing.CannotRun as error:
        raise CannotRun(str(error))
    if "UPF end" not in text:
        raise CannotRun(f"the layout tool stopped before the UPF was read, see {shown(log)}")
    reading = text.split("UPF start", 1)[1].split("UPF end", 1)[0]
    return [line.strip() for line in reading.splitlines()
            if line.startswith("UPF error") or "[ERROR" in line or "[WARNING" in line], log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top-upf", action="append", required=True, help="read in order, later files may -update")
    parser.add_argument("--sw-upf", action="append", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--sw-netlist", required=True)
    parser.add_argument("--top-def", help="final DEF, whose supply pins the final netlist has")
    parser.add_argument("--sw-def")
    parser.add_argument("--top-settings", default="flow/settings_top.tcl")
    parser.add_argument("--sw-settings", default="flow/settings_sw.tcl")
    parser.add_argument("--threads", default=os.environ.get("CHECK_THREADS", "1"))
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run of the layout tool")
    options = parser.parse_args()
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    faults = Faults()
    notes = []
    try:
        if bool(options.top_def) != bool(options.sw_def):
            raise CannotRun("give the final DEF of both levels or of neither")
        stage = "final" if options.top_def else "synthesized"
        partition = Level(options.sw_upf, options.sw_netlist, options.sw_def, ROOT / options.sw_settings)
        top = Level(options.top_upf, options.top_netlist, options.top_def, ROOT / options.top_settings)
        partitions = {partition.name: partition}
        models = xsim.cell_models() + xsim.sram_models()
        kit = Kit(netlist.cell_directions(models), cell_functions(flat_timing.platform_dir() / CELL_LIBERTY))

        for level, below in ((top, partitions), (partition, {})):
            check_supplies(level, below, faults)
            check_domains(level, faults)
            check_isolation(level, below, kit, faults, notes)
            check_states(level, faults)
            messages, log = tool_reading(level, below, out, options.threads, options.timeout)
            for message in messages:
                faults.add(level.name, "read_upf reports", f"{message} (see {shown(log)})")
    except (CannotRun, netlist.NetlistError, xsim.CheckError, OSError) as error:
        print(f"FAIL check_upf: cannot run: {error}")
        return 1
    except Exception as error:
        print(f"FAIL check_upf: cannot run: {type(error).__name__}: {error}")
        return 1

    report = out / "report.txt"
    with open(report, "w") as stream:
        for level in (top, partition):
            stream.write(f"{level.name}: {shown(level.netlist)} with {' '.join(shown(p) for p in level.upf)}, "
                         f"{level.intent.commands} commands, supplies from the {level.source}\n")
        for note in notes:
            stream.write(note + "\n")
        for level_name, kind, detail in faults.found:
            stream.write(f"FAULT {level_name}: {kind}: {detail}\n")
    for note in notes:
        print(note, file=sys.stderr)

    counts = (f"{len(top.intent.ports)}+{len(partition.intent.ports)} supply ports, "
              f"{len(top.intent.domains)}+{len(partition.intent.domains)} domains, "
              f"{len(top.intent.isolations)} isolation strategy, {len(top.intent.rows)} PST rows")
    if faults.found:
        print(f"FAIL check_upf: {stage} netlists, {len(faults.found)} fault{'' if len(faults.found) == 1 else 's'}: {faults.summary()}; "
              f"see {shown(report)}")
        return 1
    clamps = "; ".join(note.split(": ", 2)[2] for note in notes)
    print(f"PASS check_upf: {stage} netlists of {top.name} and {partition.name} bind ({counts}); {clamps}; "
          f"read_upf clean")
    return 0


if __name__ == "__main__":
    sys.exit(main())
