#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py  -  floorplan and scan targets of a placed level
# ==============================================================================

import argparse
import os
import re
import sys
from dataclasses import dataclass, field

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
ASPECT          = 1.5
SHAPE_TOLERANCE = 0.02
UTILIZATION_MIN = 55.0
UTILIZATION_MAX = 66.0
KEEPOUT_UM      = 2.0
PIN_SPACE_UM    = 4.0
CHANNEL_MAX_UM  = 12.0
PIN_SETBACK_UM  = 0.5

LEVELS = {
    "mxu_tile":    {"signal": 6, "supply": 6, "chains": 8},
    "mxu_cluster": {"signal": 7, "supply": 9, "chains": 9},
}

WEIGHT_BUFFER  = "fakeram_256x128"
BANK           = "fakeregfile_128x64"
BANK_COUNT     = 4
TILE           = "mxu_tile"
TILE_COUNT     = 6
MIRRORED_TILES = (2, 3)
TOP_CHAINS     = 8

USAGE_TARGETS = f"""\
targets:
  mxu_tile     outline 3:2 within {SHAPE_TOLERANCE:.0%}; utilization (cells, taps and macros over
               the core) from {UTILIZATION_MIN:g}% to {UTILIZATION_MAX:g}% (the 64% target plus 2 points) unless
               --utilization-min or --utilization-max say otherwise; every macro
               pin side with --pin-space um clear ahead of it, inside the outline;
               the two {WEIGHT_BUFFER} facing each other; the {BANK_COUNT} {BANK}
               within the keep-out width of the south edge; a keep-out of --keepout
               um around every macro with no row site and no standard cell in it;
               every port on the east edge; signal and supply layers at most M6;
               8 scan chains.
  mxu_cluster  outline an L with the router's quarter in the northeast, its inner
               corner within {SHAPE_TOLERANCE:.0%} of the middle; u_tile0 to u_tile5 placed,
               tiles 2 and 3 MY and the rest R0; every gap from a tile side to the
               nearest tile or outline edge ahead of it at most {CHANNEL_MAX_UM:g} um; nothing in
               the router's quarter; act_* and wgt_* on the notch's horizontal edge,
               res_* on its vertical edge, apb_*, clk, rst_n, scan_* and test_mode on
               the south edge; signal layers at most M7, supply layers at most M9;
               9 scan chains, chains 0 to 7 through u_tile0 to u_tile5 in order.

A port is on an edge when every shape of it touches the edge or stands at most
{PIN_SETBACK_UM:g} um inside it. Signal layers are read from make or Tcl variables named
*LAYER*, set_routing_layers and the routers' layer options; supply layers from
add_pdn_* and define_pdn_grid. A scan chain runs from scan_in[k] to
scan_out[k] through scan flops (SI pins), single-input cells and hardened
blocks (their scan_in[k] to scan_out[k]). Chains with no scan flop of this
level are unstitched: that fails, unless --before-stitch is given, when it is
reported as skipped.

exit status: 0 all passed, 1 a check failed, 2 an input is missing or can't be
parsed."""


class InputError(Exception):
    pass


# ------------------------------------------------------------------------------
# Tokens
# ------------------------------------------------------------------------------
TOKEN   = re.compile(r'"[^"]*"|;|[^\s;]+')
COMMENT = re.compile(r"(?m)(^|\s)#.*$")


class Tokens:
    def __init__(self, text, where):
        self.items = TOKEN.findall(COMMENT.sub(r"\1", text))
        self.at = 0
        self.where = where

    def more(self):
        return self.at < len(self.items)

    def peek(self):
        return self.items[self.at] if self.more() else None

    def take(self):
        if not self.more():
            raise InputError(f"{self.where}: file ends in the middle of a statement")
        self.at += 1
        return self.items[self.at - 1]

    def statement(self):
        start = self.at
        while self.more() and self.items[self.at] != ";":
            self.at += 1
        if not self.more():
            raise InputError(f"{self.where}: statement without ';' from '{' '.join(self.items[start:start + 6])}'")
        self.at += 1
        return self.items[start:self.at - 1]


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number") from None


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
@dataclass
class LefPin:
    name: str
    direction: str = "INPUT"
    use: str = "SIGNAL"
    rects: list = field(default_factory=list)

    def signal(self):
        return self.use not in ("POWER", "GROUND")


@dataclass
class Master:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)

    def block(self):
        return self.kind.startswith("BLOCK")

    def counted(self):
        if self.block() or self.kind.startswith("CORE SPACER") or "DECAP" in self.name:
            return False
        return self.kind.startswith("CORE") or self.kind.startswith("ENDCAP")

    def signal_pins(self, direction):
        return [pin.name for pin in self.pins.values() if pin.signal() and pin.direction == direction]


def parse_macro(name, text, where):
    tokens = Tokens(text, where)
    master = Master(name)
    origin = (0.0, 0.0)
    while tokens.more():
        word = tokens.take()
        if word == "CLASS":
            master.kind = " ".join(tokens.statement())
        elif word == "SIZE":
            size = tokens.statement()
            if len(size) != 3:
                raise InputError(f"{where}: bad SIZE")
            master.width, master.height = number(size[0], where), number(size[2], where)
        elif word == "ORIGIN":
            point = tokens.statement()
            origin = (number(point[0], where), number(point[1], where))
        elif word == "PIN":
            pin = LefPin(tokens.take())
            parse_pin(tokens, pin, origin, where)
            master.pins[pin.name] = pin
        elif word == "OBS":
            while tokens.peek() != "END":
                tokens.statement()
            tokens.take()
        else:
            tokens.statement()
    return master


