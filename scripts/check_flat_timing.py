#!/usr/bin/env python3
# ==============================================================================
# check_flat_timing.py  -  slack of the cluster timed flat with its tiles
# ==============================================================================
"""Usage: check_flat_timing.py SUMMARY ... [--modes func shift]

Reads the summary that flat_timing.tcl writes for each mode (setup WNS and
TNS at the slow corner, hold at the fast one, and their worst paths), prints
one table and fails on negative slack. A summary whose parasitics are
estimated or whose clocks are ideal is a trial, and the verdict says so.

exit status: 0 no negative slack, 1 negative slack, 2 a summary, mode or
figure is missing or a line can't be read."""

import argparse
import math
import re
import sys
from pathlib import Path

FIGURE = re.compile(r"^(?P<check>setup|hold) (?P<corner>[A-Z]{2}) (?P<kind>WNS|TNS)\s{2,}(?P<value>-?[0-9.]+) ps$")
PATH   = re.compile(r"^(?P<check>setup|hold) (?P<corner>[A-Z]{2}) path\s{2,}(?P<slack>-?[0-9.]+) ps  (?P<ends>\S.*)$")
SETTING = re.compile(r"^(?P<name>mode|clocks|parasitics|unannotated drivers)\s{2,}(?P<value>\S.*)$")


class InputError(Exception):
    pass


def read_summary(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None
    summary = {"figures": {}, "paths": []}
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        for pattern in (SETTING, FIGURE, PATH):
            match = pattern.match(line)
            if match:
                break
        else:
            raise InputError(f"{path}:{number}: can't read '{line}'")
        if pattern is SETTING:
            summary[match.group("name")] = match.group("value")
        elif pattern is FIGURE:
            key = (match.group("check"), match.group("corner"), match.group("kind"))
            summary["figures"][key] = float(match.group("value"))
        else:
            summary["paths"].append((match.group("check"), match.group("corner"),
                                     float(match.group("slack")), match.group("ends")))
    for name in ("mode", "clocks", "parasitics"):
        if name not in summary:
            raise InputError(f"{path}: no '{name}' line")
    checks = {key[:2] for key in summary["figures"]}
    if {check for check, _ in checks} != {"setup", "hold"}:
        raise InputError(f"{path}: setup and hold figures are both needed")
    for check, corner in checks:
        for kind in ("WNS", "TNS"):
            if (check, corner, kind) not in summary["figures"]:
                raise InputError(f"{path}: no {check} {corner} {kind}")
    return summary


def met(worst, total):
    """A slack rounded to -0.0, or any negative total, is a miss."""
    return worst >= 0 and math.copysign(1.0, worst) > 0 and total >= 0 and math.copysign(1.0, total) > 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("summaries", nargs="+")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    args = parser.parse_args()

    try:
        summaries = {}
        for path in args.summaries:
            summary = read_summary(path)
            if summary["mode"] in summaries:
                raise InputError(f"mode {summary['mode']} is in two summaries")
            summaries[summary["mode"]] = summary
        missing = [mode for mode in args.modes if mode not in summaries]
        if missing:
            raise InputError(f"no summary of mode {', '.join(missing)}")
    except InputError as error:
        print(f"flat timing: can't run, {error}")
        return 2

    trial = [f"{mode}: {summary['parasitics']}, clocks {summary['clocks']}"
             for mode, summary in summaries.items()
             if "estimated" in summary["parasitics"] or summary["clocks"] != "propagated"]

    print(f"{'mode':<7} {'check':<6} {'corner':<7} {'WNS ps':>10} {'TNS ps':>12}")
    failed = 0
    for mode in args.modes:
        summary = summaries[mode]
        worst = [(check, corner, value) for (check, corner, kind), value in summary["figures"].items()
                 if kind == "WNS"]
        for check, corner, value in sorted(worst, key=lambda row: (row[0] != "setup", row[1])):
            total = summary["figures"][(check, corner, "TNS")]
            verdict = "PASS" if met(value, total) else "FAIL"
            failed += verdict == "FAIL"
            print(f"{mode:<7} {check:<6} {corner:<7} {value:>10.2f} {total:>12.2f}  {verdict}")

    drivers = [f"{mode} {summaries[mode]['unannotated drivers']}" for mode in args.modes
               if "unannotated drivers" in summaries[mode]]
    if drivers:
        print(f"drivers without parasitics, unloaded outputs included: {', '.join(drivers)}")
    print("worst paths")
    for mode in args.modes:
        for check, corner, slack, ends in summaries[mode]["paths"]:
            print(f"  {mode:<6} {check:<6} {corner:<3} {slack:>9.2f} ps  {ends}")

    verdict = "FAIL" if failed else "PASS"
    if trial:
        print("TRIAL, not the routed cluster: " + "; ".join(trial))
        print(f"flat timing: TRIAL {verdict}")
    else:
        print(f"flat timing: {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
