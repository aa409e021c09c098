#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py  -  shift simulation through every scan chain
# ==============================================================================
"""Traces each scan chain of a level's netlist, writes the chain table and the
design instance that the shift testbench includes into DIR, runs COMMAND and
judges its log. A module of a further --netlist is a hardened block whose own
chains are traced and counted into the level's.

exit status: 0 every chain shifted its patterns, 1 a chain is broken or
failed, 2 an input is missing or can't be parsed, or the simulation gave no
result for every chain."""

import argparse
import re
import subprocess
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF")
BUFFER    = re.compile(r"^(BUF|HB)")
INVERTER  = re.compile(r"^INV")
FLAVOR    = re.compile(r"^(?P<base>.+_ASAP7_75t_)(?P<flavor>L|SL)$")

SCAN_IN    = "scan_in"
SCAN_OUT   = "scan_out"
SIM_TIMEOUT_S = 3600


class InputError(Exception):
    pass


class ChainError(Exception):
    pass


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
TOKEN   = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
SIZED   = re.compile(r"(\d*)'[sS]?[bBoOdDhH]")


@dataclass
class Instance:
    master: str
    name: str
    pins: dict = field(default_factory=dict)


@dataclass
class Module:
    name: str
    path: str
    port_order: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text, path):
        self.items = TOKEN.findall(COMMENT.sub(" ", text))
        self.at = 0
        self.path = path

    def more(self):
        return self.at < len(self.items)

    def peek(self):
        return self.items[self.at] if self.more() else None

    def take(self, expected=None):
        if not self.more():
            raise InputError(f"{self.path}: the file ends in the middle of a statement")
        item = self.items[self.at]
        self.at += 1
        if expected is not None and item != expected:
            context = " ".join(self.items[max(0, self.at - 6):self.at + 3])
            raise InputError(f"{self.path}: '{expected}' expected, found '{item}' near '{context}'")
        return item

    def name(self):
        item = self.take()
        if item.startswith("\\"):
            return item
        if not re.match(r"[A-Za-z_]", item):
            raise InputError(f"{self.path}: a name expected, found '{item}'")
        return item

    def skip_to(self, end):
        while self.take() != end:
            pass

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        if self.peek() == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        item = self.take()
        sized = SIZED.match(item)
        if sized:
            return [None] * int(sized.group(1) or 32)
        if item.isdigit():
            return [None] * 32
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            if self.peek() == ":":
                self.take()
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{item}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{item}[{first}]"]
        return module.bits(item)


def read_netlist(path):
    try:
        text = Path(path).read_text(encoding="utf-8", errors="replace")
    except OSError as error:
        raise InputError(f"cannot read netlist {path}: {error.strerror}") from None
    parser = Parser(text, path)
    modules = {}
    while parser.more():
        word = parser.take()
        if word != "module":
            raise InputError(f"{path}: 'module' expected, found '{word}'")
        module = Module(parser.name(), path)
        if parser.peek() == "(":
            parser.take()
            while parser.peek() != ")":
                item = parser.take()
                if item != ",":
                    module.port_order.append(item)
            parser.take(")")
        parser.take(";")
        read_body(parser, module)
        modules[module.name] = module
    if not modules:
        raise InputError(f"{path}: no module found")
    return modules


def read_body(parser, module):
    while True:
        word = parser.take()
        if word == "endmodule":
            return
        if word in ("input", "output", "inout", "wire", "tri"):
            if parser.peek() in ("wire", "logic", "reg"):
                parser.take()
            span = parser.range() if parser.peek() == "[" else None
            while True:
                name = parser.name()
                if span:
                    module.ranges[name] = span
                if word != "wire" and word != "tri":
                    module.directions[name] = word
                if parser.take() == ";":
                    break
        elif word == "assign":
            target = parser.expression(module)
            parser.take("=")
            source = parser.expression(module)
            parser.take(";")
            module.assigns.append((target, source))
        elif word in ("supply0", "supply1"):
            parser.skip_to(";")
        else:
            instance = Instance(word, "")
            if parser.peek() == "#":
                depth = 0
                while True:
                    item = parser.take()
                    depth += item == "("
                    depth -= item == ")"
                    if item == ")" and depth == 0:
                        break
            instance.name = parser.name()
            parser.take("(")
            while parser.peek() != ")":
                if parser.take() != ".":
                    raise InputError(f"{parser.path}: {instance.name} connects a pin by position")
                pin = parser.name()
                parser.take("(")
                bits = [] if parser.peek() == ")" else parser.expression(module)
                parser.take(")")
                instance.pins[pin] = bits
                if parser.peek() == ",":
                    parser.take()
            parser.take(")")
            parser.take(";")
            module.instances.append(instance)


# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
@dataclass
class Chain:
    index: int
    length: int = 0
    inverted: bool = False
    inverters: int = 0
    output: int = -1
    own: list = field(default_factory=list)
    blocks: list = field(default_factory=list)


def plain(name):
    return name.replace("\\", "")


def pin_bits(modules, instance, pin):
    """Names of a pin's bits, most significant first, as the instance connects them."""
    bits = instance.pins[pin]
    master = modules.get(instance.master)
    if not bits:
        return []
    if master and pin in master.ranges:
        named = master.bits(pin)
        if len(named) != len(bits):
            raise InputError(f"{instance.name}: pin {pin} has {len(named)} bits, {len(bits)} connected")
        return named
    if len(bits) == 1:
        return [pin]
    return [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.traced = {}

    def chains(self, name):
        if name not in self.traced:
            self.traced[name] = [ModuleTrace(self, self.modules[name]).chain(index)
                                 for index in range(len(self.modules[name].bits(SCAN_IN)))]
        return self.traced[name]


# A chain runs through scan inputs (SI), buffers, inverters and the chains of
# hardened blocks. Every scan flop drives the next link from QN and every
# inverter inverts, so the polarity at scan_out is the parity of both counts,
# plus that of each block's own chain.
class ModuleTrace:
    def __init__(self, tracer, module):
        if module.directions.get(SCAN_IN) != "input" or module.directions.get(SCAN_OUT) != "output":
            raise InputError(f"{module.name}: no {SCAN_IN} input and {SCAN_OUT} output")
        if len(module.bits(SCAN_OUT)) != len(module.bits(SCAN_IN)):
            raise InputError(f"{module.name}: {SCAN_IN} and {SCAN_OUT} differ in width")
        self.tracer = tracer
        self.module = module

        # Loads of each net, and the net on each pin
        self.loads = {}
        self.pins = {}
        for instance in module.instances:
            for pin in instance.pins:
                for bit, net in zip(pin_bits(tracer.modules, instance, pin), instance.pins[pin]):
                    if net is not None:
                        self.loads.setdefault(net, []).append((instance, bit))
                        self.pins.setdefault(instance.name, {})[bit] = net
        self.assigned = {}
        for target, source in module.assigns:
            for to, come in zip(target, source):
                if come is not None:
                    self.assigned.setdefault(come, []).append(to)
        self.out_ports = {bit: index for index, bit in enumerate(reversed(module.bits(SCAN_OUT)))}

    def successors(self, net):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if net in self.out_ports:
                found.append(("out", self.out_ports[net], inversions))
            for target in self.assigned.get(net, []):
                stack.append((target, inversions))
            for instance, pin in self.loads.get(net, []):
                master = instance.master
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, inversions))
                elif master in self.tracer.modules and pin.startswith(SCAN_IN + "["):
                    found.append(("block", (instance, int(pin[len(SCAN_IN) + 1:-1])), inversions))
                elif BUFFER.match(master) and pin == "A":
                    stack.append((self.pins[instance.name].get("Y"), inversions))
                elif INVERTER.match(master) and pin == "A":
                    stack.append((self.pins[instance.name].get("Y"), inversions + 1))
        return found

    def chain(self, index):
        name = self.module.name
        chain = Chain(index)
        bits = self.module.bits(SCAN_IN)
        net = bits[len(bits) - 1 - index]
        last = f"{SCAN_IN}[{index}]"
        seen = set()
        while True:
            found = self.successors(net)
            if not found:
                raise ChainError(f"{name} chain {index}: stops after {chain.length} flops at {plain(last)}, "
                                 f"whose output reaches no scan input and no {SCAN_OUT} bit")
            if len(found) > 1:
                names = ", ".join(describe(entry) for entry in found[:4])
                raise ChainError(f"{name} chain {index}: forks after {plain(last)} into {names}")
            kind, item, inversions = found[0]
            chain.inverters += inversions
            chain.inverted ^= bool(inversions % 2)
            if kind == "out":
                if item != index:
                    raise ChainError(f"{name} chain {index}: ends on {SCAN_OUT}[{item}]")
                chain.output = item
                return chain
            instance = item if kind == "flop" else item[0]
            if id(instance) in seen:
                raise ChainError(f"{name} chain {index}: loops back at {describe(found[0])}")
            seen.add(id(instance))
            if kind == "flop":
                if "QN" in instance.pins:
                    output_pin = "QN"
                    chain.inverted = not chain.inverted
                elif "Q" in instance.pins:
                    output_pin = "Q"
                else:
                    raise ChainError(f"{name} chain {index}: {plain(instance.name)} drives nothing")
                chain.length += 1
                chain.own.append(plain(instance.name))
                net = self.pins[instance.name].get(output_pin)
                last = instance.name
            else:
                inner = self.tracer.chains(instance.master)[item[1]]
                chain.length += inner.length
                chain.inverted ^= inner.inverted
                chain.blocks.append((plain(instance.name), item[1], inner.length))
                last = f"{instance.name}/{SCAN_OUT}[{inner.output}]"
                net = self.pins[instance.name].get(f"{SCAN_OUT}[{inner.output}]")
            if net is None:
                raise ChainError(f"{name} chain {index}: {plain(last)} is not connected")


