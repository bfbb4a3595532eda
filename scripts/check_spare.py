#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_spare.py : spare-cell groups of a release 1.2 layout
# -----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import time
from collections import Counter, namedtuple

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import read_scan_def  # noqa: E402

SPARE = "spare_"
SCAN_ENABLE = "scan_en"
PHYSICAL = re.compile(r"sg13g2_(fill|decap)\w*$|sg13g2_antennanp$")
FLOP = re.compile(r"sg13g2_s?df\w+$")
BUFFER = re.compile(r"sg13g2_buf_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
DELAY = re.compile(r"sg13g2_dlygate\w+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
ROTATED = ("E", "W", "FE", "FW")
TRACE_DEPTH = 256
REPORT_LIMIT = 8
DEFAULT_SETTINGS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "settings", "spare.tcl")

# Cells that a trace passes, each with the input that it follows and
# whether it inverts. Repair after the clock tree rebuilds parts of the
# scan enable and reset trees from inverter pairs, so traces pass
# inverters and count them.
THROUGH_REPEATERS = ((BUFFER, "A", False), (INVERTER, "A", True))
THROUGH_CLOCK_GATES = THROUGH_REPEATERS + ((CLOCK_GATE, "CLK", False),)
THROUGH_SCAN_PATH = THROUGH_REPEATERS + ((DELAY, "A", False),)

Component = namedtuple("Component", "master x y orient")
Master = namedtuple("Master", "kind width height pins")
Source = namedtuple("Source", "kind name pin inverted")


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# =============================================================================
# Settings
# =============================================================================

SETTING_KEYS = ("prefix", "row0", "row1", "tie_master", "tie_pin", "tie_fanout", "flop_master",
                "flop_tied", "reach", "sns_clock", "pix_clock", "sns_flop")


class Settings:
    def __init__(self, path, values):
        missing = [key for key in SETTING_KEYS if not values.get(key)]
        if missing:
            raise Unreadable(f"{path} sets no spare({', '.join(missing)})")
        try:
            self.reach = float(values["reach"][0])
            self.tie_fanout = int(values["tie_fanout"][0])
        except ValueError:
            raise Unreadable(f"{path}: spare(reach) or spare(tie_fanout) is not a number")
        self.prefix = values["prefix"][0]
        self.tie_master = values["tie_master"][0]
        self.tie_pin = values["tie_pin"][0]
        self.flop_master = values["flop_master"][0]
        self.flop_tied = values["flop_tied"]
        self.sns_clock = values["sns_clock"][0]
        self.pix_clock = values["pix_clock"][0]
        self.sns_flop = values["sns_flop"][0]
        self.clocks = (self.pix_clock, self.sns_clock)

        # Group members: suffix to master and row
        self.members = {}
        for row, key in enumerate(("row0", "row1")):
            words = values[key]
            if len(words) % 2:
                raise Unreadable(f"{path}: spare({key}) is not a list of suffix and master pairs")
            for suffix, master in zip(words[0::2], words[1::2]):
                if suffix in self.members:
                    raise Unreadable(f"{path}: suffix {suffix} is listed twice")
                self.members[suffix] = (master, row)
        self.name = re.compile(re.escape(self.prefix) + r"(\d\d)_(\w+)$")

    def kind(self, suffix):
        master = self.members[suffix][0]
        if master == self.tie_master:
            return "tie"
        return "flop" if master == self.flop_master else "gate"


# The settings file is Tcl, so tclsh reads it and prints each entry of the
# array as tab-separated words.
def read_settings(path):
    if not os.path.isfile(path):
        raise Unreadable(f"settings {path} do not exist")
    script = (f"source {{{path}}}\n"
              "foreach key [lsort [array names spare]] {\n"
              "    puts [join [concat [list $key] $spare($key)] \\t]\n"
              "}\n")
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Unreadable(f"tclsh could not read {path}: {error}")
    if result.returncode != 0:
        raise Unreadable(f"tclsh could not read {path}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        key, *words = line.split("\t")
        values[key] = words
    return Settings(path, values)


# =============================================================================
# LEF
# =============================================================================

LEF_MACRO = re.compile(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", re.M | re.S)
LEF_PIN = re.compile(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", re.M | re.S)
LEF_SIZE = re.compile(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", re.M)
LEF_CLASS = re.compile(r"^\s*CLASS\s+([^;]+);", re.M)
LEF_DIRECTION = re.compile(r"^\s*DIRECTION\s+(\w+)\s*;", re.M)
LEF_USE = re.compile(r"^\s*USE\s+(\w+)\s*;", re.M)


def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            with open(path) as lef:
                text = lef.read()
        except OSError as error:
            raise Unreadable(f"cannot read LEF {path}: {error.strerror}")
        found = 0
        for name, body in LEF_MACRO.findall(text):
            size = LEF_SIZE.search(body)
            kind = LEF_CLASS.search(body)
            if not size or not kind:
                raise Unreadable(f"{path}: macro {name} has no SIZE or CLASS")
            pins = {}
            for pin, pin_body in LEF_PIN.findall(body):
                use = LEF_USE.search(pin_body)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                direction = LEF_DIRECTION.search(pin_body)
                if not direction:
                    raise Unreadable(f"{path}: pin {pin} of {name} has no DIRECTION")
                pins[plain(pin)] = direction.group(1)
            masters[name] = Master(kind.group(1).split()[0], float(size.group(1)), float(size.group(2)), pins)
            found += 1
        if not found:
            raise Unreadable(f"LEF {path} holds no macro")
    return masters


# =============================================================================
# DEF
# =============================================================================

UNITS = re.compile(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", re.M)
NET_OPTION = re.compile(r"\s\+\s")
PLACEMENT = ("PLACED", "FIXED", "COVER")


def section(text, path, name):
    start = text.find(f"\n{name} ")
    if start < 0:
        raise Unreadable(f"{path} has no {name} section")
    line_end = text.find("\n", start + 1)
    words = text[start:line_end].split()
    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
        raise Unreadable(f"{path}: unreadable line '{text[start:line_end].strip()}'")
    end = text.find(f"\nEND {name}", line_end)
    if end < 0:
        raise Unreadable(f"{path}: the {name} section has no END")
    return int(words[1]), text[line_end:end]


class Layout:
    def __init__(self, path, masters):
        try:
            with open(path) as handle:
                text = handle.read()
        except (OSError, UnicodeDecodeError) as error:
            raise Unreadable(f"cannot read DEF {path}: {getattr(error, 'strerror', None) or error}")
        units = UNITS.search(text)
        if not units:
            raise Unreadable(f"{path} has no UNITS DISTANCE MICRONS")
        self.path = path
        self.dbu = int(units.group(1))
        self.masters = masters
        self.components = {}
        self.raw_components = {}
        self.ports = {}
        self.nets = {}
        self.raw_nets = {}
        self.pins_of = {}
        self.read_components(*section(text, path, "COMPONENTS"))
        self.read_ports(*section(text, path, "PINS"))
        self.read_nets(*section(text, path, "NETS"))
        unknown = sorted({component.master for component in self.components.values()} - set(masters))
        if unknown:
            raise Unreadable(f"{path}: no LEF for {len(unknown)} masters: {' '.join(unknown[:REPORT_LIMIT])}")
        self.driver_cache = {}
        self.trace_cache = {}

    def read_components(self, declared, body):
        for statement in body.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] != "-" or len(words) < 3:
                raise Unreadable(f"{self.path}: unreadable component '{' '.join(words[:8])}'")
            name = plain(words[1])
            if name in self.components:
                raise Unreadable(f"{self.path}: component {name} is listed twice")
            x = y = orient = None
            for index, word in enumerate(words):
                if word in PLACEMENT:
                    try:
                        if words[index + 1] != "(" or words[index + 4] != ")":
                            raise ValueError
                        x, y = int(words[index + 2]), int(words[index + 3])
                        orient = words[index + 5]
                    except (IndexError, ValueError):
                        raise Unreadable(f"{self.path}: unreadable placement of {name}")
            self.components[name] = Component(words[2], x, y, orient)
            if name != words[1]:
                self.raw_components[name] = words[1]
        if len(self.components) != declared:
            raise Unreadable(f"{self.path}: COMPONENTS declares {declared} and holds {len(self.components)}")

    def read_ports(self, declared, body):
        for statement in body.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] != "-" or len(words) < 2:
                raise Unreadable(f"{self.path}: unreadable pin '{' '.join(words[:8])}'")
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words[:-1] else "INOUT"
            self.ports[plain(words[1])] = direction
        if len(self.ports) != declared:
            raise Unreadable(f"{self.path}: PINS declares {declared} and holds {len(self.ports)}")

    # Only the connection list ahead of the first option is read; the
    # routing that follows it holds no semicolon.
    def read_nets(self, declared, body):
        for statement in body.split(";"):
            option = NET_OPTION.search(statement)
            words = (statement[:option.start()] if option else statement).split()
            if not words:
                if statement.strip():
                    raise Unreadable(f"{self.path}: unreadable net '{statement.strip()[:80]}'")
                continue
            if words[0] != "-" or len(words) < 2 or (len(words) - 2) % 4:
                raise Unreadable(f"{self.path}: unreadable net '{' '.join(words[:8])}'")
            name = plain(words[1])
            if name in self.nets:
                raise Unreadable(f"{self.path}: net {name} is listed twice")
            connections = []
            for index in range(2, len(words), 4):
                opening, inst, pin, closing = words[index:index + 4]
                if opening != "(" or closing != ")":
                    raise Unreadable(f"{self.path}: unreadable connection of net {name}")
                inst, pin = plain(inst), plain(pin)
                if inst != "PIN":
                    if inst not in self.components:
                        raise Unreadable(f"{self.path}: net {name} connects {inst}, which is no component")
                    pins = self.pins_of.setdefault(inst, {})
                    if pin in pins:
                        raise Unreadable(f"{self.path}: {inst}/{pin} is on nets {pins[pin]} and {name}")
                    pins[pin] = name
                elif pin not in self.ports:
                    raise Unreadable(f"{self.path}: net {name} connects port {pin}, which is not in PINS")
                connections.append((inst, pin))
            self.nets[name] = connections
            if name != words[1]:
                self.raw_nets[name] = words[1]
        if len(self.nets) != declared:
            raise Unreadable(f"{self.path}: NETS declares {declared} and holds {len(self.nets)}")

    # ---- connectivity

    def raw_component(self, name):
        return self.raw_components.get(name, name)

    def raw_net(self, name):
        return self.raw_nets.get(name, name)

    def master(self, inst):
        return self.masters[self.components[inst].master]

    def net(self, inst, pin):
        return self.pins_of.get(inst, {}).get(pin)

    def direction(self, inst, pin):
        if inst == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.ports.get(pin), "INOUT")
        return self.master(inst).pins.get(pin)

    def drivers(self, net):
        if net not in self.driver_cache:
            self.driver_cache[net] = [(inst, pin) for inst, pin in self.nets.get(net, ())
                                      if self.direction(inst, pin) == "OUTPUT"]
        return self.driver_cache[net]

    def trace_back(self, net, through):
        key = (net, through)
        if key not in self.trace_cache:
            self.trace_cache[key] = self.find_source(net, through)
        return self.trace_cache[key]

    def find_source(self, net, through):
        inverted = False
        for _ in range(TRACE_DEPTH):
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return Source("open" if not drivers else "multiple", net, None, inverted)
            inst, pin = drivers[0]
            if inst == "PIN":
                return Source("port", pin, None, inverted)
            master = self.components[inst].master
            rule = next((rule for rule in through if rule[0].match(master)), None)
            if rule is None:
                return Source("cell", inst, pin, inverted)
            inverted ^= rule[2]
            net = self.net(inst, rule[1])
            if net is None:
                return Source("open", f"{inst}/{rule[1]}", None, inverted)
        return Source("looped", net, None, inverted)

    def trace_forward(self, net, through):
        sinks = []
        queue = [net]
        seen = set()
        while queue and len(seen) < TRACE_DEPTH:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.nets.get(net, ()):
                if self.direction(inst, pin) != "INPUT":
                    continue
                if inst == "PIN":
                    sinks.append((inst, pin))
                    continue
                master = self.components[inst].master
                if any(pattern.match(master) and pin == input_pin for pattern, input_pin, _ in through):
                    outputs = [self.net(inst, out) for out, way in self.master(inst).pins.items() if way == "OUTPUT"]
                    queue += [output for output in outputs if output]
                else:
                    sinks.append((inst, pin))
        return sinks

    # ---- geometry

    def box(self, inst):
        component = self.components[inst]
        master = self.masters[component.master]
        width, height = master.width, master.height
        if component.orient in ROTATED:
            width, height = height, width
        return (component.x, component.y,
                component.x + round(width * self.dbu), component.y + round(height * self.dbu))

    def centre(self, inst):
        x1, y1, x2, y2 = self.box(inst)
        return (x1 + x2) / 2, (y1 + y2) / 2

    def placed(self, inst):
        return self.components[inst].x is not None


def describe(source):
    if source.kind == "port":
        text = f"port {source.name}"
    elif source.kind == "cell":
        text = f"{source.name}/{source.pin}"
    else:
        text = f"{source.kind} net {source.name}"
    return text + " inverted" if source.inverted else text


# =============================================================================
# Groups and domains
# =============================================================================

class Spares:
    def __init__(self, layout, settings):
        self.layout = layout
        self.settings = settings
        self.groups = {}
        self.strays = []
        self.suffix = {}
        for name in layout.components:
            if not name.startswith(SPARE):
                continue
            match = settings.name.match(name)
            if not match or match.group(2) not in settings.members:
                self.strays.append(name)
                continue
            group = settings.prefix + match.group(1)
            self.groups.setdefault(group, {})[match.group(2)] = name
            self.suffix[name] = (group, match.group(2))
        self.register_lists = None
        self.used = {}
        self.named = set()

    # Cells that a metal-only change uses, and the pins of theirs that it
    # cuts or joins
    def apply(self, change):
        self.used = dict(change.uses)
        self.named = {(inst, pin) for _, inst, pin, _ in change.cuts + change.joins if inst in self.used}

    def unused(self, kind=None):
        for group, suffix, inst in self.members(kind):
            if inst not in self.used:
                yield group, suffix, inst

    def tie_nets(self):
        return {net for inst in self.suffix if self.layout.components[inst].master == self.settings.tie_master
                for net in [self.layout.net(inst, self.settings.tie_pin)] if net}

    def members(self, kind=None):
        for group in sorted(self.groups):
            for suffix, inst in sorted(self.groups[group].items()):
                if kind is None or self.settings.kind(suffix) == kind:
                    yield group, suffix, inst

    def row_of(self, inst):
        return self.settings.members[self.suffix[inst][1]][1]

    def centre(self, group):
        boxes = [self.layout.box(inst) for inst in self.groups[group].values() if self.layout.placed(inst)]
        if not boxes:
            return None
        return ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)

    # Tied pins: every signal input of a gate, the listed pins of a flop
    def tied_pins(self, suffix, inst):
        kind = self.settings.kind(suffix)
        if kind == "flop":
            return list(self.settings.flop_tied)
        if kind == "gate":
            return sorted(pin for pin, way in self.layout.master(inst).pins.items() if way == "INPUT")
        return []

    # Clock domain of a register, through buffers, inverters and clock gates
    def domain(self, inst, through=THROUGH_CLOCK_GATES):
        net = self.layout.net(inst, "CLK")
        if net is None:
            return None
        source = self.layout.trace_back(net, through)
        if source.kind == "port" and source.name in self.settings.clocks:
            return source.name
        return None

    # Functional registers of each clock
    def registers(self):
        if self.register_lists is None:
            self.register_lists = {clock: [] for clock in self.settings.clocks}
            for name, component in self.layout.components.items():
                if FLOP.match(component.master) and not name.startswith(SPARE):
                    clock = self.domain(name)
                    if clock:
                        self.register_lists[clock].append(name)
        return self.register_lists


# =============================================================================
# Side tables
# =============================================================================

def read_table(path, header):
    try:
        with open(path) as table:
            lines = table.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read {path}: {getattr(error, 'strerror', error)}")
    if not lines or lines[0].split("\t") != header:
        raise Unreadable(f"{path} does not start with the header {' '.join(header)}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header) or not fields[0]:
            raise Unreadable(f"{path} line {number} is unreadable: '{line}'")
        if fields[0] in rows:
            raise Unreadable(f"{path} lists {fields[0]} twice")
        rows[fields[0]] = fields[1:]
    return rows


def read_clocks(path, settings):
    rows = read_table(path, ["instance", "clock"])
    for inst, (clock,) in rows.items():
        if clock not in settings.clocks:
            raise Unreadable(f"{path}: {inst} is on {clock}, neither {' nor '.join(settings.clocks)}")
    return {inst: clock for inst, (clock,) in rows.items()}


def read_dont_touch(path):
    rows = read_table(path, ["instance", "master", "dont_touch"])
    for inst, (_, value) in rows.items():
        if value not in ("0", "1"):
            raise Unreadable(f"{path}: {inst} has dont_touch '{value}'")
    return rows


def read_chains(path):
    try:
        return read_scan_def(path)
    except OSError as error:
        raise Unreadable(f"cannot read scan DEF {path}: {error.strerror}")
    except SystemExit as error:
        raise Unreadable(str(error.code))


# =============================================================================
# Change file
# =============================================================================

# Fields of each statement; the function text of a use may hold spaces.
CHANGE_FIELDS = {"use": 3, "net": 2, "cut": 4, "join": 4, "move": 5}


class Change:
    def __init__(self):
        self.uses = {}
        self.nets = []
        self.cuts = []
        self.joins = []
        self.moves = []


def read_change(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read change file {path}: {getattr(error, 'strerror', None) or error}")
    change = Change()
    stated = {}
    for number, line in enumerate(lines, start=1):
        if not line.strip() or line.startswith("#"):
            continue
        verb = line.split(" ", 1)[0]
        if verb not in CHANGE_FIELDS:
            raise Unreadable(f"{path} line {number}: unknown statement '{verb}'")
        fields = line.split(" ", CHANGE_FIELDS[verb] - 1)
        if len(fields) != CHANGE_FIELDS[verb] or not all(fields) or (verb != "use" and " " in fields[-1]):
            raise Unreadable(f"{path} line {number} is unreadable: '{line}'")
        if verb == "use":
            if fields[1] in change.uses:
                raise Unreadable(f"{path} line {number}: {fields[1]} is used twice")
            change.uses[fields[1]] = fields[2].strip()
            continue
        if verb == "net":
            change.nets.append((number, fields[1]))
            continue

        # A pin is cut once and joined once at most
        key = (verb == "cut", fields[1], fields[2])
        if key in stated:
            raise Unreadable(f"{path} line {number}: {fields[1]}/{fields[2]} is stated on line {stated[key]} already")
        stated[key] = number
        {"cut": change.cuts, "join": change.joins, "move": change.moves}[verb].append((number, *fields[1:]))
    if not change.uses:
        raise Unreadable(f"{path} uses no spare cell")
    return change


# =============================================================================
# Check items
# =============================================================================

def check_groups(spares):
    layout, settings = spares.layout, spares.settings
    errors = [f"{name} is named like a spare cell but is no member of a group" for name in sorted(spares.strays)]
    if not spares.groups:
        return errors + [f"no {settings.prefix}NN group in {layout.path}"], ""
    row_height = round(layout.masters[settings.tie_master].height * layout.dbu)
    for group, members in sorted(spares.groups.items()):
        missing = [suffix for suffix in settings.members if suffix not in members]
        if missing:
            errors.append(f"{group} lacks {' '.join(group + '_' + suffix for suffix in missing)}")
        for suffix, inst in sorted(members.items()):
            master = settings.members[suffix][0]
            if layout.components[inst].master != master:
                errors.append(f"{inst} is {layout.components[inst].master}, not {master}")
            if not layout.placed(inst):
                errors.append(f"{inst} is not placed")
        if missing or not all(layout.placed(inst) for inst in members.values()):
            continue

        # Two rows, one above the other
        rows = [{layout.components[inst].y for suffix, inst in members.items() if settings.members[suffix][1] == row}
                for row in (0, 1)]
        if len(rows[0]) != 1 or len(rows[1]) != 1:
            errors.append(f"{group} has row 0 on {len(rows[0])} and row 1 on {len(rows[1])} cell rows, not one each")
        elif abs(rows[0].pop() - rows[1].pop()) != row_height:
            errors.append(f"{group} does not have its row 1 in the cell row next to its row 0")
    count = len(spares.groups)
    return errors, f"{count} groups, {sum(map(len, spares.groups.values()))} instances"


def check_ties(spares):
    layout, settings = spares.layout, spares.settings
    errors = []
    expected = {}
    for group, suffix, inst in spares.members():
        for pin in spares.tied_pins(suffix, inst):
            if (inst, pin) in spares.named:
                continue
            net = layout.net(inst, pin)
            if net is None:
                errors.append(f"{inst}/{pin} is open")
                continue
            expected.setdefault(net, set()).add((inst, pin))

    # Each tie net: one tie of the same group and row, and only tied pins
    tie_count = 0
    loads_most = 0
    for net, tied in sorted(expected.items()):
        owner = min(tied)[0]
        drivers = layout.drivers(net)
        driver = drivers[0][0] if len(drivers) == 1 else None
        if driver is None or driver not in spares.suffix or drivers[0][1] != settings.tie_pin \
                or layout.components[driver].master != settings.tie_master:
            shown = " ".join(f"{inst}/{pin}" for inst, pin in drivers) or "nothing"
            errors.append(f"{owner} has its tied pins on net {net}, driven by {shown}, not by a spare tie")
            continue
        group, row = spares.suffix[driver][0], spares.row_of(driver)
        strays = sorted({inst for inst, _ in tied if spares.suffix[inst][0] != group or spares.row_of(inst) != row})
        if strays:
            errors.append(f"tie net {net} of {driver} holds {' '.join(strays)} from another group or row")
        loads = [(inst, pin) for inst, pin in layout.nets[net] if (inst, pin) != drivers[0]]
        others = [f"{inst}/{pin}" if inst != "PIN" else f"port {pin}" for inst, pin in loads
                  if (inst, pin) not in tied and (inst, pin) not in spares.named]
        if others:
            errors.append(f"tie net {net} of {driver} also loads {' '.join(others[:REPORT_LIMIT])}")
        if len(loads) > settings.tie_fanout:
            errors.append(f"tie net {net} of {driver} has {len(loads)} loads, over the limit of {settings.tie_fanout}")
        tie_count += 1
        loads_most = max(loads_most, len(loads))
    if not expected and not errors:
        errors.append("no spare cell has a tied pin to judge")
    pins = sum(map(len, expected.values()))
    shown = f", {len(spares.named)} pins that the change cuts or joins left out" if spares.used else ""
    return errors, (f"{pins} tied pins on {tie_count} tie nets, at most {loads_most} loads a tie "
                    f"(limit {settings.tie_fanout}){shown}")


def check_outputs(spares):
    layout = spares.layout
    errors = []
    outputs = 0
    for group, suffix, inst in spares.unused("gate"):
        for pin, way in sorted(layout.master(inst).pins.items()):
            if way != "OUTPUT":
                continue
            outputs += 1
            net = layout.net(inst, pin)
            if net is not None and len(layout.nets[net]) > 1:
                others = [f"{i}/{p}" if i != "PIN" else f"port {p}" for i, p in layout.nets[net] if i != inst]
                errors.append(f"{inst}/{pin} drives {net}: {' '.join(others[:REPORT_LIMIT])}")
    if not outputs:
        errors.append("no spare gate output to judge")
    return errors, f"{outputs} {'unused ' if spares.used else ''}spare gate outputs"


def check_scan_enable(spares):
    layout = spares.layout
    errors = []
    flops = list(spares.members("flop"))
    for group, suffix, inst in flops:
        net = layout.net(inst, "SCE")
        if net is None:
            errors.append(f"{inst}/SCE is open")
            continue
        source = layout.trace_back(net, THROUGH_REPEATERS)
        if source.kind != "port" or source.name != SCAN_ENABLE or source.inverted:
            errors.append(f"{inst}/SCE is on {net}, which comes from {describe(source)}, not port {SCAN_ENABLE}")
    if not flops:
        errors.append("no spare flop to judge")
    return errors, f"{len(flops)} spare flops, scan enable port {SCAN_ENABLE}"


def check_clocks(spares, stated):
    layout, settings = spares.layout, spares.settings
    errors = []
    flops = list(spares.members("flop"))
    for inst in sorted(set(stated) - {inst for _, _, inst in flops}):
        errors.append(f"the clock table lists {inst}, which is no spare flop")

    # Free-running clock of the stated domain
    counts = Counter()
    for group, suffix, inst in flops:
        if inst not in stated:
            errors.append(f"{inst} is not in the clock table")
        net = layout.net(inst, "CLK")
        if net is None:
            errors.append(f"{inst}/CLK is open")
            continue
        source = layout.trace_back(net, THROUGH_REPEATERS)
        if source.kind == "cell" and CLOCK_GATE.match(layout.components[source.name].master):
            errors.append(f"{inst}/CLK is on the gated clock of {source.name}")
            continue
        if source.kind != "port" or source.name not in settings.clocks:
            errors.append(f"{inst}/CLK comes from {describe(source)}, not from a clock port")
            continue
        counts[source.name] += 1
        if inst in stated and stated[inst] != source.name:
            errors.append(f"{inst} is on {source.name}, the clock table says {stated[inst]}")

    # Domain rule on this layout's places
    sns_registers = [layout.centre(inst) for inst in spares.registers()[settings.sns_clock] if layout.placed(inst)]
    reach = settings.reach * layout.dbu
    broken = []
    for group in sorted(spares.groups):
        centre = spares.centre(group)
        near = centre is not None and any(abs(x - centre[0]) + abs(y - centre[1]) <= reach for x, y in sns_registers)
        for suffix, inst in sorted(spares.groups[group].items()):
            if settings.kind(suffix) != "flop" or inst not in stated:
                continue
            wanted = settings.sns_clock if near and suffix == settings.sns_flop else settings.pix_clock
            if stated[inst] != wanted:
                broken.append(f"{group} ({inst} on {stated[inst]}, wanted {wanted})")
    if broken:
        errors.append(f"the domain rule is broken in {', '.join(broken)}")
    if not flops:
        errors.append("no spare flop to judge")
    shown = ", ".join(f"{counts[clock]} on {clock}" for clock in settings.clocks)
    return errors, f"{shown}, {len(sns_registers)} placed {settings.sns_clock} registers"


def spare_domain(spares, inst, stated):
    return spares.domain(inst, THROUGH_REPEATERS) or stated.get(inst)


def check_resets(spares, stated):
    layout, settings = spares.layout, spares.settings
    errors = []

    # Reset source of most free-running functional flops of each domain,
    # the synchronizer stages on the raw port left out. The FIFO words of
    # sns_clk sit behind clock gates on a reset of their own (the word
    # reset), which a spare flop must not take.
    common = {}
    for clock, registers in spares.registers().items():
        sources = Counter()
        for inst in registers:
            if spares.domain(inst, THROUGH_REPEATERS) != clock:
                continue
            net = layout.net(inst, "RESET_B")
            if net is None:
                continue
            source = layout.trace_back(net, THROUGH_REPEATERS)
            if source.kind != "port":
                sources[source] += 1
        if not sources:
            errors.append(f"no free-running functional flop of {clock} has a reset to compare with")
            continue
        key, count = sources.most_common(1)[0]
        common[clock] = (key, count, sum(sources.values()))

    flops = list(spares.members("flop"))
    for group, suffix, inst in flops:
        clock = spare_domain(spares, inst, stated)
        net = layout.net(inst, "RESET_B")
        if net is None:
            errors.append(f"{inst}/RESET_B is open")
            continue
        source = layout.trace_back(net, THROUGH_REPEATERS)
        if source.kind == "port":
            errors.append(f"{inst}/RESET_B comes straight from port {source.name}")
        elif clock not in common:
            errors.append(f"{inst} has no clock domain to take its reset from")
        elif source != common[clock][0]:
            errors.append(f"{inst}/RESET_B comes from {describe(source)}, most {clock} flops from "
                          f"{describe(common[clock][0])}")
    if not flops:
        errors.append("no spare flop to judge")
    shown = ", ".join(f"{clock} from {describe(key)} ({count} of {total} free-running flops)"
                      for clock, (key, count, total) in sorted(common.items()))
    return errors, f"{len(flops)} spare flops; reset {shown}"


def check_chains(spares, chains, stated):
    layout = spares.layout
    errors = []
    places = {}
    for number, chain in sorted(chains.items()):
        for index, flop in enumerate(chain["flops"]):
            places.setdefault(flop, []).append((number, index))

    flops = list(spares.members("flop"))
    for group, suffix, inst in flops:
        found = places.get(inst, [])
        if len(found) != 1:
            errors.append(f"{inst} is on {len(found)} chains")
            continue
        number, index = found[0]
        chain = chains[number]
        clock = spare_domain(spares, inst, stated)
        if chain["clock"] != clock:
            errors.append(f"{inst} of {clock} is on chain {number} of {chain['clock']}")

        # Stitch in the layout, as the chain order has it
        before = Source("cell", chain["flops"][index - 1], "Q", False) if index \
            else Source("port", chain["scan_in"], None, False)
        after = (chain["flops"][index + 1], "SCD") if index + 1 < len(chain["flops"]) else ("PIN", chain["scan_out"])
        net = layout.net(inst, "SCD")
        source = layout.trace_back(net, THROUGH_SCAN_PATH) if net else Source("open", f"{inst}/SCD", None, False)
        if source[:3] != before[:3]:
            errors.append(f"{inst}/SCD comes from {describe(source)}, the chain order has {describe(before)}")
        net = layout.net(inst, "Q")
        sinks = layout.trace_forward(net, THROUGH_SCAN_PATH) if net else []
        if after not in sinks:
            shown = f"{after[1]} port" if after[0] == "PIN" else f"{after[0]}/SCD"
            errors.append(f"{inst}/Q does not reach {shown}, the next on chain {number}")

    # Balance within each domain
    lengths = {}
    for number, chain in chains.items():
        lengths.setdefault(chain["clock"], []).append(len(chain["flops"]))
    for clock, sizes in sorted(lengths.items()):
        if max(sizes) - min(sizes) > 1:
            errors.append(f"the {clock} chains hold {min(sizes)} to {max(sizes)} flops")
    if not flops:
        errors.append("no spare flop to judge")
    shown = ", ".join(f"{clock} {len(sizes)} of {min(sizes)}" + (f" to {max(sizes)}" if max(sizes) > min(sizes) else "")
                      for clock, sizes in sorted(lengths.items()))
    return errors, f"{len(flops)} spare flops; chains {shown} flops"


def check_dont_touch(spares, table):
    layout, settings = spares.layout, spares.settings
    errors = []
    spare_names = [name for name in layout.components if name.startswith(SPARE)]
    for inst in sorted(set(table) - set(spare_names)):
        errors.append(f"the dont_touch table lists {inst}, which is no spare cell of the layout")
    for inst in sorted(spare_names):
        if inst not in table:
            errors.append(f"{inst} is not in the dont_touch table")
            continue
        master, value = table[inst]
        if master != layout.components[inst].master:
            errors.append(f"{inst} is {layout.components[inst].master}, the dont_touch table says {master}")
        wanted = "0" if layout.components[inst].master == settings.flop_master else "1"
        if value != wanted:
            errors.append(f"{inst} ({master}) has dont_touch {value}, not {wanted}")
    if not spare_names:
        errors.append("no spare cell to judge")
    return errors, f"{len(spare_names)} spare cells"


def check_change(spares, change):
    layout, settings = spares.layout, spares.settings
    errors = []
    for inst, function in sorted(change.uses.items()):
        if inst not in spares.suffix:
            errors.append(f"use {inst} ({function}): no spare cell of the layout")
        elif settings.kind(spares.suffix[inst][1]) == "tie":
            errors.append(f"use {inst} ({function}): a tie cell")

    # New nets: one driver and a load
    for number, net in change.nets:
        if net not in layout.nets:
            errors.append(f"line {number}: net {net} is not in the layout")
            continue
        drivers = layout.drivers(net)
        if len(drivers) != 1:
            errors.append(f"line {number}: net {net} has {len(drivers)} drivers, not one")
        elif len(layout.nets[net]) < 2:
            errors.append(f"line {number}: net {net} has no load")

    # Spare pins only of used cells, and each cut from a tie of its group
    tie_nets = spares.tie_nets()
    for number, inst, pin, net in change.cuts + change.joins:
        if inst in spares.suffix and inst not in change.uses:
            errors.append(f"line {number}: {inst}/{pin} belongs to a spare cell that no use line names")
    for number, inst, pin, tie_net in change.cuts:
        driver = layout.drivers(tie_net) if tie_net in tie_nets else []
        if inst not in spares.suffix:
            errors.append(f"line {number}: cut {inst}/{pin} from {tie_net}, but {inst} is no spare cell")
        elif not driver or spares.suffix[driver[0][0]][0] != spares.suffix[inst][0]:
            errors.append(f"line {number}: cut {inst}/{pin} from {tie_net}, which is no tie net of "
                          f"{spares.suffix[inst][0]}")

    for number, inst, pin, net in change.joins:
        found = layout.net(inst, pin)
        if found != net:
            errors.append(f"line {number}: {inst}/{pin} is on {found or 'no net'}, not on {net}")
        elif inst in layout.components and layout.direction(inst, pin) == "OUTPUT" and len(layout.drivers(net)) > 1:
            shown = " ".join(f"{cell}/{out}" for cell, out in layout.drivers(net))
            errors.append(f"line {number}: {net} has more than one driver: {shown}")
    for number, inst, pin, before, after in change.moves:
        found = layout.net(inst, pin)
        if inst in spares.suffix:
            errors.append(f"line {number}: move of {inst}/{pin}, a spare cell's pin")
        if found == before:
            errors.append(f"line {number}: {inst}/{pin} is still on {before}, not moved to {after}")
        elif found != after:
            errors.append(f"line {number}: {inst}/{pin} is on {found or 'no net'}, not moved to {after}")
    return errors, (f"{len(change.uses)} used cells, {len(change.nets)} new nets, {len(change.cuts)} cuts, "
                    f"{len(change.joins)} joins, {len(change.moves)} moves")


# Every pin of a used cell is on a net that the change states, or is an
# input that the change leaves on its tie. The scan, clock and reset pins
# of a used flop stay with the items that judge every spare flop.
def check_used(spares, change):
    layout, settings = spares.layout, spares.settings
    errors = []
    tie_nets = spares.tie_nets()
    reported = set()
    for number, inst, pin, tie_net in change.cuts:
        if layout.net(inst, pin) == tie_net:
            errors.append(f"line {number}: {inst}/{pin} is still on its tie net {tie_net}")
            reported.add((inst, pin))

    pins = 0
    for inst in sorted(change.uses):
        if inst not in spares.suffix:
            continue
        suffix = spares.suffix[inst][1]
        tied = spares.tied_pins(suffix, inst)
        for pin, way in sorted(layout.master(inst).pins.items()):
            named = (inst, pin) in spares.named
            if settings.kind(suffix) == "flop" and pin not in tied:
                continue
            pins += 1
            net = layout.net(inst, pin)
            if net in tie_nets:
                if (named or pin not in tied) and (inst, pin) not in reported:
                    errors.append(f"{inst}/{pin} is used and still on tie net {net}")
                continue
            if way == "OUTPUT":
                connected = net is not None and any(other != (inst, pin) for other in layout.nets[net])
            else:
                connected = net is not None and bool(layout.drivers(net))
            if not connected:
                errors.append(f"{inst}/{pin} is left open")
            elif not named:
                errors.append(f"{inst}/{pin} is on {net}, which the change file does not state")
    return errors, f"{len(change.uses)} used cells, {pins} of their pins judged"


# A group gives one flop at most, and a group with a flop on another clock
# gives none, so that every group keeps a pix_clk spare flop.
def check_used_flops(spares, stated):
    settings = spares.settings
    errors = []
    used = []
    for group in sorted(spares.groups):
        flops = [(suffix, inst) for suffix, inst in sorted(spares.groups[group].items())
                 if settings.kind(suffix) == "flop"]
        taken = [inst for _, inst in flops if inst in spares.used]
        if not taken:
            continue
        used += taken
        if len(taken) > 1:
            errors.append(f"{group} gives {len(taken)} flops to the change: {' '.join(taken)}")
        others = [f"{inst} on {clock or 'no clock'}" for _, inst in flops
                  if (clock := spare_domain(spares, inst, stated)) != settings.pix_clock]
        if others:
            errors.append(f"{' '.join(taken)} is used from {group}, which has {', '.join(others)}")
    shown = ", ".join(f"{inst} ({spares.suffix[inst][0]})" for inst in used) or "none"
    return errors, f"{len(used)} used spare flops: {shown}"


def nearest(point, targets):
    x, y = point
    best, name = None, None
    for target, (tx, ty) in targets:
        distance = abs(x - tx) + abs(y - ty)
        if best is None or distance < best:
            best, name = distance, target
    return best, name


def worst_distance(layout, cells, targets):
    worst = (-1, None, None)
    for inst in cells:
        distance, target = nearest(layout.centre(inst), targets)
        if distance > worst[0]:
            worst = (distance, inst, target)
    return worst


def functional_cells(layout):
    for name, component in layout.components.items():
        master = layout.masters[component.master]
        if master.kind == "CORE" and not name.startswith(SPARE) and not PHYSICAL.match(component.master):
            yield name


# With a change applied, reach is measured to the spares that it left
# unused, and the cells that it uses need reach like functional cells.
def measure_reach(spares):
    layout, settings = spares.layout, spares.settings
    errors = []
    limit = settings.reach * layout.dbu
    groups = [group for group in sorted(spares.groups)
              if not spares.used or any(settings.kind(suffix) == "gate" and inst not in spares.used
                                        for suffix, inst in spares.groups[group].items())]
    centres = [(group, spares.centre(group)) for group in groups]
    centres = [(group, centre) for group, centre in centres if centre]
    used = sorted(inst for inst in spares.used if inst in spares.suffix)
    cells = list(functional_cells(layout)) + used
    unplaced = [inst for inst in cells if not layout.placed(inst)]
    if unplaced:
        errors.append(f"{len(unplaced)} functional cells are not placed: {' '.join(unplaced[:REPORT_LIMIT])}")
    cells = [inst for inst in cells if layout.placed(inst)]
    if not centres or not cells:
        return errors + [f"{len(centres)} placed groups and {len(cells)} placed functional cells to judge"], [], 0

    figures = []
    distance, inst, group = worst_distance(layout, cells, centres)
    figures.append(("cells", distance / layout.dbu, inst, group))
    if distance > limit:
        errors.append(f"{inst} is {distance / layout.dbu:.1f} um from the nearest group centre ({group})")

    # Each domain from its registers to its own spare flops
    for clock in settings.clocks:
        registers = [inst for inst in spares.registers()[clock] if layout.placed(inst)]
        registers += [inst for inst in used if settings.kind(spares.suffix[inst][1]) == "flop"
                      and layout.placed(inst) and spares.domain(inst, THROUGH_REPEATERS) == clock]
        flops = [(inst, layout.centre(inst)) for _, _, inst in spares.unused("flop")
                 if layout.placed(inst) and spares.domain(inst, THROUGH_REPEATERS) == clock]
        if not registers or not flops:
            errors.append(f"{len(registers)} {clock} registers and {len(flops)} spare flops on {clock} to judge")
            continue
        distance, inst, flop = worst_distance(layout, registers, flops)
        figures.append((clock, distance / layout.dbu, inst, flop))
        if distance > limit:
            errors.append(f"{clock} register {inst} is {distance / layout.dbu:.1f} um from the nearest "
                          f"{'unused ' if spares.used else ''}spare flop on {clock} ({flop})")
    return errors, figures, len(cells)


def check_reach(spares):
    errors, figures, count = measure_reach(spares)
    if not figures:
        return errors, ""
    shown = [f"{'worst' if what == 'cells' else what} {distance:.1f} um from {inst} to {target}"
             for what, distance, inst, target in figures]
    if spares.used:
        return errors, (f"left over unused spares: {'; '.join(shown)}; limit {spares.settings.reach:.1f} um "
                        f"over {count} cells with {len(spares.used)} used spare cells")
    return errors, f"{'; '.join(shown)}; limit {spares.settings.reach:.1f} um over {count} cells"


# =============================================================================
# Map
# =============================================================================

def write_map(spares, path):
    layout, settings = spares.layout, spares.settings
    lines = ["instance\tmaster\tgroup\tx_um\ty_um\torient\tclock\ttie_net" + ("\tuse" if spares.used else "")]
    for group, suffix, inst in spares.members():
        component = layout.components[inst]
        if not layout.placed(inst):
            raise Unreadable(f"{inst} is not placed")
        clock = "-"
        if settings.kind(suffix) == "flop":
            clock = spares.domain(inst, THROUGH_REPEATERS)
            if clock is None:
                raise Unreadable(f"{inst}/CLK is on no free-running clock")
        if settings.kind(suffix) == "tie":
            nets = [layout.net(inst, settings.tie_pin)]
        else:
            nets = [layout.net(inst, pin) for pin in spares.tied_pins(suffix, inst) if (inst, pin) not in spares.named]
        tie_net = ",".join(sorted({net for net in nets if net})) or "-"
        use = f"\t{spares.used.get(inst, '-')}" if spares.used else ""
        lines.append(f"{inst}\t{component.master}\t{group}\t{component.x / layout.dbu:.3f}\t"
                     f"{component.y / layout.dbu:.3f}\t{component.orient}\t{clock}\t{tie_net}{use}")
    if len(lines) == 1:
        raise Unreadable(f"{layout.path} holds no spare cell")
    cells = len(lines) - 1

    # Reach left for the next change
    if spares.used:
        unknown = sorted(set(spares.used) - set(spares.suffix))
        if unknown:
            raise Unreadable(f"the change uses {' '.join(unknown[:REPORT_LIMIT])}, no spare cell of the layout")
        errors, figures, count = measure_reach(spares)
        if not figures:
            raise Unreadable(errors[0])
        lines.append(f"# reach left over the unused spares, limit {settings.reach:.1f} um over {count} cells")
        for what, distance, inst, target in figures:
            lines.append(f"# {what:<8} {distance:7.1f} um  {inst} to {target}")
    with open(path + ".new", "w") as table:
        table.write("\n".join(lines) + "\n")
    os.replace(path + ".new", path)
    return cells


# =============================================================================
# Main
# =============================================================================

def attempt(reader, *args):
    try:
        return reader(*args), None
    except Unreadable as error:
        return None, str(error)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=("check", "map"))
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", default=DEFAULT_SETTINGS)
    parser.add_argument("--scan-def")
    parser.add_argument("--clocks")
    parser.add_argument("--dont-touch")
    parser.add_argument("--out")
    parser.add_argument("--change")
    args = parser.parse_args()
    if args.mode == "map" and not args.out:
        parser.error("map needs --out")
    if args.mode == "check" and not (args.scan_def and args.clocks and args.dont_touch):
        parser.error("check needs --scan-def, --clocks and --dont-touch")
    start = time.time()

    settings, settings_error = attempt(read_settings, args.settings)
    masters, lef_error = attempt(read_lef, args.lef)
    layout, layout_error = attempt(Layout, args.layout, masters) if masters else (None, lef_error)
    spares = Spares(layout, settings) if layout and settings else None
    change, change_error = attempt(read_change, args.change) if args.change else (None, None)
    if spares and change:
        spares.apply(change)
    print(f"spare: read {args.layout} in {time.time() - start:.1f} s")

    if args.mode == "map":
        if not spares or change_error:
            sys.exit(f"spare: FAIL, no map written: {settings_error or layout_error or change_error}")
        try:
            count = write_map(spares, args.out)
        except Unreadable as error:
            sys.exit(f"spare: FAIL, no map written: {error}")
        shown = f", {len(spares.used)} of them used by {args.change}" if change else ""
        print(f"spare: map of {count} spare cells in {len(spares.groups)} groups{shown} written to {args.out}")
        return

    stated, clocks_error = attempt(read_clocks, args.clocks, settings) if settings else (None, settings_error)
    table, table_error = attempt(read_dont_touch, args.dont_touch)
    chains, chains_error = attempt(read_chains, args.scan_def)
    base_error = settings_error or layout_error
    used_error = base_error or change_error

    items = (
        ("groups", lambda: check_groups(spares), base_error),
        ("ties", lambda: check_ties(spares), used_error),
        ("outputs", lambda: check_outputs(spares), used_error),
        ("scan_enable", lambda: check_scan_enable(spares), base_error),
        ("clocks", lambda: check_clocks(spares, stated), base_error or clocks_error),
        ("resets", lambda: check_resets(spares, stated or {}), base_error),
        ("chains", lambda: check_chains(spares, chains, stated or {}), base_error or chains_error),
        ("dont_touch", lambda: check_dont_touch(spares, table), base_error or table_error),
    )

    # A metal-only change: the file against the layout, the used cells, the
    # flops that it takes, and the reach that it leaves
    if args.change:
        items += (
            ("change", lambda: check_change(spares, change), used_error),
            ("used", lambda: check_used(spares, change), used_error),
            ("used_flops", lambda: check_used_flops(spares, stated or {}), used_error),
        )
    items += (("reach", lambda: check_reach(spares), used_error),)
    failed = 0
    for item, run, error in items:
        if error:
            errors, detail = [f"not judged: {error}"], ""
        else:
            errors, detail = run()
        if errors:
            failed += 1
            print(f"check {item:<11} FAIL  {errors[0]}" + (f" ({len(errors) - 1} more)" if len(errors) > 1 else ""))
            for line in errors[1:REPORT_LIMIT] + ([f"measured: {detail}"] if detail else []):
                print(f"    {line}")
        else:
            print(f"check {item:<11} PASS  {detail}")
    print(f"spare: {len(items) - failed} of {len(items)} items pass, {time.time() - start:.1f} s")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
