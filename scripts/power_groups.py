#!/usr/bin/env python3
"""Sums the per-instance power of a sign-off power run by cell class and by
unit. Usage: power_groups.py INSTANCES.TSV [--flops NETLIST]"""
import argparse
import csv
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from count_classes import CLASS_RULES, UNIT_RULES

FLOP = re.compile(r"sg13g2_s?dfrbpq?_\d+")
CAPTURE = re.compile(r"(sb|nt|acc|fb)\d\.[ab]_q\[")


def cell_class(name, master):
    for label, _origin, master_rule, name_rule in CLASS_RULES:
        if master_rule.fullmatch(master) and name_rule.fullmatch(name):
            return label
    return "other"


def unit_of(name):
    for label, rule in UNIT_RULES:
        if rule.match(name):
            return label
    return "no unit"


def table(title, rows, total):
    print(title)
    print(f"{'group':<28} {'cells':>7} {'mW':>8} {'share':>7}")
    for label, (count, watts) in sorted(rows.items(), key=lambda item: -item[1][1]):
        print(f"{label:<28} {count:7d} {watts * 1e3:8.2f} {100 * watts / total:6.1f}%")
    print(f"{'total':<28} {sum(c for c, _ in rows.values()):7d} {total * 1e3:8.2f}")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances")
    args = parser.parse_args()

    by_class = defaultdict(lambda: [0, 0.0])
    by_unit = defaultdict(lambda: [0, 0.0])
    flops = defaultdict(lambda: [0, 0.0])
    total = 0.0
    with open(args.instances) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            name = row["instance"].replace("\\", "")
            watts = float(row["total_w"])
            total += watts
            label = cell_class(name, row["cell"])
            by_class[label][0] += 1
            by_class[label][1] += watts
            unit = unit_of(name)
            by_unit[unit][0] += 1
            by_unit[unit][1] += watts
            if FLOP.fullmatch(row["cell"]):
                kind = "capture registers" if CAPTURE.match(name) else unit
                flops[kind][0] += 1
                flops[kind][1] += watts
    if total <= 0:
        sys.exit(f"no power in {args.instances}")
    table("by class", by_class, total)
    table("by unit", by_unit, total)
    table("flops by unit, capture registers apart", flops, sum(w for _, w in flops.values()))


if __name__ == "__main__":
    main()
