"""Compare the worst slacks that the hand-off sessions print.

same LOG...               each corner's written constraints against the originals
signoff REPORT LOG...     the final netlist on the hand-off parasitics against sign-off
"""

import json
import re
import sys

SAME = 0.0001
SIGNOFF_CLOSE = 0.010
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
FIGURES = ("setup", "hold", "output_setup", "output_hold")
LINE = re.compile(r"slack (\S+) (\S+)" + "".join(rf" {name} (-?\d+\.\d+)" for name in FIGURES) + "$")


def slacks(paths):
    found = {}
    for path in paths:
        for line in open(path):
            match = LINE.match(line.strip())
            if match:
                label, corner, *values = match.groups()
                found[(label, corner)] = dict(zip(FIGURES, map(float, values)))
            elif line.startswith("slack "):
                sys.exit(f"{path}: unparsed slack line: {line.strip()}")
    return found


def report(failures, rows):
    for row in rows:
        print(row)
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"{len(rows) - len(failures)} passed, {len(failures)} failed")
    sys.exit(1 if failures or not rows else 0)


def same(paths):
    found = slacks(paths)
    rows, failures = [], []
    for corner in SIGNOFF_CORNERS:
        original, written = found.get(("original", corner)), found.get(("written", corner))
        if not original or not written:
            failures.append(f"{corner}: no slack of the original or the written constraints")
            rows.append(f"{corner}: missing")
            continue
        for figure in FIGURES:
            rows.append(f"{corner:<5} {figure:<12} original {original[figure]:8.4f} written {written[figure]:8.4f}")
            if abs(original[figure] - written[figure]) > SAME:
                failures.append(f"{corner} {figure}: {original[figure]} against {written[figure]}")
    report(failures, rows)


# sign-off's item text starts with the worst slack, as in
# "0.15363 ns (at least 0), u_passthrough.pass_out[120]$_DFF_PP0_/Q to pass_out[120]"
def signoff_figures(report_path):
    items = json.load(open(report_path)).get("checks", {}).get("slack", {}).get("items", [])
    figures = {}
    for item in items:
        match = re.match(r"(-?\d+(?:\.\d+)?(?:e-?\d+)?) ns\b", item.get("text", ""))
        if match:
            figures[item["name"]] = float(match.group(1))
    return figures


def signoff(report_path, paths):
    figures = signoff_figures(report_path)
    found = slacks(paths)
    rows, failures = [], []
    for corner, name in SIGNOFF_CORNERS.items():
        for figure in FIGURES:
            mine = found.get(("netlist", corner), {}).get(figure)
            theirs = figures.get(f"{figure}/func/{name}")
            if mine is None or theirs is None:
                failures.append(f"{corner} {figure}: hand-off {mine}, sign-off {theirs}")
                rows.append(f"{corner} {figure}: missing")
                continue
            difference = mine - theirs
            rows.append(f"{corner:<5} {figure:<12} hand-off {mine:8.4f} sign-off {theirs:8.4f} "
                        f"difference {1000 * difference:+6.1f} ps")
            if abs(difference) > SIGNOFF_CLOSE:
                failures.append(f"{corner} {figure}: {1000 * difference:+.1f} ps from sign-off")
    report(failures, rows)


def main():
    command, arguments = sys.argv[1], sys.argv[2:]
    if command == "same":
        same(arguments)
    elif command == "signoff":
        signoff(arguments[0], arguments[1:])
    else:
        sys.exit(f"unknown command {command}")


if __name__ == "__main__":
    main()
