#!/usr/bin/env python3
# ==============================================================================
# check_ir_sum.py  -  static drop of tile and cluster added per rail
# ==============================================================================
"""Usage: check_ir_sum.py TILE_REPORT CLUSTER_REPORT [--scale 1.25] [--limit 3.0]

Reads the static drop of each rail from the sign-off reports (report.json)
of the tile and of the cluster, adds the two levels, since the cluster's
grid feeds the tile's pins, and scales the sum from the full-load power of
the workload run to the specification's 1.25 times full load. A static drop
is linear in the current, so the scale applies to the sum as it stands.

exit status: 0 every rail within the limit, 1 a rail over it, 2 a report,
rail or figure is missing or can't be read."""

import argparse
import json
import re
import sys
from pathlib import Path

DROP = re.compile(r"^\s*(?P<pct>[0-9]+(?:\.[0-9]+)?(?:[eE]-?[0-9]+)?) %")


class InputError(Exception):
    pass


def read_drops(path, rails, workload):
    try:
        report = json.loads(Path(path).read_text())
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: not JSON ({error.msg}, line {error.lineno})") from None

    checks = report.get("checks")
    if not isinstance(checks, dict):
        raise InputError(f"{path}: no checks")
    for name in ("ir", "power"):
        if not isinstance(checks.get(name), dict) or not isinstance(checks[name].get("items"), list):
            raise InputError(f"{path}: no {name} check with items")

    # The drop is taken at the power of the workload run, which must be the
    # full-load one for the scale to hold.
    totals = [item.get("text", "") for item in checks["power"]["items"] if item.get("name") == "total"]
    if not totals or f"on the run {workload}," not in totals[0]:
        raise InputError(f"{path}: the power check names no run {workload}")

    items = {item.get("name"): item for item in checks["ir"]["items"]}
    drops = {}
    for rail in rails:
        item = items.get(f"drop/{rail}")
        if item is None:
            raise InputError(f"{path}: no item drop/{rail}")
        match = DROP.match(str(item.get("text", "")))
        if not match:
            raise InputError(f"{path}: can't read drop/{rail} '{item.get('text')}'")
        drops[rail] = float(match.group("pct"))
    return report.get("name", path), drops


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("tile_report")
    parser.add_argument("cluster_report")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--scale", type=float, default=1.25, help="power over the workload's full load")
    parser.add_argument("--limit", type=float, default=3.0, help="drop limit per rail, percent of the supply")
    parser.add_argument("--workload", default="test=workload", help="the run that gave the drop's power")
    args = parser.parse_args()

    try:
        tile_name, tile = read_drops(args.tile_report, args.rails, args.workload)
        cluster_name, cluster = read_drops(args.cluster_report, args.rails, args.workload)
    except InputError as error:
        print(f"ir sum: can't run, {error}")
        return 2

    print(f"{'rail':<5} {tile_name + ' %':>14} {cluster_name + ' %':>16} {'sum %':>8} "
          f"{f'at {args.scale:g}x %':>10} {'limit %':>8}")
    failed = 0
    for rail in args.rails:
        total = tile[rail] + cluster[rail]
        scaled = args.scale * total
        verdict = "PASS" if scaled <= args.limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"{rail:<5} {tile[rail]:>14.3f} {cluster[rail]:>16.3f} {total:>8.3f} {scaled:>10.3f} "
              f"{args.limit:>8.2f}  {verdict}")
    print(f"ir sum: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
