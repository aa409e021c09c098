#!/usr/bin/env python3
# ==============================================================================
# check_liberty_model.py  -  cluster Liberty view against flat timing
# ==============================================================================
"""Usage: check_liberty_model.py measure --corner C --sdc SDC --load TCL --out FILE --timer COMMAND
                                      [--load-ff 5] [--slew-ps 0]
       check_liberty_model.py compare --model C=LIB ... --flat C=FIGURES ... [--corners SS TT FF]
                                      [--tolerance 5] [--late-derate 1] [--early-derate 1]

measure times the cluster flat at one corner, with the netlists, libraries
and parasitics that the FLAT_* variables of the load script name, and writes
each port's figures: setup and hold against its clock with the input arriving
at the clock edge, and the latest and earliest clock-to-output time with the
output's load. The constraints give the clocks, case analysis, derates and
loads. Their port delays and uncertainty are replaced, since the view holds
neither.

compare reads the Liberty view and the figures of each corner, and compares
each port's figure of every check and clock with its own flat figure. It
fails where a port differs by more than the tolerance in ps, or where a port
has figures on one side only. The report gives one row for each group of
ports (the name up to its first underscore), check, clock and corner, with
the port that differs most and the group's count of failing ports. The
view's tables are read at the clock and input transition that the figures
were measured at. Its delay tables are read at that load plus the output
pin's own capacitance, which holds the cluster's wire to the pin and which a
timer adds to the load on the net. Its clock-to-output arcs are scaled by
the late and early cell derates that the die's timing applies to them (the
flat run has the same derates); its setup and hold arcs already hold the
derated paths and are read as written.

exit status: 0 every port agrees, 1 a port differs or has figures on one
side only, 2 a corner, file or figure is missing, a line can't be read or
the timer fails."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path


class InputError(Exception):
    pass


# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------
# Every data input gets a zero input delay on one clock at a time, every
# output a zero output delay, so that a setup slack is the period less the
# model's setup figure and a hold slack the negative of its hold figure. An
# output's late arrival is the period less its setup slack, its early one the
# hold slack. Paths between the clocks, and from an input straight to an
# output, are left out: the view has no arcs for them.
MEASURE_TCL = r"""
source $::env(MODEL_LOAD)
set corner $::env(FLAT_CORNERS)

set ::clock_tree_built 0
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set inputs  [lmap port [get_ports -quiet [all_inputs]] {
    if {[get_full_name $port] in $clock_ports} continue
    set port
}]
set outputs [all_outputs]
set load    $::env(MODEL_LOAD_FF)
set slew    $::env(MODEL_SLEW_PS)
set_load $load $outputs
set_input_transition $slew [all_inputs]
read_parasitics

set figures [open $::env(MODEL_OUT).tmp w]
puts $figures "corner $corner"
puts $figures "load_ff $load"
puts $figures "slew_ps $slew"

proc worst_path {args} {
    set paths [find_timing_paths {*}$args -group_path_count 50 -endpoint_path_count 2 -sort_by_slack]
    foreach path $paths {
        if {[llength [get_property $path startpoint_clock]] == 0} continue
        if {[get_name [get_property $path startpoint_clock]] ne $::clock_name} continue
        if {[get_name [get_property $path endpoint_clock]] ne $::clock_name} continue
        set start [get_full_name [get_property $path startpoint]]
        set end   [get_full_name [get_property $path endpoint]]
        if {[string first / $start] < 0 && [string first / $end] < 0} continue
        return [get_property $path slack]
    }
    return ""
}