def describe(entry):
    kind, item, _ = entry
    if kind == "out":
        return f"{SCAN_OUT}[{item}]"
    if kind == "flop":
        return plain(item.name)
    return f"{plain(item[0].name)}/{SCAN_IN}[{item[1]}]"


def unchained_flops(module, chains):
    chained = set()
    for chain in chains:
        chained.update(chain.own)
    return [plain(instance.name) for instance in module.instances
            if SCAN_FLOP.match(instance.master) and plain(instance.name) not in chained]


# ------------------------------------------------------------------------------
# Stitch report
# ------------------------------------------------------------------------------
def read_stitch_report(path):
    try:
        lines = [line.split() for line in Path(path).read_text().splitlines() if line.strip()]
    except OSError as error:
        raise InputError(f"cannot read stitch report {path}: {error.strerror}") from None
    if not lines or "chain" not in lines[0] or "flops" not in lines[0]:
        raise InputError(f"{path}: no header with 'chain' and 'flops'")
    header = lines[0]
    rows = {}
    for number, words in enumerate(lines[1:], 2):
        if len(words) != len(header):
            raise InputError(f"{path}:{number}: {len(words)} columns, the header has {len(header)}")
        row = dict(zip(header, words))
        if not row["chain"].isdigit() or not row["flops"].isdigit():
            raise InputError(f"{path}:{number}: the chain and flop count must be numbers")
        rows[int(row["chain"])] = row
    return rows


def compare_report(rows, chains):
    faults = []
    if sorted(rows) != [chain.index for chain in chains]:
        faults.append(f"the stitch report lists chains {sorted(rows)}, the netlist has {len(chains)}")
    for chain in chains:
        row = rows.get(chain.index)
        if row is None:
            continue
        if int(row["flops"]) != len(chain.own):
            faults.append(f"chain {chain.index}: {len(chain.own)} flops of this level in the netlist, "
                          f"{row['flops']} in the stitch report")
        for end, position in (("first", 0), ("last", -1)):
            if end in row and chain.own and plain(row[end]) != chain.own[position]:
                faults.append(f"chain {chain.index}: {end} flop {chain.own[position]} in the netlist, "
                              f"{plain(row[end])} in the stitch report")
    return faults


