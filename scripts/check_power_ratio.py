#!/usr/bin/env python3
# ==============================================================================
# check_power_ratio.py  -  idle and masked standard-cell power against full load
# ==============================================================================
"""Usage: check_power_ratio.py DIR [--full workload] [--limit idle=15 masked=62]
                            [--trial TEXT]

Reads, for each run, TEST.window (its power window) and TEST.power.json and
TEST.unannotated.txt (the router's power report and activity annotation over
that window) from DIR. Standard-cell power is the total without macros and
pads, so the memories are left out. Each run's power is its mean over its
own window, and each limit is a percentage of the full-load run's.

exit status: 0 every ratio within its limit, 1 a ratio over it, 2 a file,
group or figure is missing, a line can't be read, or fewer than 95% of the
pins have activity."""

import argparse
import json
import re
import sys
from pathlib import Path

ANNOTATED_MIN_PCT = 95.0
WINDOW = re.compile(r"^(?P<name>[a-z_]+)\s+(?P<value>\S.*)$")
COUNT  = re.compile(r"^(?P<name>saif|unannotated)\s+(?P<count>\d+)$")


class InputError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None


def read_window(path):
    fields = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip():
            continue
        match = WINDOW.match(line)
        if not match:
            raise InputError(f"{path}:{number}: can't read '{line}'")
        fields[match.group("name")] = match.group("value")
    try:
        start = float(fields["window_start_ns"])
        end = float(fields["window_end_ns"])
    except (KeyError, ValueError):
        raise InputError(f"{path}: no window_start_ns and window_end_ns") from None
    if end <= start:
        raise InputError(f"{path}: the window ends before it starts")
    return start, end


def read_power(path):
    try:
        groups = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: not JSON ({error.msg}, line {error.lineno})") from None
    watts = {}
    for group in ("Total", "Macro", "Pad"):
        try:
            watts[group] = float(groups[group]["total"])
        except (KeyError, TypeError, ValueError):
            raise InputError(f"{path}: no total of group {group}") from None
    return 1000 * (watts["Total"] - watts["Macro"] - watts["Pad"]), 1000 * watts["Macro"]


def read_annotation(path):
    counts = {}
    for line in read_text(path).splitlines():
        match = COUNT.match(line.strip())
        if match:
            counts[match.group("name")] = int(match.group("count"))
    if set(counts) != {"saif", "unannotated"}:
        raise InputError(f"{path}: no count of annotated and unannotated pins")
    pins = counts["saif"] + counts["unannotated"]
    if not pins:
        raise InputError(f"{path}: no pin is counted")
    return 100.0 * counts["saif"] / pins


def parse_limits(items):
    limits = {}
    for item in items:
        name, _, value = item.partition("=")
        try:
            limits[name] = float(value)
        except ValueError:
            raise SystemExit(f"--limit wants NAME=PERCENT, not '{item}'") from None
    return limits


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("dir")
    parser.add_argument("--full", default="workload", help="the full-load run")
    parser.add_argument("--limit", nargs="+", default=["idle=15", "masked=62"], metavar="TEST=PERCENT")
    parser.add_argument("--trial", metavar="TEXT", help="inputs that make the result a trial only")
    args = parser.parse_args()
    limits = parse_limits(args.limit)

    runs = {}
    try:
        for test in [args.full] + list(limits):
            base = Path(args.dir) / test
            start, end = read_window(f"{base}.window")
            cells, macros = read_power(f"{base}.power.json")
            annotated = read_annotation(f"{base}.unannotated.txt")
            if annotated < ANNOTATED_MIN_PCT:
                raise InputError(f"{test}: {annotated:.1f} % of the pins have activity, "
                                 f"at least {ANNOTATED_MIN_PCT:g} % are needed")
            runs[test] = (start, end, cells, macros, annotated)
    except InputError as error:
        print(f"power ratio: can't run, {error}")
        return 2

    full = runs[args.full][2]
    if full <= 0:
        print(f"power ratio: can't run, the full-load run {args.full} has no standard-cell power")
        return 2

    print(f"{'run':<10} {'window ns':>21} {'cells mW':>10} {'macros mW':>10} {'annotated':>10} "
          f"{'of full':>8} {'limit':>7}")
    failed = 0
    for test, (start, end, cells, macros, annotated) in runs.items():
        ratio = 100 * cells / full
        limit = limits.get(test)
        verdict = "" if limit is None else ("PASS" if ratio <= limit else "FAIL")
        failed += verdict == "FAIL"
        print(f"{test:<10} {start:>10.1f} {end:>10.1f} {cells:>10.3f} {macros:>10.3f} {annotated:>9.1f}% "
              f"{ratio:>7.1f}% {'' if limit is None else f'{limit:g}%':>7}  {verdict}")

    verdict = "FAIL" if failed else "PASS"
    if args.trial:
        print(f"TRIAL, not the routed cluster: {args.trial}")
        print(f"power ratio: TRIAL {verdict}")
    else:
        print(f"power ratio: {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
