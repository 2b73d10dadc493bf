import argparse
import json
import os
import re
import sys

parser = argparse.ArgumentParser(description="tape-out checklist from a sign-off report and the own checks' logs")
parser.add_argument("--report", required=True)
parser.add_argument("--checks", required=True)
parser.add_argument("--handoff", required=True)
parser.add_argument("--pending", required=True)
parser.add_argument("--commit", required=True)
parser.add_argument("--run", required=True)
parser.add_argument("--extra-drc", help="report of the run of the kit's extra DRC rules")
parser.add_argument("--antenna-strict", help="summary of the stricter antenna deck's run on the same GDS")
parser.add_argument("--out", required=True)
parser.add_argument("--release", default="1.0")
parser.add_argument("--masks", help="log of the mask comparison with the release before")
parser.add_argument("--pins", help="log of the abstract's pin comparison with the release before")
parser.add_argument("--equivalence", help="log of the equivalence run on the final netlist")
parser.add_argument("--cells-unchanged", action="store_true",
                    help="the layout keeps the cells of the release before, so cells are not counted by class")
arguments = parser.parse_args()

problems = []


def figure(name, scale=1.0, digits=3, unit=""):
    value = report["figures"].get(name)
    if value is None:
        problems.append("figure %s missing from the report" % name)
        return "missing"
    return ("%.*f%s" % (digits, value * scale, unit)).replace("-", "-")


def own_log(name):
    path = os.path.join(arguments.checks, name)
    if not os.path.exists(path):
        problems.append("own check log %s missing" % path)
        return []
    with open(path) as log:
        return [line.rstrip("\n") for line in log]


def closing(lines):
    for line in reversed(lines):
        match = re.match(r"^(\d+) passed, (?:(\d+) known limits?, )?(\d+) failed$", line.strip())
        if match:
            return int(match.group(1)), int(match.group(3)), int(match.group(2) or 0)
    return None


def own_line(lines, pattern):
    for line in lines:
        if re.match(r"^(PASS|FAIL)\s+" + pattern, line):
            return re.sub(r"\s+", " ", line[6:]).strip()
    problems.append("no line matching '%s'" % pattern)
    return "missing"


with open(arguments.report) as text:
    report = json.load(text)
checks = report["checks"]

pending = []
if os.path.exists(arguments.pending):
    with open(arguments.pending) as text:
        pending = [line.rstrip("\n") for line in text if line.strip() and not line.startswith("#")]

layout = own_log("layout.log")
fill = own_log("fill_timing.log")
clocks = own_log("clocks.log")


def item_text(check, prefix):
    for item in checks.get(check, {}).get("items", []):
        if item["name"].startswith(prefix):
            return item["text"].split(", ")[0] if check == "slack" else item["text"]
    problems.append("no item %s in check %s" % (prefix, check))
    return "missing"


def status(check):
    entry = checks.get(check)
    if entry is None:
        problems.append("check %s missing from the report" % check)
        return "missing"
    return entry["status"]


def extra_drc():
    if not arguments.extra_drc:
        return "not run"
    if not os.path.exists(arguments.extra_drc):
        problems.append("report %s missing" % arguments.extra_drc)
        return "missing"
    with open(arguments.extra_drc) as text:
        extra = json.load(text)
    entry = extra["checks"].get("drc")
    if entry is None:
        problems.append("no drc check in %s" % arguments.extra_drc)
        return "missing"
    failed = [item["name"] for item in entry["items"] if item["status"] != "pass"]
    deck = [item["text"].split(";")[0] for item in entry["items"] if item["name"] == "deck"]
    return "%s in the run %s%s%s" % (entry["status"], os.path.basename(os.path.dirname(arguments.extra_drc)),
                                     ", " + deck[0] if deck else "", " (%s)" % ", ".join(failed) if failed else "")


def antenna_strict():
    if not arguments.antenna_strict:
        return "not run"
    if not os.path.exists(arguments.antenna_strict):
        problems.append("summary %s missing" % arguments.antenna_strict)
        return "missing"
    with open(arguments.antenna_strict) as text:
        lines = [line.strip() for line in text if line.strip()]
    verdict = lines[-1] if lines else ""
    if not re.match(r"^(PASS|FAIL)  \d+ rules, \d+ violations$", verdict):
        problems.append("no verdict in %s" % arguments.antenna_strict)
        return "missing"
    return verdict.replace("PASS  ", "pass, ").replace("FAIL  ", "fail, ")


