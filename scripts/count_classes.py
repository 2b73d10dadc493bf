#!/usr/bin/env python3
import argparse
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import read_lef

SYNTH_NAME = r"_\d+_|(g_lane\[\d\]|u_\w+|(sb|nt|acc|fb)\d)\..+"
LOGIC = r"sg13g2_(n?and\d+b?|n?or\d+b?|xn?or\d|a\d+oi?|o\d+ai|mux\d)_\d+"

# class, origin, master pattern, instance-name pattern; the first match wins
CLASSES = [
    ("macros", "synthesis", r"RM_IHPSG13_\w+", r"(sb|nt|acc|fb)\d\.macro"),
    ("fill", "fill at finishing", r"sg13g2_fill_\d+", r"FILLER_\d+_\d+"),
    ("decap", "decap before global routing", r"sg13g2_decap_\d+", r"DECAP_\d+_\d+"),
    ("antenna diodes", "antenna repair", r"sg13g2_antennanp", r"ANTENNA_\d+|antenna_eco_\d+"),
    ("spare cells", "spare groups", r"sg13g2_(nand2|nor2|inv|buf|mux2|sdfrbp|tielo)_?\d*",
     r"spare_\d+_(nand|nor|inv|buf|mux|flop|tie)_\d+"),
    ("port buffers", "port buffering before the clock tree", r"sg13g2_buf_\d+", r"port_buffer_\d+"),
    ("clock tree", "clock tree synthesis", r"sg13g2_(buf|inv)_\d+", r"clkbuf_(leaf_)?\d+(_\d+)*_+(f_+)?(clk|hclk|\d+_|clock_tap_\w+_net|\w+_gate_\w+_(west|east)_net)"),
    ("clock trunk", "clock trunk, taps and macro clock buffers", r"sg13g2_buf_\d+", r"clock_(root|spine_\w+|feeder_\w+|tap_\w+|macro_\w+)"),
    ("clock gate copies", "clock gates split by tap region", r"sg13g2_slgcp_1", r".+\.gate_\w+_(west|east)"),
    ("clock delay cells", "clock branch balance", r"sg13g2_(buf_\d+|dlygate4sd\d_1)", r"clock_delay\d+"),
    ("useful-skew clock cells", "setup repair after the clock tree", r"sg13g2_(buf|inv)_\d+", r"clkbuf_own\d+"),
    ("hold cells", "hold repair", r"sg13g2_(buf_\d+|dlygate4sd\d_1)", r"hold\d+"),
    ("setup buffers", "setup repair (rebuffering)", r"sg13g2_(buf_\d+|inv_\d+|dlygate4sd\d_1)", r"rebuffer\d+"),
    ("setup logic", "setup repair (rebuilt logic)", LOGIC + r"|sg13g2_inv_\d+", r"remap\d+"),
    ("slew buffers", "electrical repair (slew)", r"sg13g2_(buf_\d+|dlygate4sd\d_1)", r"load_slew\d+"),
    ("fanout buffers", "electrical repair (fanout)", r"sg13g2_(buf_\d+|dlygate4sd\d_1)", r"fanout\d+"),
    ("capacitance buffers", "electrical repair (capacitance)", r"sg13g2_buf_\d+", r"max_cap\d+"),
    ("tie cells", "tie repair, one tie for each load", r"sg13g2_tie(hi|lo)", r".+"),
    ("flops", "synthesis", r"sg13g2_s?dfrbpq?_\d+", SYNTH_NAME),
    ("clock gates", "synthesis", r"sg13g2_slgcp_1", SYNTH_NAME),
    ("buffers", "synthesis", r"sg13g2_buf_\d+", SYNTH_NAME),
    ("inverters", "synthesis", r"sg13g2_inv_\d+", SYNTH_NAME),
    ("logic", "synthesis", LOGIC, SYNTH_NAME),
]
CLASS_RULES = [(label, origin, re.compile(master), re.compile(name)) for label, origin, master, name in CLASSES]
REPAIR = ["setup buffers", "setup logic", "slew buffers", "fanout buffers", "capacitance buffers", "hold cells"]
ADDED = {"fill", "decap", "antenna diodes", "spare cells", "port buffers", "clock tree", "clock trunk", "clock gate copies", "clock delay cells", "useful-skew clock cells",
         "hold cells", "setup buffers", "setup logic", "slew buffers", "fanout buffers", "capacitance buffers"}