def parse_pin(tokens, pin, origin, where):
    while True:
        word = tokens.take()
        if word == "END":
            if tokens.take() != pin.name:
                raise InputError(f"{where}: PIN {pin.name} is not closed")
            return
        if word == "DIRECTION":
            pin.direction = tokens.statement()[0]
        elif word == "USE":
            pin.use = tokens.statement()[0]
        elif word == "PORT":
            while tokens.peek() != "END":
                shape = tokens.statement()
                if shape and shape[0] in ("RECT", "POLYGON"):
                    values = [number(value, where) for value in shape[1:] if value not in ("MASK", "ITERATE")]
                    if shape[1:2] == ["MASK"]:
                        values = values[1:]
                    xs = [value + origin[0] for value in values[0::2]]
                    ys = [value + origin[1] for value in values[1::2]]
                    pin.rects.append((min(xs), min(ys), max(xs), max(ys)))
            tokens.take()
        else:
            tokens.statement()


def read_lef(path, wanted, masters, sites):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read LEF {path}: {error.strerror}") from None
    index = 0
    while index < len(lines):
        words = lines[index].split()
        index += 1
        if len(words) != 2 or words[0] not in ("MACRO", "SITE"):
            continue
        kind, name = words
        start = index
        while index < len(lines) and lines[index].split() != ["END", name]:
            index += 1
        if index == len(lines):
            raise InputError(f"{path}: {kind} {name} has no END")
        where = f"{path}:{start}"
        body = "\n".join(lines[start:index])
        if kind == "SITE" and name not in sites:
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
            if not size:
                raise InputError(f"{where}: SITE {name} has no SIZE")
            sites[name] = (number(size.group(1), where), number(size.group(2), where))
        elif kind == "MACRO" and name in wanted and name not in masters:
            try:
                masters[name] = parse_macro(name, body, where)
            except (ValueError, IndexError) as error:
                raise InputError(f"{where}: can't parse MACRO {name} ({error})") from None
        index += 1


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------
SECTIONS = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "NONDEFAULTRULES",
            "REGIONS", "GROUPS", "SCANCHAINS", "FILLS", "PINPROPERTIES", "STYLES", "SLOTS"}

PLACED = ("PLACED", "FIXED", "COVER")


@dataclass
class Component:
    name: str
    master: str
    placed: bool = False
    x: int = 0
    y: int = 0
    orient: str = "N"
    halo: tuple = None


@dataclass
class Port:
    rects: list = field(default_factory=list)
    placed: bool = False
    x: int = 0
    y: int = 0
    orient: str = "N"


@dataclass
class DefPin:
    name: str
    net: str = ""
    use: str = "SIGNAL"
    ports: list = field(default_factory=list)

    def signal(self):
        return self.use not in ("POWER", "GROUND")


@dataclass
class Design:
    path: str
    dbu: int = 0
    die: list = field(default_factory=list)
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    blockages: list = field(default_factory=list)
    nets: dict = field(default_factory=dict)
    scanchains: list = None


def points(items, start, where):
    found = []
    index = start
    while index < len(items) and items[index] == "(":
        if index + 3 >= len(items) or items[index + 3] != ")":
            raise InputError(f"{where}: bad point near '{' '.join(items[index:index + 4])}'")
        found.append((int(number(items[index + 1], where)), int(number(items[index + 2], where))))
        index += 4
    return found, index


def options(statement, start):
    groups = []
    for word in statement[start:]:
        if word == "+":
            groups.append([])
        elif groups:
            groups[-1].append(word)
    return groups


def read_def(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            tokens = Tokens(handle.read(), path)
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error.strerror}") from None
    try:
        return parse_def(path, tokens)
    except (ValueError, IndexError) as error:
        raise InputError(f"{path}: can't parse a statement ({error})") from None


def parse_def(path, tokens):
    design = Design(path)
    sections = {}
    ended = False
    while tokens.more():
        word = tokens.take()
        if word == "END":
            if tokens.take() != "DESIGN":
                raise InputError(f"{path}: END outside a section")
            ended = True
            break
        if word in SECTIONS:
            header = tokens.statement()
            statements = []
            while tokens.peek() != "END":
                if tokens.take() != "-":
                    raise InputError(f"{path}: {word} holds a statement that does not start with '-'")
                statements.append(tokens.statement())
            tokens.take()
            if tokens.take() != word:
                raise InputError(f"{path}: {word} is not closed by END {word}")
            if header and int(number(header[0], path)) != len(statements):
                raise InputError(f"{path}: {word} announces {header[0]} items and holds {len(statements)}")
            sections[word] = statements
        elif word == "PROPERTYDEFINITIONS":
            while tokens.peek() != "END":
                tokens.statement()
            tokens.take()
            tokens.take()
        else:
            statement = [word] + tokens.statement()
            if word == "UNITS":
                design.dbu = int(number(statement[-1], path))
            elif word == "DIEAREA":
                design.die, _ = points(statement, 1, path)
            elif word == "ROW":
                design.rows.append(statement)
    if not ended:
        raise InputError(f"{path}: no END DESIGN")
    if not design.dbu or len(design.die) < 2:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    for needed in ("COMPONENTS", "PINS", "NETS"):
        if needed not in sections:
            raise InputError(f"{path}: no {needed} section")

    for statement in sections["COMPONENTS"]:
        component = Component(statement[0], statement[1])
        for group in options(statement, 2):
            if group and group[0] in PLACED:
                (location,), _ = points(group, 1, path)
                component.placed = True
                component.x, component.y = location
                component.orient = group[-1]
            elif group and group[0] == "HALO" and "SOFT" not in group:
                component.halo = tuple(int(number(value, path)) for value in group[1:5])
        design.components[component.name] = component

    for statement in sections["PINS"]:
        pin = DefPin(statement[0])
        port = Port()
        for group in options(statement, 1):
            if not group:
                continue
            if group[0] == "NET":
                pin.net = group[1]
            elif group[0] == "USE":
                pin.use = group[1]
            elif group[0] == "PORT":
                if port.rects or port.placed:
                    pin.ports.append(port)
                port = Port()
            elif group[0] == "LAYER":
                start = group.index("(")
                corners, _ = points(group, start, path)
                if len(corners) != 2:
                    raise InputError(f"{path}: pin {pin.name} has a bad LAYER shape")
                port.rects.append(box(corners))
            elif group[0] == "POLYGON":
                corners, _ = points(group, group.index("("), path)
                port.rects.append(box(corners))
            elif group[0] in PLACED:
                (location,), _ = points(group, 1, path)
                port.placed = True
                port.x, port.y = location
                port.orient = group[-1]
        if port.rects or port.placed:
            pin.ports.append(port)
        design.pins[pin.name] = pin

    for statement in sections.get("BLOCKAGES", []):
        if statement[0] != "PLACEMENT":
            continue
        soft = any(word in ("SOFT", "PARTIAL") for word in statement)
        rects = []
        for index, word in enumerate(statement):
            if word in ("RECT", "POLYGON"):
                corners, _ = points(statement, index + 1, path)
                rects.append(box(corners))
        design.blockages.append((soft, rects))

    for statement in sections["NETS"]:
        members = []
        index = 1
        while index < len(statement) and statement[index] == "(":
            close = statement.index(")", index)
            members.append((statement[index + 1], statement[index + 2]))
            index = close + 1
        design.nets[statement[0]] = members

    if "SCANCHAINS" in sections:
        design.scanchains = [statement[0] for statement in sections["SCANCHAINS"]]
    return design


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------
def box(corners):
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def overlap(low1, high1, low2, high2):
    return min(high1, high2) - max(low1, low2)