targets = [
    ("setup, functional mode, slow corner with 5% OCV", "0 ns or more",
     figure("setup_slack_func_slow_1p08V_125C_ns", unit=" ns"), "sign-off slack"),
    ("setup, scan shift, slow corner", "0 ns or more",
     figure("setup_slack_shift_slow_1p08V_125C_ns", unit=" ns"), "sign-off slack"),
    ("hold, both modes, slow corner", "0 ns or more",
     figure("hold_slack_func_slow_1p08V_125C_ns", unit=" ns"), "sign-off slack"),
    ("hold, both modes, fast corner", "0 ns or more",
     figure("hold_slack_func_fast_1p32V_m40C_ns", unit=" ns"), "sign-off slack"),
    ("setup and hold with the metal fill's coupling", "0 ns or more",
     "; ".join(own_line(fill, name) for name in (r"setup slack at slow", r"hold slack at fast")), "own fill timing check"),
    ("peak-workload power", "230 mW at most", figure("power_mw", digits=1, unit=" mW"), "sign-off power"),
    ("latest clock insertion, slow corner", "2.4 ns at most", own_line(clocks, r"insertion clk slow"), "own clock check"),
    ("skew of timed pairs of clk, slow corner", "within 0.35 ns, SRAM pins against their lead",
     "; ".join(own_line(clocks, name) for name in (r"skew clk slow setup", r"skew clk slow hold",
                                                   r"sram skew clk slow setup", r"sram skew clk slow hold")),
     "own clock check"),
    ("clock edge at register and SRAM pins, slow corner", "the constraints' transition limit",
     own_line(clocks, r"clock slew clk slow"), "own clock check"),
    ("static IR drop at the peak workload", "1.6% (2% at 1.25 times the workload)",
     item_text("ir", "drop/VDD") + "; " + item_text("ir", "drop/VSS"), "sign-off ir"),
    ("antenna violations", "none", status("antenna"), "sign-off antenna"),
    ("DRC of the filled GDS, density included, no waiver", "clean", status("drc"), "sign-off drc"),
    ("DRC with the kit's extra rules, same GDS", "clean", extra_drc(), "sign-off drc, extra rules variant"),
    ("antenna violations with the stricter antenna deck, same GDS", "none", antenna_strict(), "own strict antenna run"),
    ("LVS of the filled GDS", "clean", status("lvs"), "sign-off lvs"),
    ("MBIST of all 16 macros on the final netlist", "passes", status("gatesim"), "sign-off gatesim"),
    ("spare-cell groups", "about 2% of instances, 150 um reach",
     own_line(layout, r"spare share") + "; " + own_line(layout, r"spare reach"), "own layout check"),
    ("decap", "5% of the cell area or more", own_line(layout, r"decap share"), "own layout check"),
    ("utilization after global placement", "52% at most", own_line(layout, r"utilization"), "own layout check"),
    ("die area, outline held since release 1.0", "5.40 to 5.41 mm2",
     figure("die_area_um2", scale=1e-6, digits=4, unit=" mm2"), "sign-off goals"),
    ("transform time of a block", "1,330 cycles at most",
     figure("bench_transform_cycles", digits=0, unit=" cycles"), "sign-off goals"),
    ("result interval", "2,312 cycles at most",
     figure("bench_result_interval_cycles", digits=0, unit=" cycles"), "sign-off goals"),
    ("cells after synthesis", "68,000 x 1.5 ceiling", figure("synth_cells", digits=0), "sign-off size"),
]


