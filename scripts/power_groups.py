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
from netlist import Netlist, read_lef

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


CLOCK_CLASSES = {"clock tree", "clock trunk", "clock delay cells", "useful-skew clock cells", "clock gates"}


def units_by_fanout(netlist_path, lefs, named):
    # a cell without a unit in its name belongs to the unit that most of its
    # loads belong to, followed through other unnamed cells
    sys.setrecursionlimit(100000)
    design = Netlist(netlist_path)
    design.hook_directions(read_lef(lefs))
    owner = {}

    def unit_of_instance(instance):
        name = instance.name.replace("\\", "")
        if name in named:
            return named[name]
        if name in owner:
            return owner[name]
        owner[name] = "no unit"
        votes = defaultdict(int)
        view = design.cells.get(instance.cell)
        for pin, net in instance.pins.items():
            if view is None or view.direction(pin) != "OUTPUT":
                continue
            for load, _ in design.loads.get(net, []):
                if load == "assign":
                    votes["ports"] += 1
                else:
                    votes[unit_of_instance(load)] += 1
        votes.pop("no unit", None)
        if votes:
            owner[name] = max(sorted(votes), key=lambda unit: votes[unit])
        return owner[name]

    for instance in design.instances.values():
        unit_of_instance(instance)
    return {**owner, **named}


def whole_units(args, total):
    rows = []
    with open(args.instances) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows.append((row["instance"].replace("\\", ""), row["cell"], float(row["total_w"])))
    named = {}
    for name, cell, _ in rows:
        if cell_class(name, cell) in CLOCK_CLASSES:
            named[name] = "clock tree"
        elif unit_of(name) != "no unit":
            named[name] = unit_of(name)
    owner = units_by_fanout(args.netlist, args.lef, named)
    units = defaultdict(lambda: [0, 0.0])
    for name, cell, watts in rows:
        label = cell_class(name, cell)
        if label in ("fill", "decap", "spare cells", "tie cells"):
            unit = label
        else:
            unit = owner.get(name, "not in the netlist")
        units[unit][0] += 1
        units[unit][1] += watts
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances")
    parser.add_argument("--netlist", help="final netlist: cells without a unit in their name take the unit they feed")
    parser.add_argument("--lef", nargs="*", default=[], help="cell and macro LEF for pin directions")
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
    table("by unit, from instance names", by_unit, total)
    if args.netlist:
        table("by unit, cells without a name taken by the unit they feed", whole_units(args, total), total)
    table("flops by unit, capture registers apart", flops, sum(w for _, w in flops.values()))


if __name__ == "__main__":
    main()
