#!/usr/bin/env python3
"""Count the cells of a netlist by unit, from instance paths of a synthesis that kept the hierarchy."""
import os
import re
import sys
from collections import defaultdict

UNITS = [
    ("spectrum input", r"u_spectrum_input"),
    ("whitening lanes (4)", r"g_lane\[\d\]"),
    ("lane control", r"u_lane_control"),
    ("inverse FFT", r"u_ifft"),
    ("detector", r"u_detector"),
    ("AHB slave", r"u_ahb_slave"),
    ("registers and bridge", r"u_registers"),
    ("MBIST controller", r"u_mbist"),
    ("pass-through", r"u_passthrough"),
    ("memory wrappers (capture, compare)", r"(sb|nt|acc|fb)\d"),
    ("core reset", r"u_core_reset"),
]
PLANNED = {
    "spectrum input": 2000,
    "whitening lanes (4)": 20000,
    "inverse FFT": 7000,
    "detector": 1500,
    "AHB slave": 1500,
    "MBIST controller": 1500,
    "pass-through": 300,
}


def cell_areas(liberty):
    areas = {}
    name = None
    with open(liberty) as text:
        for line in text:
            found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                name = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if found and name and name not in areas:
                areas[name] = float(found.group(1))
    return areas


def main():
    netlist, liberty = sys.argv[1], sys.argv[2]
    areas = cell_areas(liberty)
    instance = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|[\w$\[\].]+)\s*\(")
    cells = defaultdict(int)
    flops = defaultdict(int)
    area = defaultdict(float)
    with open(netlist) as text:
        for line in text:
            found = instance.match(line)
            if not found:
                continue
            cell, name = found.group(1), found.group(2).lstrip("\\")
            if cell.startswith("RM_"):
                continue
            unit = "top level"
            for label, pattern in UNITS:
                if re.match(pattern + r"[./]", name):
                    unit = label
                    break
            cells[unit] += 1
            area[unit] += areas.get(cell, 0.0)
            if re.match(r"sg13g2_s?dfr", cell):
                flops[unit] += 1
    rows = [label for label, _ in UNITS] + ["top level"]
    header = ("Unit", "Cells", "Flops", "Area (um2)", "Planned cells")
    table = [header]
    for label in rows:
        if cells[label] == 0:
            continue
        table.append((label, str(cells[label]), str(flops[label]), f"{area[label]:.0f}", str(PLANNED.get(label, ""))))
    table.append(("Total", str(sum(cells.values())), str(sum(flops.values())), f"{sum(area.values()):.0f}",
                  str(sum(PLANNED.values()))))
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    total_rule = "  ".join("-" * width for width in widths)
    print(rule)
    for index, row in enumerate(table):
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
        if index == 0:
            print(rule)
        if index == len(table) - 2:
            print(total_rule)
    print(rule)


if __name__ == "__main__":
    main()