def separation(first, second):
    return max(first[0] - second[2], second[0] - first[2], first[1] - second[3], second[1] - first[3])


# Component shapes move from master to die coordinates; w and h are the
# master's size before rotation.
PLACE = {
    "N":  lambda x, y, w, h: (x, y),
    "S":  lambda x, y, w, h: (w - x, h - y),
    "W":  lambda x, y, w, h: (h - y, x),
    "E":  lambda x, y, w, h: (y, w - x),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}

ORIENT_NAME = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}


def turn(orient, point):
    x, y = point
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def instance_box(component, master, dbu):
    width = round(master.width * dbu)
    height = round(master.height * dbu)
    if component.orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def placed_rect(component, master, rect, dbu):
    width = round(master.width * dbu)
    height = round(master.height * dbu)
    transform = PLACE[component.orient]
    corners = [transform(round(x * dbu), round(y * dbu), width, height)
               for x, y in ((rect[0], rect[1]), (rect[2], rect[3]))]
    low = box(corners)
    return (low[0] + component.x, low[1] + component.y, low[2] + component.x, low[3] + component.y)


def port_rects(pin):
    found = []
    for port in pin.ports:
        if not port.placed:
            continue
        for rect in port.rects:
            corners = [turn(port.orient, corner) for corner in ((rect[0], rect[1]), (rect[2], rect[3]))]
            low = box(corners)
            found.append((low[0] + port.x, low[1] + port.y, low[2] + port.x, low[3] + port.y))
    return found


def outline_edges(die):
    corners = die if len(die) > 2 else [die[0], (die[1][0], die[0][1]), die[1], (die[0][0], die[1][1])]
    return [(corners[index], corners[(index + 1) % len(corners)]) for index in range(len(corners))]


# Every side is mapped so that it faces +x, then the first obstacle ahead of
# the span is searched among boxes and the outline's edges.
FACING = {
    "east":  lambda x, y: (x, y),
    "west":  lambda x, y: (-x, y),
    "north": lambda x, y: (y, x),
    "south": lambda x, y: (-y, x),
}

OPPOSITE = {"east": "west", "west": "east", "north": "south", "south": "north"}


def facing_box(side, rect):
    return box([FACING[side](rect[0], rect[1]), FACING[side](rect[2], rect[3])])


def nearest_ahead(side, front, span, obstacles, edges):
    face = facing_box(side, front)[2]
    low, high = span
    best = None
    for name, rect in obstacles:
        other = facing_box(side, rect)
        if other[0] >= face and overlap(other[1], other[3], low, high) > 0:
            if best is None or other[0] - face < best[0]:
                best = (other[0] - face, name)
    for start, end in edges:
        first, second = FACING[side](*start), FACING[side](*end)
        if first[0] != second[0] or first[0] < face:
            continue
        if overlap(min(first[1], second[1]), max(first[1], second[1]), low, high) > 0:
            if best is None or first[0] - face < best[0]:
                best = (first[0] - face, None)
    return best


def setback(rect, side, line):
    inner, outer = {"east": (2, 0), "north": (3, 1), "west": (0, 2), "south": (1, 3)}[side]
    sign = 1 if side in ("east", "north") else -1
    if sign * (line - rect[inner]) >= 0:
        return sign * (line - rect[inner])
    return 0 if sign * (line - rect[outer]) >= 0 else None


def side_of(rect, bounds):
    sides = []
    if rect[0] <= bounds[0]:
        sides.append("west")
    if rect[2] >= bounds[2]:
        sides.append("east")
    if rect[1] <= bounds[1]:
        sides.append("south")
    if rect[3] >= bounds[3]:
        sides.append("north")
    return sides


# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
LAYER_NAME      = re.compile(r"(?<![A-Za-z0-9_])M(\d+)(?![A-Za-z0-9_])")
ASSIGNMENT      = re.compile(r"^(?:export\s+|override\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(?:\?=|:=|::=|\+=|=)\s*(.*)$")
SHELL_PAIR      = re.compile(r"([A-Za-z_][A-Za-z0-9_]*)=(\"[^\"]*\"|'[^']*'|\S+)")
TCL_SET         = re.compile(r"^set\s+(?:::)?(?:env\((\w+)\)|(\w+))\s+(.*)$")
REFERENCE       = re.compile(r"\$(?:\(\s*(\w+)\s*\)|\{(\w+)\}|(?:::)?env\((\w+)\)|::(\w+)|(\w+))")
SUPPLY_VARIABLE = re.compile(r"PDN|SUPPLY|POWER|GRID|STRAP|STRIPE|RAIL|RING", re.IGNORECASE)
SUPPLY_COMMAND  = re.compile(r"^(add_pdn_\w+|define_pdn_grid|add_sroute_connect)$")
SUPPLY_OPTIONS  = ("-layer", "-layers", "-pins")
SIGNAL_OPTIONS  = {
    "set_routing_layers": ("-signal", "-clock"),
    "global_route":       ("-min_routing_layer", "-max_routing_layer"),
    "detailed_route":     ("-bottom_routing_layer", "-top_routing_layer"),
}