UNITS = [
    ("lane 0", r"g_lane\[0\]\."),
    ("lane 1", r"g_lane\[1\]\."),
    ("lane 2", r"g_lane\[2\]\."),
    ("lane 3", r"g_lane\[3\]\."),
    ("lane control", r"u_lane_control\."),
    ("spectrum input", r"u_spectrum_input\."),
    ("inverse FFT", r"u_ifft\."),
    ("detector", r"u_detector\."),
    ("AHB slave", r"u_ahb_slave\."),
    ("registers", r"u_registers\."),
    ("MBIST", r"u_mbist\."),
    ("pass-through", r"u_passthrough\."),
    ("memory wrappers", r"(sb|nt|acc|fb)\d\."),
    ("core reset", r"u_core_reset\."),
]
UNIT_RULES = [(label, re.compile(pattern)) for label, pattern in UNITS]


def classify(name, master):
    for label, _, master_rule, name_rule in CLASS_RULES:
        if master_rule.fullmatch(master) and name_rule.fullmatch(name):
            return label
    return None


def unit_of(name):
    for label, rule in UNIT_RULES:
        if rule.match(name):
            return label
    return None


class Layout:
    # components, pins and, if asked for, nets of a DEF; names without escapes

    def __init__(self, path, nets=False):
        self.path = path
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.pins = {}
        self.pin_shapes = {}
        self.nets = {}
        self.wire = {}
        section = None
        done = set()
        statement = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = float(words[3])
                    elif words[0] == "DIEAREA":
                        values = [int(value) for value in re.findall(r"-?\d+", line)]
                        self.die = [value / self.units for value in (min(values[0::2]), min(values[1::2]),
                                                                     max(values[0::2]), max(values[1::2]))]
                    elif words[0] in ("COMPONENTS", "PINS") or (words[0] == "NETS" and nets):
                        section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    if statement:
                        raise ValueError(f"{path}:{number}: {section} ends inside a statement")
                    done.add(section)
                    section = None
                    if not nets and {"COMPONENTS", "PINS"} <= done:
                        break
                    continue
                statement.extend(words)
                if words[-1] != ";":
                    continue
                getattr(self, "_" + section.lower())(statement, path, number)
                statement = []
        if not self.components:
            raise ValueError(f"{path}: no components")

    def _components(self, words, path, number):
        if words[0] != "-" or len(words) < 4:
            raise ValueError(f"{path}:{number}: a component that cannot be read: {' '.join(words)[:120]}")
        name, master = words[1].replace("\\", ""), words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                place = (int(words[index + 2]) / self.units, int(words[index + 3]) / self.units, words[index + 5])
        if place is None:
            raise ValueError(f"{path}:{number}: component {name} is not placed")
        self.components[name] = (master, *place)

    def _pins(self, words, path, number):
        if words[0] != "-":
            raise ValueError(f"{path}:{number}: a pin that cannot be read")
        name = words[1].replace("\\", "")
        shapes = self.pin_shapes.setdefault(name, [])
        layer = box = None
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
                box = [int(words[index + value]) / self.units for value in (3, 4, 7, 8)]
            elif word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                x, y = int(words[index + 2]) / self.units, int(words[index + 3]) / self.units
                self.pins.setdefault(name, (x, y))
                if box is None:
                    raise ValueError(f"{path}:{number}: pin {name} has no shape")
                shapes.append((layer, x + box[0], y + box[1], x + box[2], y + box[3]))

    def _nets(self, words, path, number):
        if words[0] != "-":
            raise ValueError(f"{path}:{number}: a net that cannot be read")
        name = words[1].replace("\\", "")
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1].replace("\\", ""), words[index + 2]))
            index += 4
        self.nets[name] = connections
        # routed length from the wire segments; a via or patch adds nothing
        length = 0
        point = None
        for index in range(index, len(words)):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                point = None
            elif word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                x, y = words[index + 1], words[index + 2]
                if point is not None:
                    new_x = point[0] if x == "*" else int(x)
                    new_y = point[1] if y == "*" else int(y)
                    length += abs(new_x - point[0]) + abs(new_y - point[1])
                    point = (new_x, new_y)
                elif x != "*" and y != "*":
                    point = (int(x), int(y))
            elif word == "RECT":
                point = None
        self.wire[name] = length / self.units


