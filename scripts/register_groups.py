#!/usr/bin/env python3
"""Power of each register group at the peak workload, with the share of cycles
in which the group is clocked and in which its bits change. Reads sign-off's
per-instance power table and the pin activity that it was computed with.
Usage: register_groups.py INSTANCES.TSV ACTIVITY.TCL --period-ns P [--units RE]"""
import argparse
import csv
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from count_classes import CLASS_RULES, UNIT_RULES

FLOP = re.compile(r"sg13g2_s?dfrbpq?_\d+")
GATE = re.compile(r"sg13g2_slgcp_1")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
INDEX = re.compile(r"\[\d+\]")
LANE = re.compile(r"^g_lane\[\d\]\.u_lane\.")


def unit_of(name):
    for label, rule in UNIT_RULES:
        if rule.match(name):
            return label
    return "no unit"


def group_of(name):
    # the register's name without bit, stage or entry indexes, the four lanes as one
    base = name.split("$")[0]
    base = LANE.sub("lanes.", base)
    return INDEX.sub("", base)


def read_activity(path):
    # the table of set lines, then the loop that applies it; a set line after
    # the loop, or a line in the table that is not one, stops the script
    densities = {}
    setter = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            match = ACTIVITY.match(line)
            if match and not setter:
                pin = match.group(1).replace("\\", "")
                densities[pin] = float(match.group(2))
            elif setter or line.startswith("foreach "):
                if line.startswith('set "::so::activity('):
                    sys.exit(f"{path}:{number}: activity after the table: {line[:80]}")
                setter += 1
            else:
                sys.exit(f"{path}:{number}: line not understood: {line[:80]}")
    if not densities:
        sys.exit(f"no activity in {path}")
    return densities


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances")
    parser.add_argument("activity")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--units", default=r"lane \d|inverse FFT",
                        help="units whose registers are listed by group")
    args = parser.parse_args()

    frequency = 1e9 / args.period_ns
    densities = read_activity(args.activity)
    listed = re.compile(args.units)

    groups = defaultdict(lambda: {"flops": 0, "watts": 0.0, "clocked": 0.0, "changed": 0.0, "unit": ""})
    missing = []
    with open(args.instances) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            name = row["instance"].replace("\\", "")
            cell = row["cell"]
            if not (FLOP.fullmatch(cell) or GATE.fullmatch(cell)):
                continue
            unit = unit_of(name)
            if not listed.fullmatch(unit):
                continue
            group = groups[group_of(name) + (" (clock gate)" if GATE.fullmatch(cell) else "")]
            group["unit"] = "lanes" if unit.startswith("lane") else unit
            group["flops"] += 1
            group["watts"] += float(row["total_w"])
            clock = densities.get(f"{name}.CLK")
            output = densities.get(f"{name}.GCLK" if GATE.fullmatch(cell) else f"{name}.Q")
            if output is None:
                output = densities.get(f"{name}.Q_N")
            if clock is None or output is None:
                missing.append(name)
                continue
            group["clocked"] += clock / (2 * frequency)
            group["changed"] += output / (2 * frequency if GATE.fullmatch(cell) else frequency)
    if missing:
        sys.exit(f"no activity for {len(missing)} registers, first {missing[0]}")
    if not groups:
        sys.exit(f"no registers of units matching '{args.units}' in {args.instances}")

    total = sum(group["watts"] for group in groups.values())
    print(f"{'unit':<12} {'register group':<44} {'bits':>5} {'mW':>7} {'clocked':>8} {'changes':>8}")
    for name, group in sorted(groups.items(), key=lambda item: (item[1]["unit"], -item[1]["watts"])):
        count = group["flops"]
        print(f"{group['unit']:<12} {name:<44} {count:5d} {group['watts'] * 1e3:7.3f} "
              f"{100 * group['clocked'] / count:7.1f}% {100 * group['changed'] / count:7.1f}%")
    print(f"{'total':<12} {'':<44} {sum(g['flops'] for g in groups.values()):5d} {total * 1e3:7.3f}")


if __name__ == "__main__":
    main()