def logical_lines(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read settings {path}: {error.strerror}") from None
    lines = []
    pending, start = "", None
    for line_number, line in enumerate(text.splitlines(), 1):
        start = start or line_number
        if line.rstrip().endswith("\\"):
            pending += line.rstrip()[:-1] + " "
            continue
        whole = COMMENT.sub(r"\1", pending + line).strip()
        if whole:
            lines.append((start, whole))
        pending, start = "", None
    return lines


def tcl_words(line):
    return re.findall(r"\{[^{}]*\}|\"[^\"]*\"|\[[^\]]*\]|\S+", line)


def read_settings(paths):
    variables = {}
    uses = []
    for path in paths:
        for line_number, line in logical_lines(path):
            where = f"{path}:{line_number}"
            found = []
            if line.startswith("export ") and SHELL_PAIR.search(line) and "=" in line.split()[1]:
                found = [(name, value.strip("\"'")) for name, value in SHELL_PAIR.findall(line[7:])]
            elif TCL_SET.match(line):
                match = TCL_SET.match(line)
                found = [(match.group(1) or match.group(2), match.group(3).strip("{}\""))]
            elif ASSIGNMENT.match(line):
                match = ASSIGNMENT.match(line)
                found = [(match.group(1), match.group(2))]
                found += [(name, value.strip("\"'")) for name, value in SHELL_PAIR.findall(match.group(2))]
            for name, value in found:
                variables[name] = value
                upper = name.upper()
                if "LAYER" in upper:
                    kind = "supply" if SUPPLY_VARIABLE.search(upper) else "signal"
                    uses.append((kind, value, where, name))
            if found:
                continue

            words = tcl_words(line)
            command = words[0] if words else ""
            if SUPPLY_COMMAND.match(command):
                kind, wanted = "supply", SUPPLY_OPTIONS
            else:
                kind, wanted = "signal", SIGNAL_OPTIONS.get(command, ())
            for index, word in enumerate(words[:-1]):
                if word in wanted:
                    uses.append((kind, words[index + 1].strip("{}\""), where, f"{command} {word}"))
    return variables, uses


def resolve(value, variables, depth=0):
    unresolved = []

    def substitute(match):
        name = next(group for group in match.groups() if group)
        if name in variables and depth < 8:
            inner, missing = resolve(variables[name], variables, depth + 1)
            unresolved.extend(missing)
            return inner
        unresolved.append(match.group(0))
        return ""

    return REFERENCE.sub(substitute, value), unresolved


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.counts = {"PASS": 0, "FAIL": 0, "SKIP": 0}

    def item(self, status, label, text):
        if not isinstance(status, str):
            status = "PASS" if status else "FAIL"
        self.counts[status] += 1
        print(f"{status:<4}  {label}: {text}")

    def close(self):
        line = f"{self.counts['PASS']} passed, {self.counts['FAIL']} failed"
        if self.counts["SKIP"]:
            line += f", {self.counts['SKIP']} skipped"
        print(line)
        return 1 if self.counts["FAIL"] else 0


def um(value, dbu):
    return f"{value / dbu:.2f}"


def counted(count, noun):
    return f"{count:,} {noun}{'' if count == 1 else 's'}"


def listing(names, limit=4):
    names = [plain(name) for name in names]
    shown = ", ".join(names[:limit])
    return shown + (f" and {len(names) - limit} more" if len(names) > limit else "")


# ------------------------------------------------------------------------------
# Shared checks
# ------------------------------------------------------------------------------
def check_layers(report, level, paths):
    variables, uses = read_settings(paths)
    for kind in ("signal", "supply"):
        limit = LEVELS[level][kind]
        top = None
        problems = []
        for use_kind, value, where, name in uses:
            if use_kind != kind:
                continue
            text, unresolved = resolve(value, variables)
            if unresolved:
                problems.append(f"{name} at {where} uses {', '.join(unresolved)}, which no settings file sets")
                continue
            for layer in LAYER_NAME.findall(text):
                if top is None or int(layer) > top[0]:
                    top = (int(layer), f"{name} at {where}")
        if problems:
            report.item(False, f"{kind} layers", "; ".join(problems))
        elif top is None:
            report.item(False, f"{kind} layers", f"no {kind} layer setting found in {', '.join(paths)}")
        else:
            report.item(top[0] <= limit, f"{kind} layers",
                        f"highest M{top[0]} ({top[1]}), at most M{limit}")


def check_pin_edge(report, label, pins, where, edge, dbu):
    side, line, low, high = edge
    limit = round(PIN_SETBACK_UM * dbu)
    wrong, loose, deepest = [], [], 0
    for pin in pins:
        rects = port_rects(pin)
        if not rects:
            loose.append(pin.name)
            continue
        along = [(rect[1], rect[3]) if side in ("east", "west") else (rect[0], rect[2]) for rect in rects]
        distances = [setback(rect, side, line) for rect in rects]
        if any(distance is None or distance > limit for distance in distances) or \
                any(start < low or end > high for start, end in along):
            wrong.append(pin.name)
        else:
            deepest = max([deepest] + distances)
    text = f"{len(pins) - len(wrong) - len(loose)} of {len(pins)} on {where}, set back up to {um(deepest, dbu)} um " \
           f"(at most {PIN_SETBACK_UM:g})"
    if wrong:
        text += f"; elsewhere: {listing(wrong)}"
    if loose:
        text += f"; not placed: {listing(loose)}"
    report.item(bool(pins) and not wrong and not loose, label, text)


SCAN_PORT = re.compile(r"^scan_(in|out)(?:\[(\d+)\])?$")


def scan_ports(design, direction):
    found = {}
    for name in design.pins:
        match = SCAN_PORT.match(plain(name))
        if match and match.group(1) == direction:
            found[int(match.group(2) or 0)] = name
    return found


def trace_chains(design, masters):
    members = design.nets
    pin_net = {}
    for net, pins in members.items():
        for owner, pin in pins:
            pin_net[(owner, pin)] = net
    scan_out = {name: index for index, name in scan_ports(design, "out").items()}

    def master_of(name):
        return masters[design.components[name].master]

    def ahead(nets):
        found, seen, queue = [], set(), list(nets)
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for owner, pin in members.get(net, []):
                if owner == "PIN":
                    if pin in scan_out:
                        found.append(("port", pin))
                    continue
                if owner not in design.components:
                    continue
                master = master_of(owner)
                match = SCAN_PORT.match(plain(pin))
                if master.block():
                    if match and match.group(1) == "in":
                        found.append(("block", owner, int(match.group(2) or 0)))
                    continue
                if pin == "SI":
                    found.append(("flop", owner))
                    continue
                inputs = master.signal_pins("INPUT")
                outputs = master.signal_pins("OUTPUT")
                if inputs == [pin] and len(outputs) == 1 and (owner, outputs[0]) in pin_net:
                    queue.append(pin_net[(owner, outputs[0])])
        return found

    chains = []
    on_chain = set()
    for index, port in sorted(scan_ports(design, "in").items()):
        chain = {"index": index, "end": None, "flops": 0, "blocks": [], "fault": None}
        nets = [pin_net[("PIN", port)]] if ("PIN", port) in pin_net else []
        while True:
            found = ahead(nets)
            if len(found) != 1:
                chain["fault"] = "ends nowhere" if not found else f"forks to {len(found)} scan inputs"
                break
            target = found[0]
            if target[0] == "port":
                chain["end"] = scan_out[target[1]]
                break
            if target[0] == "block":
                _, owner, pin_index = target
                chain["blocks"].append(owner)
                out_pin = f"scan_out[{pin_index}]"
                nets = [pin_net[(owner, out_pin)]] if (owner, out_pin) in pin_net else []
                if len(chain["blocks"]) > len(design.components):
                    chain["fault"] = "loops"
                    break
                continue
            owner = target[1]
            if owner in on_chain:
                chain["fault"] = f"meets {plain(owner)} a second time"
                break
            on_chain.add(owner)
            chain["flops"] += 1
            nets = [pin_net[(owner, pin)] for pin in master_of(owner).signal_pins("OUTPUT")
                    if (owner, pin) in pin_net]
        chains.append(chain)
    return chains, on_chain


def check_chains(report, level, design, masters, before_stitch):
    target = LEVELS[level]["chains"]
    chains, on_chain = trace_chains(design, masters)
    stitched = [chain for chain in chains if chain["flops"]]
    if not stitched:
        text = f"chains not stitched ({len(chains)} scan inputs, no scan flop of this level on any chain)"
        if before_stitch:
            report.item("SKIP", "scan chains", text + ", accepted before stitching (--before-stitch)")
        else:
            report.item(False, "scan chains", text)
        return None

    faults = []
    for chain in chains:
        if chain["fault"]:
            faults.append(f"chain {chain['index']} {chain['fault']} after {counted(chain['flops'], 'flop')}")
        elif chain["end"] != chain["index"]:
            faults.append(f"chain {chain['index']} ends at scan_out[{chain['end']}]")
        elif not chain["flops"]:
            faults.append(f"chain {chain['index']} has no scan flop of this level")
    good = [chain for chain in chains if not chain["fault"] and chain["end"] == chain["index"] and chain["flops"]]
    lengths = [chain["flops"] for chain in good] or [0]
    text = f"{len(good)} chains, {min(lengths)} to {max(lengths)} flops of this level each, target {target}"
    if design.scanchains is not None:
        text += f"; the DEF's SCANCHAINS section declares {len(design.scanchains)}"
        if len(design.scanchains) != target:
            faults.append(f"SCANCHAINS declares {len(design.scanchains)}")
    if faults:
        text += "; " + "; ".join(faults)
    report.item(len(good) == target and not faults, "scan chains", text)

    off = sorted(name for name, component in design.components.items()
                 if "SI" in masters[component.master].pins and not masters[component.master].block()
                 and name not in on_chain)
    report.item(not off, "scan flops on chains",
                f"{len(on_chain)} on chains, {len(off)} off every chain" + (f" ({listing(off)})" if off else ""))
    return chains


# ------------------------------------------------------------------------------
# Tile
# ------------------------------------------------------------------------------
def free_rows(design, sites, blockers):
    pieces = []
    for row in design.rows:
        name, site = row[1], row[2]
        if site not in sites:
            raise InputError(f"{design.path}: row {name} uses site {site}, which no LEF defines")
        width = round(sites[site][0] * design.dbu)
        height = round(sites[site][1] * design.dbu)
        x, y = int(row[3]), int(row[4])
        count_x, count_y, step_x, step_y = 1, 1, 0, 0
        if "DO" in row:
            at = row.index("DO")
            count_x, count_y = int(row[at + 1]), int(row[at + 3])
            if "STEP" in row:
                step_x, step_y = int(row[at + 5]), int(row[at + 6])
        rect = (x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height)
        spans = [(rect[0], rect[2])]
        for blocker in blockers:
            if overlap(blocker[1], blocker[3], rect[1], rect[3]) <= 0:
                continue
            cut = []
            for low, high in spans:
                if blocker[2] <= low or blocker[0] >= high:
                    cut.append((low, high))
                    continue
                if blocker[0] > low:
                    cut.append((low, blocker[0]))
                if blocker[2] < high:
                    cut.append((blocker[2], high))
            spans = cut
        pieces.extend((low, rect[1], high, rect[3]) for low, high in spans if high > low)
    return pieces


def check_tile(report, design, masters, sites, settings, arguments):
    dbu = design.dbu
    die = box(design.die)
    width, height = die[2] - die[0], die[3] - die[1]

    # Outline
    ratio = width / height
    report.item(abs(ratio / ASPECT - 1) <= SHAPE_TOLERANCE and len(design.die) <= 4, "outline aspect",
                f"{um(width, dbu)} x {um(height, dbu)} um, {ratio:.3f}"
                f"{'' if len(design.die) <= 4 else f', not a rectangle ({len(design.die)} corners)'}"
                f" (3:2 within {SHAPE_TOLERANCE:.0%})")

    # Utilization
    macros = {}
    cells = {}
    unplaced = []
    cell_area = macro_area = 0.0
    for name, component in design.components.items():
        master = masters[component.master]
        area = master.width * master.height
        if master.block():
            macro_area += area
            macros[name] = component
        elif master.counted():
            cell_area += area
        if not master.block():
            if component.placed:
                cells[name] = instance_box(component, master, dbu)
            else:
                unplaced.append(name)
    if design.rows:
        row_pieces = free_rows(design, sites, [])
        core = (min(piece[0] for piece in row_pieces), min(piece[1] for piece in row_pieces),
                max(piece[2] for piece in row_pieces), max(piece[3] for piece in row_pieces))
        core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2
        utilization = 100 * (cell_area + macro_area) / core_area
        report.item(arguments.utilization_min <= utilization <= arguments.utilization_max, "utilization",
                    f"{utilization:.1f}% (cells and taps {cell_area:,.0f} um2, macros {macro_area:,.0f} um2, "
                    f"core {core_area:,.0f} um2), band {arguments.utilization_min:g}% to "
                    f"{arguments.utilization_max:g}%")
    else:
        report.item(False, "utilization", "the DEF has no rows, so the core area is unknown")

    # Macro pin sides
    placed = {name: component for name, component in macros.items() if component.placed}
    for name in sorted(set(macros) - set(placed)):
        report.item(False, f"pin side {plain(name)}", "macro is not placed")
    boxes = {name: instance_box(component, masters[component.master], dbu) for name, component in placed.items()}
    pin_sides = {}
    for name, component in placed.items():
        master = masters[component.master]
        spans = {}
        for pin in master.pins.values():
            if not pin.signal():
                continue
            for rect in pin.rects:
                shape = placed_rect(component, master, rect, dbu)
                for side in side_of(shape, boxes[name]):
                    along = (shape[1], shape[3]) if side in ("east", "west") else (shape[0], shape[2])
                    low, high = spans.get(side, along)
                    spans[side] = (min(low, along[0]), max(high, along[1]))
        pin_sides[name] = spans

    edges = outline_edges(design.die)
    facing = {}
    space = round(arguments.pin_space * dbu)
    for name in sorted(placed):
        label = f"pin side {plain(name)}"
        spans = pin_sides[name]
        orient = ORIENT_NAME.get(placed[name].orient, placed[name].orient)
        if not spans:
            report.item(False, label, f"{placed[name].master} {orient}: no signal pin on an edge")
            continue
        texts, good = [], True
        for side, span in sorted(spans.items()):
            others = [(other, rect) for other, rect in boxes.items() if other != name]
            found = nearest_ahead(side, boxes[name], span, others, edges)
            if found is None:
                texts.append(f"{side}, nothing ahead (outside the outline)")
                good = False
                continue
            distance, other = found
            facing[(name, side)] = other
            if other is None:
                what = "the outline"
            elif OPPOSITE[side] in pin_sides.get(other, {}):
                what = f"the pins of {plain(other)}"
            else:
                what = f"the back of {plain(other)}"
            texts.append(f"{side}, {um(distance, dbu)} um to {what}")
            good = good and distance >= space
        report.item(good, label, f"{placed[name].master} {orient}, pins " + "; ".join(texts)
                    + f" (at least {arguments.pin_space:g} um clear)")

    # Weight buffers
    buffers = sorted(name for name, component in placed.items() if component.master == WEIGHT_BUFFER)
    if len(buffers) != 2:
        report.item(False, "weight buffers", f"{len(buffers)} placed {WEIGHT_BUFFER}, expected 2")
    else:
        first, second = buffers
        sides = [list(pin_sides[first]), list(pin_sides[second])]
        mutual = (len(sides[0]) == 1 and len(sides[1]) == 1 and sides[1][0] == OPPOSITE[sides[0][0]]
                  and facing.get((first, sides[0][0])) == second and facing.get((second, sides[1][0])) == first)
        if mutual:
            gap = separation(boxes[first], boxes[second])
            report.item(True, "weight buffers",
                        f"{plain(first)} ({sides[0][0]}) and {plain(second)} ({sides[1][0]}) face each other "
                        f"across a {um(gap, dbu)} um channel")
        else:
            report.item(False, "weight buffers",
                        f"{plain(first)} pins {'/'.join(sides[0]) or 'none'} and {plain(second)} pins "
                        f"{'/'.join(sides[1]) or 'none'} do not face each other")

    # Accumulator banks
    keepout = round(arguments.keepout * dbu)
    banks = sorted(name for name, component in macros.items() if component.master == BANK)
    lifts = {name: boxes[name][1] - die[1] for name in banks if name in boxes}
    high = [name for name in banks if lifts.get(name, keepout + 1) > keepout]
    worst = max(lifts.values()) if lifts else 0
    report.item(len(banks) == BANK_COUNT and not high, "accumulator banks",
                f"{len(banks)} {BANK}, highest {um(worst, dbu)} um above the south edge "
                f"(at most the {arguments.keepout:g} um keep-out)" + (f"; off the edge: {listing(high)}" if high else ""))

    # Keep-outs
    blockers = []
    for name, component in placed.items():
        halo = component.halo or (0, 0, 0, 0)
        rect = boxes[name]
        blockers.append((rect[0] - halo[0], rect[1] - halo[1], rect[2] + halo[2], rect[3] + halo[3]))
    for soft, rects in design.blockages:
        if not soft:
            blockers.extend(rects)
    pieces = free_rows(design, sites, blockers)
    faults = []
    closest = None
    for name in sorted(placed):
        rect = boxes[name]
        near_rows = [separation(rect, piece) for piece in pieces]
        near_cells = [(separation(rect, cell), cell_name) for cell_name, cell in cells.items()]
        row_gap = min(near_rows) if near_rows else None
        cell_gap = min(near_cells) if near_cells else None
        for gap in (row_gap, cell_gap[0] if cell_gap else None):
            if gap is not None and (closest is None or gap < closest[0]):
                closest = (gap, name)
        found = []
        if row_gap is not None and row_gap < keepout:
            found.append(f"row sites at {um(max(row_gap, 0), dbu)} um")
        if cell_gap is not None and cell_gap[0] < keepout:
            inside = [cell_name for gap, cell_name in near_cells if gap < keepout]
            found.append(f"{counted(len(inside), 'cell')} inside ({listing(inside, 2)})")
        if found:
            faults.append(f"{plain(name)} has {' and '.join(found)}")
    if unplaced:
        faults.append(f"{counted(len(unplaced), 'standard cell')} not placed, so the keep-out can't be judged")
    nearest = f"nearest {um(closest[0], dbu)} um at {plain(closest[1])}" if closest else "no rows or cells"
    report.item(not faults, "keep-out",
                f"{arguments.keepout:g} um around {len(placed)} macros, {nearest}"
                + (f"; {'; '.join(faults)}" if faults else ""))

    # Ports
    signal_pins = [pin for pin in design.pins.values() if pin.signal()]
    check_pin_edge(report, "port edge", signal_pins, "the east edge", ("east", die[2], die[1], die[3]), dbu)

    check_layers(report, "mxu_tile", settings)
    check_chains(report, "mxu_tile", design, masters, arguments.before_stitch)


# ------------------------------------------------------------------------------
# Cluster
# ------------------------------------------------------------------------------
SOUTH_PORTS = re.compile(r"^(apb_\w+|clk|rst_n|scan_en|test_mode|scan_in|scan_out)(\[\d+\])?$")


def notch_of(die):
    bounds = box(die)
    quarter = ((bounds[0] + bounds[2]) // 2, (bounds[1] + bounds[3]) // 2, bounds[2], bounds[3])
    corners = list(dict.fromkeys(die))
    if len(corners) <= 4:
        return quarter, False, "a rectangle, not an L"
    if len(corners) != 6:
        return quarter, False, f"a polygon of {len(corners)} corners, not an L"
    inner = [corner for corner in corners if bounds[0] < corner[0] < bounds[2] and bounds[1] < corner[1] < bounds[3]]
    if len(inner) != 1 or (bounds[2], bounds[3]) in corners:
        return quarter, False, "not an L open to the northeast"
    notch = (inner[0][0], inner[0][1], bounds[2], bounds[3])
    if (inner[0][0], bounds[3]) not in corners or (bounds[2], inner[0][1]) not in corners:
        return quarter, False, "not an L open to the northeast"
    return notch, True, "an L"


def check_cluster(report, design, masters, settings, arguments):
    dbu = design.dbu
    bounds = box(design.die)
    width, height = bounds[2] - bounds[0], bounds[3] - bounds[1]

    # Outline
    notch, shaped, shape = notch_of(design.die)
    off_x = abs((notch[0] - bounds[0]) / width - 0.5)
    off_y = abs((notch[1] - bounds[1]) / height - 0.5)
    report.item(shaped and off_x <= SHAPE_TOLERANCE and off_y <= SHAPE_TOLERANCE, "outline",
                f"{shape}, {um(width, dbu)} x {um(height, dbu)} um, router's quarter from "
                f"({um(notch[0], dbu)}, {um(notch[1], dbu)}) um, inner corner within "
                f"{SHAPE_TOLERANCE:.0%} of the middle")

    # Tiles
    tiles = {}
    for index in range(TILE_COUNT):
        name = f"u_tile{index}"
        component = design.components.get(name)
        label = f"tile {name}"
        if component is None:
            report.item(False, label, "not in the DEF")
            continue
        want = "FN" if index in MIRRORED_TILES else "N"
        if not component.placed:
            report.item(False, label, f"{component.master} is not placed")
            continue
        tiles[name] = instance_box(component, masters[component.master], dbu)
        report.item(component.master == TILE and component.orient == want, label,
                    f"{component.master} {ORIENT_NAME.get(component.orient, component.orient)} at "
                    f"({um(component.x, dbu)}, {um(component.y, dbu)}) um, expected {TILE} {ORIENT_NAME[want]}")

    # Channels
    edges = outline_edges(design.die)
    limit = round(CHANNEL_MAX_UM * dbu)
    gaps = []
    for name, rect in sorted(tiles.items()):
        others = [(other, other_rect) for other, other_rect in tiles.items() if other != name]
        for side in ("west", "east", "south", "north"):
            span = (rect[1], rect[3]) if side in ("east", "west") else (rect[0], rect[2])
            found = nearest_ahead(side, rect, span, others, edges)
            gaps.append((found[0] if found else None, name, side, found[1] if found else None))
    faults = [f"{name} {side} {'nothing ahead' if gap is None else um(gap, dbu) + ' um'}"
              for gap, name, side, _ in gaps if gap is None or gap > limit]
    widest = max((gap for gap in gaps if gap[0] is not None), default=None)
    text = f"{len(gaps)} tile sides"
    if widest:
        text += (f", widest {um(widest[0], dbu)} um ({widest[1]} {widest[2]} to "
                 f"{'the outline' if widest[3] is None else widest[3]})")
    text += f", at most {CHANNEL_MAX_UM:g} um"
    if faults:
        text += "; " + "; ".join(faults)
    report.item(bool(tiles) and not faults, "channels", text)

    # Router quarter
    inside, unplaced = [], 0
    for name, component in design.components.items():
        if not component.placed:
            unplaced += 1
            continue
        rect = instance_box(component, masters[component.master], dbu)
        if overlap(rect[0], rect[2], notch[0], notch[2]) > 0 and overlap(rect[1], rect[3], notch[1], notch[3]) > 0:
            inside.append(name)
    for name, pin in design.pins.items():
        for rect in port_rects(pin):
            if overlap(rect[0], rect[2], notch[0], notch[2]) > 0 and overlap(rect[1], rect[3], notch[1], notch[3]) > 0:
                inside.append(name)
                break
    text = f"{len(inside)} instances and pins inside" + (f" ({listing(inside)})" if inside else "")
    if unplaced:
        text += f"; {counted(unplaced, 'instance')} not placed, so the quarter can't be judged"
    report.item(not inside and not unplaced, "router quarter", text)

    # Pin edges
    groups = {"activation and weight pins": [], "result pins": [], "south pins": [], "other pins": []}
    for name, pin in design.pins.items():
        if not pin.signal():
            continue
        bare = plain(name)
        if bare.startswith(("act_", "wgt_")):
            groups["activation and weight pins"].append(pin)
        elif bare.startswith("res_"):
            groups["result pins"].append(pin)
        elif SOUTH_PORTS.match(bare):
            groups["south pins"].append(pin)
        else:
            groups["other pins"].append(pin)
    edges = {
        "activation and weight pins": ("the notch's horizontal edge", ("north", notch[1], notch[0], notch[2])),
        "result pins": ("the notch's vertical edge", ("east", notch[0], notch[1], notch[3])),
        "south pins": ("the south edge", ("south", bounds[1], bounds[0], bounds[2])),
    }
    for label, (where, edge) in edges.items():
        check_pin_edge(report, label, groups[label], where, edge, dbu)
    other = [pin.name for pin in groups["other pins"]]
    report.item(not other, "port groups",
                f"{len(other)} signal ports outside the act_, wgt_, res_ and south groups"
                + (f" ({listing(other)})" if other else ""))

    check_layers(report, "mxu_cluster", settings)
    chains = check_chains(report, "mxu_cluster", design, masters, arguments.before_stitch)
    if chains is None:
        return
    order = [f"u_tile{index}" for index in range(TILE_COUNT)]
    wrong = [str(chain["index"]) for chain in chains
             if [plain(name) for name in chain["blocks"]] != (order if chain["index"] < TOP_CHAINS else [])]
    report.item(not wrong, "chain tiles",
                f"chains 0 to {TOP_CHAINS - 1} through {order[0]} to {order[-1]} in order, the rest through none"
                + (f"; wrong in chains {', '.join(wrong)}" if wrong else ""))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def arguments_of(argv):
    parser = argparse.ArgumentParser(
        description="Hold a placed level's DEF and its flow settings to the floorplan and scan targets.",
        epilog=USAGE_TARGETS, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("def_file", metavar="DEF", help="placed DEF of the level")
    parser.add_argument("settings", nargs="+", metavar="SETTINGS",
                        help="flow settings files (make include or Tcl) that name routing and supply layers")
    parser.add_argument("--lef-dir", default=None,
                        help="kit and macro LEFs (default $FLOW_HOME/platforms/asap7/lef)")
    parser.add_argument("--lef", action="append", default=[],
                        help="further LEF, such as the tile's abstract for mxu_cluster (repeatable)")
    parser.add_argument("--utilization-min", type=float, default=UTILIZATION_MIN,
                        help=f"lowest tile utilization in percent (default {UTILIZATION_MIN:g})")
    parser.add_argument("--utilization-max", type=float, default=UTILIZATION_MAX,
                        help=f"highest tile utilization in percent (default {UTILIZATION_MAX:g}, the 64%% target "
                             f"plus 2 points)")
    parser.add_argument("--keepout", type=float, default=KEEPOUT_UM,
                        help=f"keep-out around each tile macro in um (default {KEEPOUT_UM:g})")
    parser.add_argument("--pin-space", type=float, default=PIN_SPACE_UM,
                        help=f"clear depth in front of a macro pin side in um (default {PIN_SPACE_UM:g})")
    parser.add_argument("--before-stitch", action="store_true",
                        help="placement before scan stitching: unstitched chains are skipped, not failed")
    return parser.parse_args(argv)


def lef_files(arguments):
    folder = arguments.lef_dir
    if folder is None:
        if "FLOW_HOME" not in os.environ:
            raise InputError("FLOW_HOME is not set and no --lef-dir was given")
        folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    if not os.path.isdir(folder):
        raise InputError(f"no LEF folder {folder}")
    files = sorted(os.path.join(folder, name) for name in os.listdir(folder) if name.endswith(".lef"))
    return arguments.lef + files


def main(argv):
    arguments = arguments_of(argv)
    try:
        for path in [arguments.def_file] + arguments.settings + arguments.lef:
            if not os.path.isfile(path):
                raise InputError(f"missing input {path}")
        design = read_def(arguments.def_file)
        wanted = {component.master for component in design.components.values()}
        masters, sites = {}, {}
        for path in lef_files(arguments):
            read_lef(path, wanted, masters, sites)
        missing = sorted(wanted - set(masters))
        if missing:
            raise InputError(f"no LEF defines {listing(missing)} (a hardened block's abstract goes in with --lef)")

        print(f"{arguments.level}: {arguments.def_file}, settings {' '.join(arguments.settings)}"
              + (", before scan stitching" if arguments.before_stitch else ""))
        report = Report()
        if arguments.level == "mxu_tile":
            check_tile(report, design, masters, sites, arguments.settings, arguments)
        else:
            check_cluster(report, design, masters, arguments.settings, arguments)
    except InputError as error:
        print(f"ERROR {error}")
        print("check_floorplan: not judged, an input is missing or can't be parsed", file=sys.stderr)
        return 2
    return report.close()


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
