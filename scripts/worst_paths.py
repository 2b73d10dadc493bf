import argparse
import sys

from timing_paths import ReportError, instance, read_paths

parser = argparse.ArgumentParser(description="the ten worst setup and hold paths as a table")
parser.add_argument("setup_report")
parser.add_argument("hold_report")
parser.add_argument("--count", type=int, default=10)
parser.add_argument("--skew", type=float, required=True)
parser.add_argument("--wire-share", type=float, required=True)
parser.add_argument("--macro", required=True)
parser.add_argument("--layout", required=True)
parser.add_argument("--parasitics", nargs=2, required=True)
arguments = parser.parse_args()

GATE = "sg13g2_slgcp_1"


# cell arcs, wire delay and data path delay after the launch clock
def data_path(path):
    split = path.launch_split()
    previous = path.start if split and path.launch[split - 1]["pin"] else None
    arcs = []
    wire = total = 0.0
    for row in path.launch[split:]:
        if not row["pin"]:
            continue
        delay = row["incr"] or 0.0
        total += delay
        name = instance(row["pin"])
        if name == previous and "/" in row["pin"]:
            arcs.append((row["cell"], delay))
        else:
            wire += delay
        previous = name
    return arcs, wire, total


def gated(rows):
    return any(row["cell"] == GATE for row in rows)


def classify(path, setup):
    arcs, wire, total = data_path(path)
    split = path.launch_split()
    launch_clock = path.launch[:split]
    start_cell = launch_clock[-1]["cell"] if launch_clock and launch_clock[-1]["pin"] else None
    end_row = path.capture_clock_pin()
    tags = []
    first = 0
    if start_cell == arguments.macro:
        tags.append(f"SRAM read ({arcs[0][1]:.2f} ns)")
    if "input port" not in path.start_kind and arcs:
        first = 1
    if end_row and end_row["cell"] == arguments.macro:
        tags.append("SRAM write" if setup else "hold into SRAM")
    if "input port" in path.start_kind:
        tags.append("input budget")
    if "output port" in path.end_kind:
        tags.append("output budget")
    if "recovery" in path.end_kind or "removal" in path.end_kind:
        tags.append("reset " + ("recovery" if setup else "removal"))
    if "gating-check" in path.end_kind:
        tags.append("clock gate enable")
    skew = path.skew()
    if (-skew if setup else skew) > arguments.skew:
        branch = [side for side, rows in (("launch", launch_clock), ("capture", path.capture)) if gated(rows)]
        tags.append(f"clock skew {skew:+.2f} ns" + (f", {' and '.join(branch)} gated" if branch else ""))
    share = wire / total if total > 0 else 0.0
    if share > arguments.wire_share:
        tags.append(f"long wire ({share:.0%} of the data path)")
    cells = len(arcs) - first
    if not tags:
        tags.append(f"{'logic depth' if setup else 'short path'}, {cells} cells")
    return "; ".join(tags), skew


def table(title, paths, setup):
    ends = {}
    for path in paths:
        if path.end not in ends or path.slack < ends[path.end].slack:
            ends[path.end] = path
    worst = sorted(ends.values(), key=lambda path: path.slack)[:arguments.count]
    if not worst:
        raise ReportError(f"no path in the {title.lower()} report")
    lines = [title, "-" * len(title), "", ".. list-table::", "   :header-rows: 1", ""]
    header = ["start point", "end point", "launch clock (ns)", "capture clock (ns)",
              "data arrival (ns)", "required (ns)", "slack (ns)", "limited by"]
    for index, cell in enumerate(header):
        lines.append(("   * - " if index == 0 else "     - ") + cell)
    for path in worst:
        reason, skew = classify(path, setup)
        row = [f"``{path.start}``", f"``{path.end}``", f"{path.launch_latency():.3f}",
               f"{path.capture_latency() + path.crpr:.3f}", f"{path.arrival:.3f}", f"{path.required:.3f}",
               f"{path.slack:+.3f}", reason]
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + cell)
    return lines + [""]


try:
    setup_paths = read_paths(arguments.setup_report)
    hold_paths = read_paths(arguments.hold_report)
    for paths, side in ((setup_paths, "max"), (hold_paths, "min")):
        if any(path.side != side for path in paths):
            raise ReportError(f"a {side} report holds paths of another type")
    body = table("Setup at the slow corner", setup_paths, True) + table("Hold at the fast corner", hold_paths, False)
except (OSError, ReportError) as error:
    sys.exit(f"worst paths: {error}")

slow, fast = arguments.parasitics
print("Worst paths")
print("===========")
print()
print(f"The functional mode of the layout ``{arguments.layout}`` was timed with the parasitics ``{slow}``")
print(f"at the slow corner and ``{fast}`` at the fast corner, the worst path of each endpoint taken.")
print("Clock arrivals are latencies from the clock edge, and the capture arrival includes the")
print("clock reconvergence pessimism removal.")
print(f"Clock skew is named when it costs more than {arguments.skew:.2f} ns, and a long wire when wires")
print(f"take more than {arguments.wire_share:.0%} of the data path delay.")
print()
print("\n".join(body))