foreach clock [all_clocks] {
    set ::clock_name [get_name $clock]
    set period [get_property $clock period]
    unset_input_delay $inputs
    unset_output_delay $outputs
    set_input_delay  0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs

    foreach port $inputs {
        set name [get_full_name $port]
        set slack [worst_path -from $port -path_delay max]
        if {$slack ne ""} { puts $figures [format "setup %s %s %.2f" $name $::clock_name [expr {$period - $slack}]] }
        set slack [worst_path -from $port -path_delay min]
        if {$slack ne ""} { puts $figures [format "hold %s %s %.2f" $name $::clock_name [expr {-$slack}]] }
    }
    foreach port $outputs {
        set name [get_full_name $port]
        set slack [worst_path -from $clock -to $port -path_delay max]
        if {$slack ne ""} { puts $figures [format "late_output %s %s %.2f" $name $::clock_name [expr {$period - $slack}]] }
        set slack [worst_path -from $clock -to $port -path_delay min]
        if {$slack ne ""} { puts $figures [format "early_output %s %s %.2f" $name $::clock_name $slack] }
    }
}
close $figures
file rename -force $::env(MODEL_OUT).tmp $::env(MODEL_OUT)
"""


def measure(args):
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    script = out.with_suffix(".tcl")
    script.write_text(MEASURE_TCL)
    environment = dict(os.environ, MODEL_LOAD=args.load, MODEL_SDC=args.sdc, MODEL_OUT=str(out),
                       MODEL_LOAD_FF=str(args.load_ff), MODEL_SLEW_PS=str(args.slew_ps))
    if environment.get("FLAT_CORNERS") != args.corner:
        print(f"liberty model: can't run, FLAT_CORNERS is '{environment.get('FLAT_CORNERS')}', not {args.corner}")
        return 2
    out.unlink(missing_ok=True)
    result = subprocess.run(shlex.split(args.timer) + [str(script)], env=environment)
    if result.returncode != 0 or not out.exists():
        print(f"liberty model: can't run, the timer ended with {result.returncode} and no {out}")
        return 2
    return 0


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
TOKEN = re.compile(r'\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+|\\\n', re.S)


def tokenize(path, text):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise InputError(f"{path}:{line}: can't read '{text[position:].splitlines()[0][:60]}'")
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append((token, line))
        line += token.count("\n")
        position = match.end()
    return tokens


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None
    tokens = tokenize(path, text)
    position = 0

    def expect(value):
        nonlocal position
        if position >= len(tokens) or tokens[position][0] != value:
            found, line = tokens[position] if position < len(tokens) else ("end of file", "end")
            raise InputError(f"{path}:{line}: can't read '{found}', '{value}' expected")
        position += 1

    def word():
        nonlocal position
        if position >= len(tokens) or tokens[position][0] in "(){}:;,":
            found, line = tokens[position] if position < len(tokens) else ("end of file", "end")
            raise InputError(f"{path}:{line}: can't read '{found}'")
        position += 1
        return tokens[position - 1][0].strip('"')

    def statements(group):
        nonlocal position
        while position < len(tokens) and tokens[position][0] != "}":
            name = word()
            if position < len(tokens) and tokens[position][0] == ":":
                position += 1
                group.attributes[name] = word()
                expect(";")
                continue
            expect("(")
            args = []
            while tokens[position][0] != ")":
                args.append(word())
                if tokens[position][0] == ",":
                    position += 1
            expect(")")
            if position < len(tokens) and tokens[position][0] == "{":
                position += 1
                child = Group(name, args)
                statements(child)
                expect("}")
                group.groups.append(child)
            else:
                expect(";")
                group.complex[name] = args

    top = Group("file", [])
    statements(top)
    if position != len(tokens):
        raise InputError(f"{path}:{tokens[position][1]}: can't read '{tokens[position][0]}'")
    libraries = top.children("library")
    if len(libraries) != 1 or top.attributes or top.complex:
        raise InputError(f"{path}: one library group expected")
    return libraries[0]


def numbers(path, values):
    try:
        return [float(value) for value in ",".join(values).replace(" ", "").split(",") if value]
    except ValueError:
        raise InputError(f"{path}: can't read the numbers '{','.join(values)[:60]}'") from None


def interpolate(axis, values, point):
    """Linear between the two nearest points, or beyond the ends along the end segment."""
    if len(axis) == 1:
        return values[0]
    upper = next((index for index, value in enumerate(axis) if value >= point), len(axis) - 1)
    upper = min(max(upper, 1), len(axis) - 1)
    lower = upper - 1
    share = (point - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + share * (values[upper] - values[lower])


def table_value(path, library, table, point):
    templates = {group.args[0]: group for group in library.children("lu_table_template")}
    if table.args and table.args[0] == "scalar":
        return numbers(path, table.complex["values"])[0]
    if not table.args or table.args[0] not in templates:
        raise InputError(f"{path}: table {table.kind} names no known template")
    template = templates[table.args[0]]
    axes = []
    for index in (1, 2):
        variable = template.attributes.get(f"variable_{index}")
        if variable is None:
            continue
        if variable not in point:
            raise InputError(f"{path}: table variable {variable} is not one this check reads")
        indices = table.complex.get(f"index_{index}", template.complex.get(f"index_{index}"))
        if indices is None:
            raise InputError(f"{path}: template {template.args[0]} has no index_{index}")
        axes.append((numbers(path, indices), point[variable]))
    values = numbers(path, table.complex.get("values", []))
    if len(axes) == 1:
        rows = [values]
    elif len(axes) == 2:
        width = len(axes[1][0])
        if len(values) != len(axes[0][0]) * width:
            raise InputError(f"{path}: table {table.kind} has {len(values)} values for its indices")
        rows = [values[row * width:(row + 1) * width] for row in range(len(axes[0][0]))]
    else:
        raise InputError(f"{path}: table {table.kind} has no variables")
    if len(axes) == 1:
        if len(values) != len(axes[0][0]):
            raise InputError(f"{path}: table {table.kind} has {len(values)} values for its index")
        return interpolate(axes[0][0], values, axes[0][1])
    column = [interpolate(axes[1][0], row, axes[1][1]) for row in rows]
    return interpolate(axes[0][0], column, axes[0][1])


# A timer adds a driving pin's own capacitance to the load on its net, the
# transition's own figure where the view gives one.
def pin_capacitance(path, pin, table_kind):
    edge = "rise_capacitance" if table_kind == "cell_rise" else "fall_capacitance"
    value = pin.attributes.get(edge, pin.attributes.get("capacitance", "0"))
    try:
        return float(value)
    except ValueError:
        raise InputError(f"{path}: pin {pin.args[0]} has the capacitance '{value}'") from None


CHECKS = {"setup_rising": "setup", "setup_falling": "setup", "recovery_rising": "setup", "recovery_falling": "setup",
          "hold_rising": "hold", "hold_falling": "hold", "removal_rising": "hold", "removal_falling": "hold"}


def model_figures(path, slew, load):
    library = parse_liberty(path)
    cells = library.children("cell")
    if len(cells) != 1:
        raise InputError(f"{path}: one cell expected, found {len(cells)}")
    constraint_point = {"related_pin_transition": slew, "constrained_pin_transition": slew}
    pins = cells[0].children("pin") + [pin for bus in cells[0].children("bus") for pin in bus.children("pin")]
    figures = {}
    for pin in pins:
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin", "")
            if kind in CHECKS:
                tables = [table for table in timing.groups if table.kind in ("rise_constraint", "fall_constraint")]
                check = CHECKS[kind]
                value = max(table_value(path, library, table, constraint_point) for table in tables) if tables else None
            elif kind == "rising_edge":
                tables = [table for table in timing.groups if table.kind in ("cell_rise", "cell_fall")]
                values = [table_value(path, library, table, {"input_net_transition": slew,
                                                             "total_output_net_capacitance":
                                                             load + pin_capacitance(path, pin, table.kind)})
                          for table in tables]
                if "sdf_cond" in timing.attributes:
                    check, value = "early_output", min(values) if values else None
                else:
                    check, value = "late_output", max(values) if values else None
            elif kind in ("combinational", "falling_edge") or kind.startswith(("setup_", "hold_")):
                raise InputError(f"{path}: pin {pin.args[0]} has a {kind} arc, which this check doesn't judge")
            else:
                continue
            if value is None:
                raise InputError(f"{path}: pin {pin.args[0]} has a {kind} arc without tables")
            key = (check, pin.args[0], clock)
            if key in figures:
                value = min(figures[key], value) if check == "early_output" else max(figures[key], value)
            figures[key] = value
    if not figures:
        raise InputError(f"{path}: no timing arcs")
    return figures


# ------------------------------------------------------------------------------
# Flat figures
# ------------------------------------------------------------------------------
FIGURE  = re.compile(r"^(?P<check>setup|hold|late_output|early_output) (?P<port>\S+) (?P<clock>\S+) (?P<value>-?[0-9.]+)$")
SETTING = re.compile(r"^(?P<name>corner|load_ff|slew_ps) (?P<value>\S+)$")


def flat_figures(path, corner):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None
    settings = {}
    figures = {}
    for number, line in enumerate(lines, 1):
        match = SETTING.match(line) or FIGURE.match(line)
        if not match:
            raise InputError(f"{path}:{number}: can't read '{line}'")
        if "name" in match.groupdict():
            settings[match.group("name")] = match.group("value")
        else:
            key = (match.group("check"), match.group("port"), match.group("clock"))
            if key in figures:
                raise InputError(f"{path}:{number}: a second {key[0]} figure of {key[1]} on {key[2]}")
            figures[key] = float(match.group("value"))
    for name in ("corner", "load_ff", "slew_ps"):
        if name not in settings:
            raise InputError(f"{path}: no '{name}' line")
    if settings["corner"] != corner:
        raise InputError(f"{path}: figures of corner {settings['corner']}, not {corner}")
    if not figures:
        raise InputError(f"{path}: no figures")
    try:
        return figures, float(settings["slew_ps"]), float(settings["load_ff"])
    except ValueError:
        raise InputError(f"{path}: slew or load is not a number") from None


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
def port_group(port):
    return re.sub(r"\[\d+\]$", "", port).split("_")[0]


def port_rows(corner, model, flat, tolerance):
    rows = {}
    for key in sorted(set(model) | set(flat), key=lambda key: key[1]):
        check, port, clock = key
        view, measured = model.get(key), flat.get(key)
        difference = None if view is None or measured is None else view - measured
        failing = difference is None or abs(difference) > tolerance
        rows.setdefault((port_group(port), check, clock, corner), []).append(
            (port, view, measured, difference, failing))
    return rows


# A port with figures on one side only ranks above any difference.
def worst_port(ports):
    return max(ports, key=lambda entry: float("inf") if entry[3] is None else abs(entry[3]))


def pairs(entries, option):
    result = {}
    for entry in entries:
        corner, separator, path = entry.partition("=")
        if not separator or not corner or not path:
            raise InputError(f"{option} takes CORNER=FILE, not '{entry}'")
        if corner in result:
            raise InputError(f"{option} names corner {corner} twice")
        result[corner] = path
    return result


def compare(args):
    try:
        models = pairs(args.model, "--model")
        flats = pairs(args.flat, "--flat")
        missing = [corner for corner in args.corners if corner not in models or corner not in flats]
        if missing:
            raise InputError(f"no view or no flat figures of corner {', '.join(missing)}")
        rows = {}
        for corner in args.corners:
            flat, slew, load = flat_figures(flats[corner], corner)
            model = model_figures(models[corner], slew, load)
            for key in model:
                model[key] *= {"late_output": args.late_derate, "early_output": args.early_derate}.get(key[0], 1.0)
            rows.update(port_rows(corner, model, flat, args.tolerance))
    except InputError as error:
        print(f"liberty model: can't run, {error}")
        return 2

    order = {"setup": 0, "hold": 1, "late_output": 2, "early_output": 3}
    keys = sorted(rows, key=lambda key: (key[0], order[key[1]], key[2], args.corners.index(key[3])))
    print(f"{'group':<6} {'check':<13} {'clock':<8} {'corner':<6} {'worst port':<15} {'view ps':>9} {'flat ps':>9} "
          f"{'diff ps':>8}  {'verdict':<7} {'failing':>10}")
    ports = set()
    failing_ports = set()
    for group, check, clock, corner in keys:
        entries = rows[(group, check, clock, corner)]
        ports.update(entry[0] for entry in entries)
        failing_ports.update(entry[0] for entry in entries if entry[4])
        port, view, measured, difference, failing = worst_port(entries)
        shown = [f"{value:>9.1f}" if value is not None else f"{'-':>9}" for value in (view, measured)]
        shown.append(f"{difference:>8.1f}" if difference is not None else f"{'-':>8}")
        count = f"{sum(entry[4] for entry in entries)} of {len(entries)}"
        note = "" if difference is not None else ("  view only" if measured is None else "  flat timing only")
        print(f"{group:<6} {check:<13} {clock:<8} {corner:<6} {port:<15} {' '.join(shown)}  "
              f"{'FAIL' if failing else 'PASS':<7} {count:>10}{note}")
    print(f"tolerance {args.tolerance:g} ps; corners {' '.join(args.corners)}; "
          f"view clock-to-output derated {args.late_derate:g} late, {args.early_derate:g} early")
    verdict = "FAIL" if failing_ports else "PASS"
    print(f"liberty model: {verdict} ({len(failing_ports)} of {len(ports)} ports failing)")
    return 1 if failing_ports else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)

    measuring = commands.add_parser("measure")
    measuring.add_argument("--corner", required=True)
    measuring.add_argument("--sdc", required=True)
    measuring.add_argument("--load", required=True, help="Tcl script that loads the flat design")
    measuring.add_argument("--out", required=True)
    measuring.add_argument("--timer", required=True, help="command that runs a Tcl script")
    measuring.add_argument("--load-ff", type=float, default=5.0)
    measuring.add_argument("--slew-ps", type=float, default=0.0)

    comparing = commands.add_parser("compare")
    comparing.add_argument("--model", action="append", default=[], help="CORNER=LIBERTY")
    comparing.add_argument("--flat", action="append", default=[], help="CORNER=FIGURES")
    comparing.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    comparing.add_argument("--tolerance", type=float, default=5.0)
    comparing.add_argument("--late-derate", type=float, default=1.0)
    comparing.add_argument("--early-derate", type=float, default=1.0)

    args = parser.parse_args()
    return measure(args) if args.command == "measure" else compare(args)


if __name__ == "__main__":
    sys.exit(main())
