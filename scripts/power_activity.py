#!/usr/bin/env python3
# ==============================================================================
# power_activity.py  -  switching activity of one testbench run
# ==============================================================================
"""Runs one test of the testbench on the routed netlists twice: once whole,
which must pass and print its power window (window_start_ns and
window_end_ns), and once cut at the window's end with activity recorded from
its start. Writes TEST.saif, the same by cell pin as TEST.pins.saif, and
TEST.window into DIR. With --cells alone,
writes the cell models that the netlists need and runs nothing.

exit status: 0 activity written, 1 the run failed, 2 an input is missing,
a line can't be read, or the activity does not cover exactly the window."""

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import (InputError, pin_bits, plain, read_model_headers, read_netlist,  # noqa: E402
                        write_cell_models)

SIM_TIMEOUT_S = 3600
WINDOW   = re.compile(r"^FIGURE (window_start_ns|window_end_ns) ([0-9.]+)\s*$")
CLOSED   = re.compile(r"^power window closed at ([0-9.]+) ns\s*$")
FAILED   = re.compile(r"BENCH FAIL|\berror\b|\$fatal|assertion", re.I)
UNITS_PS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}


class RunError(Exception):
    pass


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
def simulate(command, log):
    started = time.monotonic()
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, shell=True, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=SIM_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise RunError(f"no result after {SIM_TIMEOUT_S} s, see {log}") from None
    lines = Path(log).read_text(errors="replace").splitlines()
    return result.returncode, lines, time.monotonic() - started


def read_window(lines, log):
    found = {}
    for line in lines:
        match = WINDOW.match(line)
        if match:
            if match.group(1) in found:
                raise InputError(f"{log}: {match.group(1)} is printed twice")
            found[match.group(1)] = float(match.group(2))
    for name in ("window_start_ns", "window_end_ns"):
        if name not in found:
            raise InputError(f"{log}: the run prints no {name}")
    if found["window_end_ns"] <= found["window_start_ns"]:
        raise InputError(f"{log}: the window ends at {found['window_end_ns']} ns, "
                         f"before it starts at {found['window_start_ns']} ns")
    return found["window_start_ns"], found["window_end_ns"]


# ------------------------------------------------------------------------------
# Activity file
# ------------------------------------------------------------------------------
HEADER = re.compile(r"^\((TIMESCALE|DURATION)\s+([^)]*)\)")
STATES = re.compile(r"\(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\)")


def read_activity(path):
    """Duration in ps and the share of net time at X."""
    timescale = duration = None
    known = unknown = nets = 0
    try:
        with open(path, errors="replace") as text:
            for line in text:
                header = HEADER.match(line)
                if header and header.group(1) == "TIMESCALE":
                    words = header.group(2).split()
                    if len(words) != 2 or words[1] not in UNITS_PS:
                        raise InputError(f"{path}: can't read the timescale '{header.group(2)}'")
                    timescale = float(words[0]) * UNITS_PS[words[1]]
                elif header:
                    duration = float(header.group(2))
                states = STATES.search(line)
                if states:
                    low, high, x = (int(value) for value in states.groups())
                    known += low + high
                    unknown += x
                    nets += 1
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None
    if timescale is None or duration is None:
        raise InputError(f"{path}: no TIMESCALE or DURATION")
    if not nets:
        raise InputError(f"{path}: no net has activity")
    return duration * timescale, unknown / (known + unknown), nets


# ------------------------------------------------------------------------------
# Activity by cell pin
# ------------------------------------------------------------------------------
# The simulator lists the nets of each module but leaves out the pins of many
# cells, and power takes activity from pins alone. Each cell pin therefore
# gets the entry of the net that the netlist connects to it.
ENTRY   = re.compile(r"^\((?P<name>(?:\\.|[^\s\\])+) (?P<states>\(T0 .*\))\)\s*$")
SPECIAL = re.compile(r"([^A-Za-z0-9_])")


class Scope:
    def __init__(self):
        self.nets = {}
        self.children = {}


def read_scopes(path):
    root = Scope()
    stack = [root]
    header = []
    with open(path, errors="replace") as text:
        for number, line in enumerate(text, 1):
            line = line.strip()
            if line.startswith("(INSTANCE "):
                name = plain(line.split(None, 1)[1])
                stack.append(stack[-1].children.setdefault(name, Scope()))
            elif line == "(NET":
                stack.append(None)
            elif line == ")":
                if len(stack) > 1:
                    stack.pop()
            elif stack[-1] is None and ENTRY.match(line):
                match = ENTRY.match(line)
                stack[-2].nets[plain(match.group("name"))] = match.group("states")
            elif len(stack) == 1 and line.startswith("("):
                header.append(line)
            else:
                raise InputError(f"{path}:{number}: can't read '{line[:80]}'")
    return root, header


def escaped(name):
    return SPECIAL.sub(r"\\\1", plain(name))