# ------------------------------------------------------------------------------
# Bench files
# ------------------------------------------------------------------------------
def write_chain_table(path, chains, source):
    lengths = ", ".join(str(chain.length) for chain in chains)
    inverted = ", ".join("1'b1" if chain.inverted else "1'b0" for chain in chains)
    path.write_text(
        f"// Written by scripts/scan_shift.py from {source}\n"
        f"localparam int CHAINS = {len(chains)};\n"
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit INVERT [CHAINS] = '{{{inverted}}};\n")


def write_instance(path, module, clocks, holds, source):
    width = max(len(port) for port in module.port_order)
    lines = []
    for port in module.port_order:
        direction = module.directions.get(port)
        if port in clocks:
            value = "clk"
        elif port == SCAN_IN:
            value = "scan_in"
        elif port == SCAN_OUT:
            value = "scan_out"
        elif port in holds:
            value = holds[port]
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        lines.append(f"    .{port:<{width}} ({value})")
    path.write_text(f"// Written by scripts/scan_shift.py from {source}\n"
                    f"  {module.name} dut (\n" + ",\n".join(lines) + "\n  );\n")


def read_model_headers(paths):
    headers = {}
    for path in paths:
        try:
            text = COMMENT.sub(" ", Path(path).read_text(encoding="utf-8", errors="replace"))
        except OSError as error:
            raise InputError(f"cannot read model {path}: {error.strerror}") from None
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)\bendmodule", text, re.S):
            ports = [port.strip() for port in match.group(2).split(",") if port.strip()]
            directions = dict((name.strip(), word)
                              for word, names in re.findall(r"\b(input|output|inout)\b([^;]*);", match.group(3))
                              for name in names.split(","))
            headers[match.group(1)] = [(port, directions.get(port, "input")) for port in ports]
    return headers


def write_cell_models(path, modules, headers):
    """Each LVT or SLVT cell as its RVT twin, and an empty module for each
    unconnected physical cell (taps, fill) that has no model."""
    wanted = {}
    for module in modules.values():
        for instance in module.instances:
            if instance.master in modules or instance.master in headers:
                continue
            connected = any(bit is not None for bits in instance.pins.values() for bit in bits)
            wanted[instance.master] = wanted.get(instance.master, False) or connected

    text = ["// Written by scripts/scan_shift.py from the kit's RVT models"]
    missing = []
    for master in sorted(wanted):
        flavor = FLAVOR.match(master)
        twin = flavor and flavor.group("base") + "R"
        if twin in headers:
            ports = headers[twin]
            text.append(f"module {master} ({', '.join(port for port, _ in ports)});")
            text += [f"  {direction} {port};" for port, direction in ports]
            text.append(f"  {twin} rvt ({', '.join(f'.{port}({port})' for port, _ in ports)});")
            text.append("endmodule")
        elif not wanted[master]:
            text.append(f"module {master};")
            text.append("endmodule")
        else:
            missing.append(master)
    if missing:
        raise InputError(f"no simulation model for {', '.join(missing[:6])}")
    path.write_text("\n".join(text) + "\n")


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
RESULT = re.compile(r"^chain (\d+): (\d+) flops, (inverted|not inverted), (\d+) bits compared, (\d+) mismatches$")


