import argparse
import csv
import os
import sys
from statistics import mean

from timing_paths import ReportError, read_paths

parser = argparse.ArgumentParser(description="clock insertion delay and skew on shared paths, from the timer's reports")
parser.add_argument("folder")
parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
parser.add_argument("--clocks", nargs="+", default=["clk", "hclk"])
parser.add_argument("--judge", nargs="+", default=["slow"], help="corners whose figures are held to the limits")
parser.add_argument("--skew-limit", type=float, required=True)
parser.add_argument("--slew-limit", type=float, required=True)
parser.add_argument("--sram-lead", type=float, required=True)
parser.add_argument("--insertion-limit", type=float, required=True)
arguments = parser.parse_args()

passed = failed = 0


judged = True


def verdict(name, good, detail):
    global passed, failed
    if not judged:
        print(f"NOTE  {name:<24} {detail}, {'within' if good else 'beyond'} the limit (corner not judged)")
        return
    print(f"{'PASS' if good else 'FAIL'}  {name:<24} {detail}")
    if good:
        passed += 1
    else:
        failed += 1


def note(name, detail):
    print(f"NOTE  {name:<24} {detail}")


def spread(values):
    return f"min {min(values):.3f} mean {mean(values):.3f} max {max(values):.3f} ns"


def read_sinks(file_name):
    sinks = {}
    with open(file_name) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    for row in rows:
        try:
            row["arrival"] = (float(row["early"]) + float(row["late"])) / 2
            row["slew"] = float(row["slew"])
        except (TypeError, ValueError):
            raise ReportError(f"{file_name}: unparsed sink {row}")
        sinks[row["pin"]] = row
    return sinks


def instance_sink(sinks, path, rows, name):
    for row in rows:
        if row["pin"] and row["pin"].startswith(name + "/") and row["pin"] in sinks:
            return sinks[row["pin"]]
    raise ReportError(f"line {path.line_number}: clock pin of {name} is no measured sink")


# macro clock pins lead the registers by design
def expected(launch, capture):
    return arguments.sram_lead * ((launch["kind"] == "macro") - (capture["kind"] == "macro"))


def branch_class(sink):
    return "free" if sink["branch"] == "free" else "gated"


def insertion(corner, clock, sinks):
    registers = [sink["arrival"] for sink in sinks.values() if sink["clock"] == clock and sink["kind"] == "register"]
    macros = [sink["arrival"] for sink in sinks.values() if sink["clock"] == clock and sink["kind"] == "macro"]
    name = f"insertion {clock} {corner}"
    if not registers:
        verdict(name, False, "no register clock pin measured")
        return
    note(name, f"{len(registers)} registers, midway between early and late: {spread(registers)}")
    if macros:
        note(name, f"{len(macros)} macro clock pins: {spread(macros)}")
    latest = max(registers + macros)
    verdict(name, latest <= arguments.insertion_limit,
            f"latest {latest:.3f} ns, limit {arguments.insertion_limit:.3f} ns")
    pins = [sink for sink in sinks.values() if sink["clock"] == clock and sink["kind"] in ("register", "macro")]
    sharpest = max(pins, key=lambda sink: sink["slew"])
    verdict(f"clock slew {clock} {corner}", sharpest["slew"] <= arguments.slew_limit,
            f"{len(pins)} pins, slowest edge {sharpest['slew']:.3f} ns at {sharpest['pin']}, limit {arguments.slew_limit:.3f} ns")

    free = [sink["arrival"] for sink in sinks.values()
            if sink["clock"] == clock and sink["kind"] == "register" and sink["branch"] == "free"]
    gates = sorted(sink["pin"] for sink in sinks.values() if sink["clock"] == clock and sink["kind"] == "gate")
    for gate in gates:
        behind = [sink["arrival"] for sink in sinks.values()
                  if sink["kind"] == "register" and sink["branch"] == gate.rsplit("/", 1)[0]]
        if not behind or not free:
            verdict(f"gated branch {clock} {corner}", False, f"{gate}: no registers behind it or none free-running")
            continue
        note(f"gated branch {clock} {corner}",
             f"{gate.rsplit('/', 1)[0]}: output {sinks[gate]['arrival']:.3f} ns, {len(behind)} registers "
             f"mean {mean(behind):.3f} ns, {mean(behind) - mean(free):+.3f} ns from the free-running mean {mean(free):.3f} ns")


def skews(corner, clock, view, paths, sinks):
    name = f"skew {clock} {corner} {view}"
    limit = arguments.skew_limit
    pairs = {"register": [], "macro": []}
    classes = {}
    for path in paths:
        if not path.register_pair() or path.start_clock != clock:
            continue
        launch = instance_sink(sinks, path, path.launch, path.start)
        capture = instance_sink(sinks, path, path.capture, path.end)
        skew = path.skew()
        kind = "macro" if "macro" in (launch["kind"], capture["kind"]) else "register"
        pairs[kind].append((skew, launch, capture, path.slack))
        if kind == "register":
            classes.setdefault(f"{branch_class(launch)} to {branch_class(capture)}", []).append(skew)
    if not pairs["register"]:
        verdict(name, False, "no register-to-register path found")
        return
    for kind in ("register", "macro"):
        found = sorted(pairs[kind], key=lambda pair: pair[0])
        if not found:
            continue
        label = name if kind == "register" else f"sram {name}"
        low, high = found[0], found[-1]
        for skew, launch, capture, _ in (low, high):
            note(label, f"{skew:+.3f} ns from {launch['pin']} ({launch['leaf']}) to {capture['pin']} ({capture['leaf']})")
        deviation = [(abs(skew - expected(launch, capture)), launch, capture, slack)
                     for skew, launch, capture, slack in found]
        over = [slack for value, _, _, slack in deviation if value > limit]
        worst, launch, capture, _ = max(deviation, key=lambda entry: entry[0])
        detail = f"{len(found)} pairs, {high[0]:+.3f} / {low[0]:+.3f} ns, {len(over)} beyond {limit:.3f} ns"
        if kind == "macro":
            detail += f" of the {arguments.sram_lead:.3f} ns lead"
        if over:
            detail += f" (least slack {min(over):+.3f} ns)"
        verdict(label, not over, f"{detail}, worst {launch['leaf']} to {capture['leaf']}")
    for label, values in sorted(classes.items()):
        note(name, f"{label}: {len(values)} pairs, {spread(values)}")


for corner in arguments.corners:
    judged = True
    if not os.path.exists(os.path.join(arguments.folder, f"complete_{corner}")):
        verdict(f"session {corner}", False, "the timer session did not finish")
        continue
    try:
        with open(os.path.join(arguments.folder, f"parasitics_{corner}.txt")) as text:
            count, _, examples = text.read().strip().partition(" ")
        if count == "estimated":
            note(f"parasitics {corner}", f"estimated from the {examples}, not extracted")
        else:
            verdict(f"parasitics {corner}", int(count) == 0,
                    f"{count} loaded drivers without parasitics" + (f", such as {examples}" if examples else ""))
        sinks = read_sinks(os.path.join(arguments.folder, f"sinks_{corner}.tsv"))
        views = {view: read_paths(os.path.join(arguments.folder, f"{view}_{corner}.rpt")) for view in ("setup", "hold")}
    except (OSError, ValueError, ReportError) as error:
        verdict(f"reports {corner}", False, str(error))
        continue
    judged = corner in arguments.judge
    for clock in arguments.clocks:
        insertion(corner, clock, sinks)
        for view, paths in views.items():
            try:
                skews(corner, clock, view, paths, sinks)
            except ReportError as error:
                verdict(f"skew {clock} {corner} {view}", False, str(error))

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