def rst_table(title, header, rows):
    lines = [".. list-table:: %s" % title, "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            text = str(cell).replace("\n", " ")
            lines.append(("   * - " if index == 0 else "     - ") + (text if text else " "))
    return lines + [""]


out = [
    ".. generated by scripts/checklist.py from the sign-off report and the own checks' logs; do not edit",
    "",
    "Kanyakumari tape-out checklist, release %s" % arguments.release,
    "=========================================" + "=" * len(arguments.release),
    "",
    "Every figure below comes from the sign-off run ``%s`` at commit %s and from the own checks that"
    % (arguments.run, arguments.commit),
    "``make signoff`` ran on the same build.",
    "Sign-off's verdict in that run was %s%s." % (report["verdict"], " (release bars applied)" if report.get("release") else ""),
    "",
    "Targets",
    "-------",
    "",
]
out += rst_table("Targets of the specification", ["target", "limit", "figure", "measured by"],
                 [list(row) for row in targets])

out += ["Sign-off checks", "---------------", ""]
rows = []
for name, entry in checks.items():
    items = entry.get("items", [])
    failed = [item for item in items if item["status"] != "pass"]
    shown = failed[0] if failed else (items[0] if items else None)
    rows.append([name, entry["status"], "%d of %d" % (len(items) - len(failed), len(items)),
                 "%s: %s" % (shown["name"], shown["text"]) if shown else "no items"])
for name in report.get("not_run", []):
    rows.append([name, "not run", "", ""])
out += rst_table("Every check of the sign-off run", ["check", "status", "items passed", "first failing or first item"], rows)

out += ["Own checks", "----------", ""]
rows = []
for title, log in [("scan shift through every chain", "scan_shift.log"),
                   ("outputs known after reset", "reset.log"),
                   ("pass-through stages and port registers", "passthrough.log"),
                   ("floorplan, spares, decap, utilization", "layout.log"),
                   ("timing with the metal fill", "fill_timing.log"),
                   ("clock insertion, skew of timed pairs and clock edges", "clocks.log")]:
    lines = own_log(log)
    counts = closing(lines)
    failed = [line for line in lines if line.startswith("FAIL")]
    if counts is None:
        problems.append("no closing line in %s" % log)
        rows.append([title, "did not finish", "", ""])
        continue
    rows.append([title, "pass" if counts[1] == 0 else "fail", "%d of %d" % (counts[0], counts[0] + counts[1]),
                 re.sub(r"\s+", " ", failed[0]) if failed else ""])
classes = [] if arguments.cells_unchanged else own_log("cell_classes.log")
if arguments.cells_unchanged:
    rows.append(["cells by class", "not counted", "",
                 "cells of the release before: %s added, %s removed, %s moved"
                 % (figure("cells_added", digits=0), figure("cells_removed", digits=0), figure("cells_moved", digits=0))])
elif any(line.startswith("cell classes: PASS") for line in classes):
    rows.append(["cells by class", "pass", "every instance classified", ""])
else:
    problems.append("cell_classes.log has no verdict of a full pass")
    rows.append(["cells by class", "fail", "", ""])
for check in ("sdc", "liberty", "lef", "spef"):
    lines = []
    path = os.path.join(arguments.handoff, "handoff-check-%s.out" % check)
    if os.path.exists(path):
        with open(path) as text:
            lines = [line.rstrip("\n") for line in text]
    else:
        problems.append("hand-off check log %s missing" % path)
    counts = [closing([line]) for line in lines if closing([line])]
    if not counts:
        problems.append("no closing line in %s" % path)
    passed = sum(count[0] for count in counts)
    failed = sum(count[1] for count in counts)
    limits = sum(count[2] for count in counts)
    rows.append(["hand-off view check: %s" % check, "pass" if counts and failed == 0 else "fail",
                 "%d of %d" % (passed, passed + failed),
                 "%d figures outside 2%% listed as known limits of the model, with their cause" % limits if limits else ""])
def last_line(path, pattern):
    if not path:
        return None
    if not os.path.exists(path):
        problems.append("log %s missing" % path)
        return "missing"
    with open(path) as text:
        found = [line.strip() for line in text if re.search(pattern, line)]
    if not found:
        problems.append("no line matching '%s' in %s" % (pattern, path))
        return "missing"
    return found[-1]


for title, path, pattern in [("masks against the release before", arguments.masks, r"^(PASS|FAIL)  "),
                             ("abstract pins against the release before", arguments.pins, r"^(PASS|FAIL)  "),
                             ("final netlist equal to the RTL, scan held off", arguments.equivalence, r"Verdict: ")]:
    line = last_line(path, pattern)
    if line is None:
        continue
    verdict = "pass" if line.startswith("PASS") or "EQUIVALENT (exit 0)" in line else "fail"
    detail = line
    if path == arguments.masks:
        changed = last_line(path, r"^changed masks: ")
        detail = "%s; %s" % (changed, line[6:])
    rows.append([title, verdict, "", re.sub(r"^.*Verdict: ", "", detail)[:200]])
out += rst_table("The project's own checks", ["check", "status", "lines passed", "first failure or note"], rows)

out += ["Open and unmet items", "--------------------", ""]
if pending:
    out += ["Sign-off's pending list holds:", ""] + ["* ``%s``" % line for line in pending] + [""]
else:
    out += ["Sign-off's pending list is empty."]
    out += [""]
out += ["The README's open items give what stays open outside the checks above, with the reason for each.", ""]

if problems:
    for problem in problems:
        print("FAIL  %s" % problem)
    sys.exit(1)
with open(arguments.out, "w") as text:
    text.write("\n".join(out))
print("wrote %s" % arguments.out)