def simulate(command, log, chains):
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            run = subprocess.run(command, shell=True, executable="/bin/bash", stdout=handle,
                                 stderr=subprocess.STDOUT, timeout=SIM_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise InputError(f"the simulation ran past {SIM_TIMEOUT_S} s, see {log}") from None
    seconds = time.monotonic() - start
    lines = Path(log).read_text(errors="replace").splitlines()
    results = {}
    for line in lines:
        match = RESULT.match(line.strip())
        if match:
            results[int(match.group(1))] = [int(match.group(2)), match.group(3) == "inverted",
                                            int(match.group(4)), int(match.group(5))]
    verdict = [line.strip() for line in lines if line.strip() in ("SCAN PASS", "SCAN FAIL")]
    if sorted(results) != [chain.index for chain in chains] or not verdict:
        tail = "\n".join(lines[-15:])
        raise InputError(f"the simulation ended with status {run.returncode} and no result for every chain, "
                         f"see {log}:\n{tail}")
    for chain in chains:
        length, inverted = results[chain.index][:2]
        if length != chain.length or inverted != chain.inverted:
            raise InputError(f"chain {chain.index}: the bench ran with another chain table than the netlist's")
    passed = run.returncode == 0 and verdict[-1] == "SCAN PASS"
    return results, passed, seconds


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def parse_holds(items):
    holds = {}
    for item in items:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            raise InputError(f"--hold {item}: NAME=0 or NAME=1 expected")
        holds[name] = f"1'b{value}"
    return holds


def run(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    (work / "scan_shift.txt").unlink(missing_ok=True)
    started = time.monotonic()

    modules = {}
    for path in args.netlist:
        for name, module in read_netlist(path).items():
            if name in modules:
                raise InputError(f"module {name} is in {modules[name].path} and {path}")
            modules[name] = module
    if args.top not in modules:
        raise InputError(f"no module {args.top} in {', '.join(args.netlist)}")
    top = modules[args.top]

    faults = []
    tracer = Tracer(modules)
    try:
        chains = tracer.chains(args.top)
    except ChainError as error:
        print(f"scan shift {args.top}: FAIL, {error}")
        return 1
    if len(chains) != args.chains:
        faults.append(f"{len(chains)} chains in the netlist, {args.chains} expected")
    for name, traced in tracer.traced.items():
        loose = unchained_flops(modules[name], traced)
        if loose:
            faults.append(f"{name}: {len(loose)} scan flops on no chain, such as {', '.join(loose[:3])}")
    if args.stitch_report:
        faults += compare_report(read_stitch_report(args.stitch_report), chains)
    trace_seconds = time.monotonic() - started

    headers = read_model_headers(args.cell_models + args.models)
    write_cell_models(work / "cells.v", modules, headers)
    write_chain_table(work / "scan_chains.svh", chains, args.netlist[0])
    write_instance(work / "scan_dut.svh", top, set(args.clock), parse_holds(args.hold), args.netlist[0])

    results, passed, seconds = simulate(args.simulate, work / "sim.log", chains)

    lines = [f"scan shift {args.top}: {len(chains)} chains from {args.netlist[0]}",
             f"{'chain':<6} {'flops':>6} {'blocks':>6} {'inverters':>9} {'output':<12} "
             f"{'compared':>8} {'mismatches':>10}  through"]
    for chain in chains:
        compared, mismatches = results[chain.index][2:]
        through = " ".join(name if bit == chain.index else f"{name}[{bit}]" for name, bit, _ in chain.blocks)
        lines.append(f"{chain.index:<6} {chain.length:>6} {len(chain.blocks):>6} {chain.inverters:>9} "
                     f"{'inverted' if chain.inverted else 'as shifted':<12} {compared:>8} {mismatches:>10}  "
                     f"{through or '-'}")
    lines.append(f"trace {trace_seconds:.1f} s, simulation {seconds:.1f} s")
    lines += faults
    lines.append(f"scan shift {args.top}: {'PASS' if passed and not faults else 'FAIL'}")
    report = "\n".join(lines) + "\n"
    (work / "scan_shift.txt").write_text(report)
    print(report, end="")
    return 0 if passed and not faults else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", action="append", required=True,
                        help="Verilog netlist, the level's first, then those of its hardened blocks")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--chains", type=int, required=True, help="chains that the level must have")
    parser.add_argument("--clock", action="append", default=[], help="clock port, driven at 100 MHz")
    parser.add_argument("--hold", action="append", default=[], help="NAME=0 or NAME=1 held on an input port")
    parser.add_argument("--stitch-report", help="the stitching stage's chain report of this level")
    parser.add_argument("--cell-models", nargs="*", default=[], help="the kit's cell models")
    parser.add_argument("--models", nargs="*", default=[], help="memory models")
    parser.add_argument("--work", required=True, metavar="DIR", help="folder of the bench files, log and report")
    parser.add_argument("--simulate", required=True, metavar="COMMAND",
                        help="command that compiles and runs the bench")
    args = parser.parse_args()
    try:
        return run(args)
    except InputError as error:
        print(f"scan shift {args.top}: can't run, {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