def synthesis_instances(path):
    found = {}
    instance = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|[\w$\[\].]+)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = instance.match(line)
            if match:
                found[match.group(2).lstrip("\\")] = match.group(1)
    if not found:
        raise ValueError(f"{path}: no instances")
    return found


def band_spans(layout, band_order):
    # macro rows from the placed macros, and the one logic band between each
    # pair of rows named in the floorplan's band order
    rows = sorted({(y, y + height) for master, x, y, _, height in macro_boxes(layout)}, reverse=True)
    row_names = [band for band in band_order if re.fullmatch(r"row\d+", band)]
    if len(rows) != len(row_names):
        raise ValueError(f"{len(rows)} macro rows placed, {len(row_names)} in the band order")
    core_low, core_high = layout.die[1], layout.die[3]
    spans = []
    top = core_high
    gap = []
    row_index = 0
    for band in band_order + [None]:
        if band is None or band in row_names:
            low = rows[row_index][1] if band is not None else core_low
            if len(gap) != 1:
                raise ValueError(f"the band order has {len(gap)} bands between macro rows, not one")
            spans.append((gap[0], low, top))
            gap = []
            if band is None:
                break
            spans.append((band, rows[row_index][0], rows[row_index][1]))
            top = rows[row_index][0]
            row_index += 1
        else:
            gap.append(band)
    return spans


def macro_boxes(layout):
    boxes = []
    for name, (master, x, y, orient) in layout.components.items():
        if classify(name, master) == "macros":
            cell = layout.cells[master]
            boxes.append((name, x, y, cell.width, cell.height))
    return boxes


def settings_list(path, name):
    with open(path) as handle:
        match = re.search(r"^set %s \{([^}]*)\}" % name, handle.read(), re.M)
    if not match:
        raise ValueError(f"{path}: no setting {name}")
    return match.group(1).split()


class Connectivity:
    # drivers and loads of the nets of a layout, by the pin directions of the lef

    def __init__(self, layout):
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = defaultdict(list)
        self.output = {}
        self.ports = {}
        for net, connections in layout.nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    self.ports[net] = pin
                    continue
                cell = layout.cells.get(layout.components[inst][0])
                if cell is None:
                    raise ValueError(f"net {net}: {inst} has no cell view")
                if cell.direction(pin) == "OUTPUT":
                    self.driver[net] = inst
                    self.output[inst] = net
                else:
                    self.loads[net].append((inst, pin))
                    self.inputs[inst].append(net)


def propagate_units(layout, connectivity, classes, fanout_limit=16):
    # units from instance names, carried to unnamed cells through nets of small
    # fanout; each unnamed cell takes the unit of the nearest named one
    units = {}
    frontier = []
    for name in layout.components:
        unit = unit_of(name)
        if unit is not None and classes[name] not in ("spare cells", "clock tree", "fill", "decap"):
            units[name] = unit
            frontier.append(name)
    movable = {"logic", "buffers", "inverters", "tie cells", "antenna diodes"} | set(REPAIR)
    neighbours = defaultdict(list)
    for net, connections in layout.nets.items():
        cells = [inst for inst, _ in connections if inst != "PIN"]
        if 1 < len(cells) <= fanout_limit:
            for inst in cells:
                neighbours[inst].append(cells)
    while frontier:
        following = []
        for inst in frontier:
            for cells in neighbours[inst]:
                for other in cells:
                    if other not in units and classes[other] in movable:
                        units[other] = units[inst]
                        following.append(other)
        frontier = following
    return units


def area_of(layout, master):
    cell = layout.cells[master]
    return cell.width * cell.height


def rst_table(header, rows, total=None):
    table = [list(header)] + [[str(value) for value in row] for row in rows]
    if total:
        table.append([str(value) for value in total])
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(table):
        if total and index == len(table) - 1:
            lines.append("  ".join("-" * width for width in widths))
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def figure(value):
    return f"{value:,.0f}"