def write_pin_activity(path, root, header, modules, top, scope):
    node = root
    for name in scope.split("."):
        if name not in node.children:
            raise InputError(f"{path}: no scope {scope} in the activity")
        node = node.children[name]
    counts = {"pins": 0, "found": 0}
    lines = header + [f"(INSTANCE {escaped(name)}" for name in scope.split(".")]

    def visit(module, node):
        lines.append("(NET")
        lines.extend(f"({escaped(name)} {states})" for name, states in node.nets.items())
        lines.append(")")
        for instance in module.instances:
            name = plain(instance.name)
            if instance.master in modules:
                lines.append(f"(INSTANCE {escaped(name)}")
                visit(modules[instance.master], node.children.get(name, Scope()))
                lines.append(")")
                continue
            own = node.children.get(name, Scope()).nets
            entries = []
            for pin in instance.pins:
                for bit, net in zip(pin_bits(modules, instance, pin), instance.pins[pin]):
                    if net is None:
                        continue
                    counts["pins"] += 1
                    states = own.get(bit) or node.nets.get(plain(net))
                    if states:
                        counts["found"] += 1
                        entries.append(f"({escaped(bit)} {states})")
            if entries:
                lines.extend([f"(INSTANCE {escaped(name)}", "(NET", *entries, ")", ")"])

    visit(modules[top], node)
    lines += [")"] * (len(scope.split(".")) + 1)
    Path(path).write_text("\n".join(lines) + "\n")
    return counts["found"], counts["pins"]


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def run(args):
    if args.cells:
        modules = {}
        for path in args.netlist:
            modules.update(read_netlist(path))
        write_cell_models(Path(args.cells), modules, read_model_headers(args.cell_models + args.models))
        return 0

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for suffix in ("saif", "pins.saif", "window"):
        (work / f"{args.test}.{suffix}").unlink(missing_ok=True)

    code, lines, whole_s = simulate(f"{args.simulate} +test={args.test}", work / f"{args.test}.log")
    if code != 0 or not lines or lines[-1].strip() != "BENCH PASS":
        raise RunError(f"test {args.test} did not pass on the netlists (exit {code}), "
                       f"see {work / (args.test + '.log')}")
    start, end = read_window(lines, work / f"{args.test}.log")

    saif = work / f"{args.test}.saif"
    options = args.activity.format(saif=shlex.quote(str(saif)), scope=args.scope, from_ps=round(start * 1000))
    log = work / f"{args.test}.activity.log"
    code, lines, cut_s = simulate(f"{args.simulate} {options} +test={args.test} +window_end_ns={end:.3f}", log)
    closed = [float(match.group(1)) for match in map(CLOSED.match, lines) if match]
    if code != 0 or not closed or any(FAILED.search(line) for line in lines):
        raise RunError(f"the run cut at the window's end failed (exit {code}), see {log}")

    duration_ps, x_share, nets = read_activity(saif)
    window_ps = (end - start) * 1000
    if abs(duration_ps - window_ps) > 1.0 or abs(closed[0] - end) > 0.001:
        raise InputError(f"{saif}: activity covers {duration_ps:.0f} ps, the window {window_ps:.0f} ps")

    modules = {}
    for path in args.netlist:
        modules.update(read_netlist(path))
    if args.design not in modules:
        raise InputError(f"no module {args.design} in {', '.join(args.netlist) or 'the netlists'}")
    root, header = read_scopes(saif)
    found, pins = write_pin_activity(work / f"{args.test}.pins.saif", root, header, modules, args.design, args.scope)

    (work / f"{args.test}.window").write_text(
        f"test                   {args.test}\n"
        f"window_start_ns        {start:.3f}\n"
        f"window_end_ns          {end:.3f}\n"
        f"nets                   {nets}\n"
        f"pins                   {found} of {pins}\n"
        f"x_time_pct             {100 * x_share:.3f}\n"
        f"run_s                  {whole_s:.1f}\n"
        f"cut_run_s              {cut_s:.1f}\n")
    print(f"activity {args.test}: {start:.3f} to {end:.3f} ns, {nets} nets, {found} of {pins} cell pins, "
          f"{100 * x_share:.2f} % of net time at X, runs of {whole_s:.0f} s and {cut_s:.0f} s")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--test", help="the testbench's +test name")
    parser.add_argument("--simulate", metavar="COMMAND",
                        help="command that compiles and runs the testbench, without +test")
    parser.add_argument("--activity", metavar="OPTIONS",
                        help="simulator options that record activity, with {saif}, {scope} and {from_ps}")
    parser.add_argument("--scope", help="instance of the design in the testbench")
    parser.add_argument("--work", metavar="DIR")
    parser.add_argument("--cells", metavar="FILE", help="write the cell models here and stop")
    parser.add_argument("--design", default="mxu_cluster", help="module of the design under the scope")
    parser.add_argument("--netlist", action="append", default=[],
                        help="netlist of the design or of its blocks, whose cells get models and activity")
    parser.add_argument("--cell-models", nargs="*", default=[], help="the kit's cell models")
    parser.add_argument("--models", nargs="*", default=[], help="memory models")
    args = parser.parse_args()
    if not args.cells and None in (args.test, args.simulate, args.activity, args.scope, args.work):
        parser.error("a run needs --test, --simulate, --activity, --scope and --work")
    try:
        return run(args)
    except InputError as error:
        print(f"activity {args.test or args.cells}: can't run, {error}")
        return 2
    except RunError as error:
        print(f"activity {args.test}: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
