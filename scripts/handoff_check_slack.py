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
COMPARED = [("slow", "setup"), ("fast", "hold")]


def slacks(paths):
    found = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"slack (\S+) (\S+) setup (-?\d+\.\d+) hold (-?\d+\.\d+)$", line.strip())
            if match:
                label, corner, setup, hold = match.groups()
                found[(label, corner)] = {"setup": float(setup), "hold": float(hold)}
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
    for corner in ("slow", "fast"):
        original, written = found.get(("original", corner)), found.get(("written", corner))
        if not original or not written:
            failures.append(f"{corner}: no slack of the original or the written constraints")
            rows.append(f"{corner}: missing")
            continue
        for side in ("setup", "hold"):
            rows.append(f"{corner:<5} {side:<5} original {original[side]:8.4f} written {written[side]:8.4f}")
            if abs(original[side] - written[side]) > SAME:
                failures.append(f"{corner} {side}: {original[side]} against {written[side]}")
    report(failures, rows)


def signoff(report_path, paths):
    figures = json.load(open(report_path)).get("figures", {})
    found = slacks(paths)
    rows, failures = [], []
    for corner, side in COMPARED:
        key = f"{side}_slack_func_{SIGNOFF_CORNERS[corner]}_ns"
        mine = found.get(("netlist", corner), {}).get(side)
        theirs = figures.get(key)
        if mine is None or theirs is None:
            failures.append(f"{corner} {side}: hand-off {mine}, sign-off {theirs}")
            rows.append(f"{corner} {side}: missing")
            continue
        difference = mine - theirs
        rows.append(f"{corner:<5} {side:<5} hand-off {mine:8.4f} sign-off {theirs:8.4f} difference {1000 * difference:+6.1f} ps")
        if abs(difference) > SIGNOFF_CLOSE:
            failures.append(f"{corner} {side}: {1000 * difference:+.1f} ps from sign-off")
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