def analysis(layout, classes, count, settings):
    report = []
    cells = layout.cells
    connectivity = Connectivity(layout)
    units = propagate_units(layout, connectivity, classes)
    repeaters = set(REPAIR) - {"setup logic"} | {"port buffers", "buffers", "inverters"}

    # the signal behind a cell, back through buffers and inverters
    def root(inst):
        for _ in range(1000):
            if classes[inst] not in repeaters or len(connectivity.inputs[inst]) != 1:
                return inst, connectivity.output.get(inst)
            net = connectivity.inputs[inst][0]
            if net not in connectivity.driver:
                return None, net
            inst = connectivity.driver[net]
        raise ValueError(f"a loop of buffers at {inst}")

    def root_signal(inst):
        source, net = root(inst)
        if source is None:
            return "port " + re.sub(r"\[\d+\]$", "", connectivity.ports.get(net, net))
        kind = classes[source]
        unit = unit_of(net or "") or unit_of(source) or units.get(source, "unknown unit")
        if kind == "flops":
            return f"{unit} flops"
        if kind == "macros":
            return f"{unit} macro outputs"
        return f"{unit} logic"

    # the pins at the end of a cell's output, through the repair's buffers
    def ends(inst, depth=0):
        found = []
        net = connectivity.output.get(inst)
        if net is None or depth > 100:
            return found
        if net in connectivity.ports:
            found.append("port " + re.sub(r"\[\d+\]$", "", connectivity.ports[net]))
        for load, pin in connectivity.loads[net]:
            kind = classes[load]
            master = layout.components[load][0]
            if kind in repeaters - {"buffers", "inverters"}:
                found += ends(load, depth + 1)
            elif kind == "macros":
                found.append("macro " + ("BIST " if "BIST" in pin else "") + re.sub(r"^[AB]_(BIST_)?|\[\d+\]$", "", pin))
            elif master.startswith("sg13g2_sdf"):
                found.append({"SCE": "flop scan enable", "SCD": "flop scan input", "RESET_B": "flop reset",
                              "D": "flop data"}.get(pin, f"flop {pin}"))
            elif kind == "clock gates":
                found.append("clock gate")
            else:
                found.append("logic")
        return found

    spans = band_spans(layout, settings_list(settings, "band_order"))
    macros = macro_boxes(layout)
    columns = sorted({(x, x + width) for _, x, _, width, _ in macros})

    def band_of(inst):
        master, x, y, _ = layout.components[inst]
        centre = y + cells[master].height / 2
        for band, low, high in spans:
            if low <= centre < high:
                return band
        return spans[-1][0] if centre < spans[-1][1] else spans[0][0]

    def zone_of(inst):
        master, x, y, _ = layout.components[inst]
        centre = x + cells[master].width / 2
        if centre < columns[0][0]:
            return "west margin"
        if centre >= columns[-1][1]:
            return "east margin"
        for low, high in columns:
            if low <= centre < high:
                return "macro columns"
        return "column channels"

    placed = [label for label in REPAIR if count["layout"][label]]
    reference = ["logic", "flops"]
    by_band = {label: Counter() for label in placed + reference}
    by_zone = {label: Counter() for label in placed + reference}
    for name, label in classes.items():
        if label in by_band:
            by_band[label][band_of(name)] += 1
            by_zone[label][zone_of(name)] += 1
    rows = []
    for band, low, high in spans:
        synthesized = sum(by_band[label][band] for label in reference)
        repaired = sum(by_band[label][band] for label in placed)
        rows.append([band, f"{high - low:.0f}"] + [figure(by_band[label][band]) for label in reference + placed]
                    + [f"{100.0 * repaired / synthesized:.0f}" if synthesized else "-"])
    zones = ("west margin", "macro columns", "column channels", "east margin")
    for zone in zones:
        synthesized = sum(by_zone[label][zone] for label in reference)
        repaired = sum(by_zone[label][zone] for label in placed)
        rows.append([zone, ""] + [figure(by_zone[label][zone]) for label in reference + placed]
                    + [f"{100.0 * repaired / synthesized:.0f}" if synthesized else "-"])
    report += ["Placement", "---------", "",
               "Bands from north to south, by the centre of each cell, and then the same cells by their place "
               "west to east. The last column gives repair and hold cells per 100 logic cells and flops.", "",
               rst_table(["place", "um"] + reference + placed + ["per 100"], rows), ""]

    rows = []
    for label in placed:
        members = [name for name, kind in classes.items() if kind == label and name in connectivity.output]
        fanouts = sorted(len(connectivity.loads[connectivity.output[name]]) for name in members)
        lengths = sorted(layout.wire.get(connectivity.output[name], 0.0) for name in members)
        rows.append([label, figure(len(members)), f"{statistics.median(fanouts):.0f}",
                     f"{fanouts[int(0.9 * (len(fanouts) - 1))]}",
                     f"{statistics.median(lengths):.0f}", f"{lengths[int(0.9 * (len(lengths) - 1))]:.0f}",
                     figure(sum(lengths))])
    report += ["Driven nets", "-----------", "",
               "Fanout and routed length of the net that each cell drives.", "",
               rst_table(("class", "cells", "fanout median", "fanout 90%", "length median um",
                          "length 90% um", "length sum um"), rows), ""]

    for title, measure in (("Signals behind the cells", root_signal),
                           ("Pins at the end of the cells' nets", None)):
        table = {label: Counter() for label in placed}
        for name, label in classes.items():
            if label in table:
                if measure:
                    table[label][measure(name)] += 1
                else:
                    found = Counter(ends(name))
                    table[label][found.most_common(1)[0][0] if found else "no load"] += 1
        totals = Counter()
        for counter in table.values():
            totals.update(counter)
        keys = [key for key, _ in totals.most_common()]
        shown = keys[:18]
        rows = [[key] + [figure(table[label][key]) for label in placed] + [figure(totals[key])] for key in shown]
        rest = [sum(table[label][key] for key in keys[18:]) for label in placed]
        if any(rest):
            rows.append(["others"] + [figure(value) for value in rest] + [figure(sum(rest))])
        note = ("The signal is traced back through buffers and inverters to its port, flop, macro or gate, "
                "and its unit taken from the net's or the driver's name, or else from the nearest named cell."
                if measure else
                "The pin that most of each cell's end loads share, through the repair's own buffers.")
        report += [title, "-" * len(title), "", note, "",
                   rst_table(["signal" if measure else "end pins"] + placed + ["all"], rows), ""]

    return report


