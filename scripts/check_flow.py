#!/usr/bin/env python3
# =============================================================================
# check_flow.py  -  judge a flow stage's summary against the pending list
# =============================================================================
"""Usage: check_flow.py LEVEL SUMMARY [--pending FILE] [--require NAME ...]
                     [--before-clock-tree]

Reads the summary that a layout stage writes (one 'name  value unit' line per
figure) and fails on every figure outside its bound unless signoff/pending
holds the row LEVEL_flow_KEY. The bounds are the specification's where it
sets one (SLVT at most 32% of the cells) and zero or positive slack and
counts otherwise. Exit 1 on a failure, 2 when the summary or a
required figure is missing or a line can't be read."""

import argparse
import math
import re
import sys
from pathlib import Path

# Figures and their bounds: (summary name, pending key, test). A slack printed
# as -0.0 is a small negative one rounded, and fails like any other.
BOUNDS = [
    ("setup WNS",               "setup",        lambda v: v >= 0.0 and math.copysign(1.0, v) > 0),
    ("hold WNS",                "hold",         lambda v: v >= 0.0 and math.copysign(1.0, v) > 0),
    ("unconstrained endpoints", "unconstrained", lambda v: v == 0),
    ("unplaced instances",      "placement",    lambda v: v == 0),
    ("placement violations",    "placement",    lambda v: v == 0),
    ("unconnected supply pins", "supply",       lambda v: v == 0),
    ("overflow",                "overflow",     lambda v: v == 0),
    ("unrouted nets",           "unrouted",     lambda v: v == 0),
    ("router violations",       "drc",          lambda v: v == 0),
    ("SLVT share",              "slvt",         lambda v: v <= 32.0),
]

# The share of SLVT cells is read from the flavor line's percentage
SLVT = re.compile(r"^flavor SL\s+\d+\s+\((?P<share>[0-9.]+) %\)")

# A corner between the check and the figure ('setup SS WNS') is dropped;
# the worst over the corners counts.
CORNER = re.compile(r"^((?:setup|hold)) [A-Z]{2} (?=[WT]NS)")

LINE = re.compile(r"^(?P<name>[A-Za-z][A-Za-z ,]*?)\s{2,}(?P<value>-?[0-9.]+)(?:\s.*)?$")


def read_pending(path):
    keys = set()
    if path and Path(path).exists():
        for line in Path(path).read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def read_summary(path):
    figures = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        slvt = SLVT.match(line)
        if slvt:
            figures["SLVT share"] = float(slvt.group("share"))
        match = LINE.match(line)
        if not match:
            raise ValueError(f"{path}:{number}: can't read '{line}'")
        name = match.group("name").strip()
        name = CORNER.sub(r"\1 ", name)
        value = float(match.group("value"))
        figures[name] = min(value, figures.get(name, value))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level")
    parser.add_argument("summary")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--require", nargs="*", default=["setup WNS"])
    parser.add_argument("--before-clock-tree", action="store_true",
                        help="hold is not judged, since clocks are still ideal")
    args = parser.parse_args()

    try:
        figures = read_summary(args.summary)
    except (OSError, ValueError) as error:
        print(f"ERROR {error}")
        return 2

    missing = [name for name in args.require if name not in figures]
    if missing:
        print(f"ERROR {args.summary}: no figure {', '.join(missing)}")
        return 2

    pending = read_pending(args.pending)
    passed = failed = 0
    for name, key, test in BOUNDS:
        if name not in figures:
            continue
        if key == "hold" and args.before_clock_tree:
            print(f"SKIP  {name:<24} {figures[name]:g}  (ideal clocks before the tree)")
            continue
        value = figures[name]
        row = f"{args.level}_flow_{key}"
        if test(value):
            print(f"PASS  {name:<24} {value:g}")
            passed += 1
        elif row in pending:
            print(f"OPEN  {name:<24} {value:g}  (pending: {row})")
            passed += 1
        else:
            print(f"FAIL  {name:<24} {value:g}  (no pending row {row})")
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