def main():
    parser = argparse.ArgumentParser(description="cells by class at synthesis and on the layout")
    parser.add_argument("--synthesis", required=True, help="netlist of synthesis")
    parser.add_argument("--layout", required=True, help="DEF of the final layout")
    parser.add_argument("--netlist", help="netlist of the final layout, held to the DEF")
    parser.add_argument("--stage", action="append", default=[], help="DEF of an earlier stage, in flow order")
    parser.add_argument("--settings", required=True, help="floorplan settings with the band order")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    failures = []
    cells = read_lef(args.lef)
    if not cells:
        raise SystemExit(f"FAIL  no cell views in {args.lef}")
    synthesis = synthesis_instances(args.synthesis)
    layout = Layout(args.layout, nets=True)
    layout.cells = cells
    if not layout.nets:
        failures.append(f"no nets in {args.layout}")

    # every instance in a class, and every master with a size
    classes = {}
    synthesis_classes = {}
    for source, instances, target in (("synthesis", synthesis, synthesis_classes),
                                      ("layout", {name: value[0] for name, value in layout.components.items()}, classes)):
        for name, master in instances.items():
            label = classify(name, master)
            if master not in cells:
                failures.append(f"unclassified  {source}  {name}  {master}: no cell view")
                label = None
            elif label is None:
                failures.append(f"unclassified  {source}  {name}  {master}")
            target[name] = label

    if args.netlist:
        written = synthesis_instances(args.netlist)
        placed = {name: value[0] for name, value in layout.components.items()}
        missing = sorted(set(placed) - set(written))
        extra = sorted(set(written) - set(placed))
        changed = sorted(name for name in set(placed) & set(written) if placed[name] != written[name])
        for label, names in (("in the DEF, not the netlist", missing), ("in the netlist, not the DEF", extra),
                             ("of another master in the netlist", changed)):
            if names:
                failures.append(f"{len(names)} instances {label}, such as {names[0]}")

    report = ["Cell classes", "============", ""]
    report.append(f"Synthesis: {args.synthesis}, {len(synthesis):,} instances.")
    report.append(f"Layout: {args.layout}, {len(layout.components):,} components and {len(layout.nets):,} nets"
                  + (f", held to {args.netlist}." if args.netlist else "."))
    report.append("Areas are the cells' outlines in the LEF views.")
    report.append("")

    # counts and areas by class
    count = {"synthesis": Counter(), "layout": Counter()}
    area = {"synthesis": defaultdict(float), "layout": defaultdict(float)}
    for name, label in synthesis_classes.items():
        if label:
            count["synthesis"][label] += 1
            area["synthesis"][label] += area_of(layout, synthesis[name])
    for name, label in classes.items():
        if label:
            count["layout"][label] += 1
            area["layout"][label] += area_of(layout, layout.components[name][0])
    order = [label for label, *_ in CLASSES]
    order = [label for label in order if label != "macros"] + ["macros"]
    origins = {label: origin for label, origin, *_ in CLASSES}
    rows = []
    for label in order:
        stage_counts = [count[stage][label] for stage in ("synthesis", "layout")]
        if not any(stage_counts):
            continue
        rows.append([label, origins[label] if label in ADDED or label == "tie cells" else "synthesis",
                     figure(stage_counts[0]), figure(area["synthesis"][label]),
                     figure(stage_counts[1]), figure(area["layout"][label])])
    bare = {"fill", "decap", "macros"}
    for title, keep in (("Total without fill, decap and macros", lambda label: label not in bare),
                        ("Total", lambda label: True)):
        rows.append([title, "",
                     figure(sum(value for label, value in count["synthesis"].items() if keep(label))),
                     figure(sum(value for label, value in area["synthesis"].items() if keep(label))),
                     figure(sum(value for label, value in count["layout"].items() if keep(label))),
                     figure(sum(value for label, value in area["layout"].items() if keep(label)))])
    report += ["Cells by class", "--------------", "",
               rst_table(("class", "added by", "synthesis cells", "synthesis um2", "layout cells", "layout um2"), rows),
               ""]

    report += ["Patterns", "--------", "",
               "A cell takes the first class whose master and instance name both match.", "",
               rst_table(("class", "master", "instance name"),
                         [[label, f"``{master}``", f"``{name}``"] for label, _, master, name in CLASSES]), ""]

    # where each class first appears
    if args.stage:
        stage_counts = []
        for path in args.stage:
            stage = Layout(path)
            stage_count = Counter()
            for name, (master, *_rest) in stage.components.items():
                label = classify(name, master)
                stage_count[label or "unclassified"] += 1
            if stage_count["unclassified"]:
                failures.append(f"{stage_count['unclassified']} unclassified instances in {path}")
            stage_counts.append((os.path.basename(path).split(".")[0], stage_count))
        stage_counts.append(("final", count["layout"]))
        rows = []
        for label in order:
            if any(stage_count[label] for _, stage_count in stage_counts):
                rows.append([label] + [figure(stage_count[label]) for _, stage_count in stage_counts])
        rows.append(["all"] + [figure(sum(stage_count.values())) for _, stage_count in stage_counts])
        report += ["By stage", "--------", "",
                   rst_table(["class"] + [stage for stage, _ in stage_counts], rows), ""]

    # share of repair and hold cells
    placed_total = sum(value for label, value in count["layout"].items() if label not in bare)
    placed_area = sum(value for label, value in area["layout"].items() if label not in bare)
    repair_count = sum(count["layout"][label] for label in REPAIR)
    repair_area = sum(area["layout"][label] for label in REPAIR)
    report += ["Repair and hold cells", "---------------------", "",
               f"Repair and hold cells: {repair_count:,} of {placed_total:,} cells without fill, decap and macros "
               f"({100.0 * repair_count / max(placed_total, 1):.1f}%), {repair_area:,.0f} of {placed_area:,.0f} um2 "
               f"({100.0 * repair_area / max(placed_area, 1):.1f}%).", ""]

    if layout.nets:
        try:
            report += analysis(layout, classes, count, args.settings)
        except ValueError as error:
            failures.append(f"no analysis of repair cells: {error}")

    if failures:
        report += ["Failures", "--------", ""] + [f"* {failure}" for failure in failures] + [""]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(report))
    for failure in failures[:50]:
        print(f"FAIL  {failure}")
    if len(failures) > 50:
        print(f"FAIL  {len(failures) - 50} more in {args.out}")
    for label in order:
        if count["layout"][label] or count["synthesis"][label]:
            print(f"{label:26s} {count['synthesis'][label]:8d} {count['layout'][label]:8d}")
    if failures:
        print(f"cell classes: FAIL, {len(failures)} failures")
        return 1
    print(f"cell classes: PASS, every instance classified, report in {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)
