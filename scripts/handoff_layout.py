"""Ports, pins, nets and cell antenna data read from the final layout."""

import re

DBU = 1000.0


def port_order(rtl, top):
    """Bit names in the order of the top module's ports, bits ascending."""
    text = open(rtl).read()
    header = re.search(r"module\s+%s\b.*?\)\s*\((.*?)\);" % top, text, re.S)
    if not header:
        raise SystemExit(f"no port list of {top} in {rtl}")
    names = []
    for direction, high, low, name in re.findall(
            r"\b(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header.group(1)):
        if high:
            first, last = sorted((int(high), int(low)))
            names += [f"{name}[{bit}]" for bit in range(first, last + 1)]
        else:
            names.append(name)
    if not names:
        raise SystemExit(f"no ports of {top} in {rtl}")
    return names


def sections(path, wanted):
    """Lines of the named DEF sections, read in one pass."""
    found = {name: [] for name in wanted}
    current = None
    with open(path) as reader:
        for line in reader:
            head = line.split(None, 1)[0] if line.strip() else ""
            if current is None and head in found:
                current = head
                found[current].append(line)
                continue
            if current is not None:
                if line.startswith("END " + current):
                    current = None
                else:
                    found[current].append(line)
    return found


def die_area(path):
    with open(path) as reader:
        for line in reader:
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                return tuple(int(value) / DBU for value in match.groups())
    raise SystemExit(f"no DIEAREA in {path}")


def pins(lines):
    """name -> net, direction, use and shapes (layer, x0, y0, x1, y1) in microns."""
    found = {}
    text = "".join(lines[1:])
    for entry in text.split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        net = re.search(r"\+ NET (\S+)", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        shapes = []
        for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not layer or not place:
                raise SystemExit(f"pin {name}: unparsed port: {port.strip()}")
            if place.group(3) != "N":
                raise SystemExit(f"pin {name}: orientation {place.group(3)} is not handled")
            x, y = int(place.group(1)), int(place.group(2))
            box = [int(value) for value in layer.groups()[1:]]
            shapes.append((layer.group(1), (x + box[0]) / DBU, (y + box[1]) / DBU,
                           (x + box[2]) / DBU, (y + box[3]) / DBU))
        found[name] = {
            "net": net.group(1) if net else name,
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    return found


def components(lines):
    found = {}
    for line in lines:
        match = re.match(r"\s*- (\S+) (\S+)", line)
        if match:
            found[match.group(1)] = match.group(2)
    return found


def port_nets(lines):
    """net -> (instance, pin) pairs, for the nets that reach a port."""
    found = {}
    entry = []
    for line in lines[1:]:
        stripped = line.strip()
        if stripped.startswith("- "):
            entry = [stripped]
        elif entry:
            entry.append(stripped)
        if entry and (stripped.endswith(";") or stripped.startswith("+")):
            text = " ".join(entry)
            if "( PIN " in text:
                head = text.split("+", 1)[0]
                name = head.split()[1]
                found[name] = [(inst, pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)
                               if inst != "PIN"]
            entry = []
    return found


def cell_antenna(lef_paths):
    """(macro, pin) -> gate area, diffusion area and direction, from the cell LEF."""
    found = {}
    for path in lef_paths:
        macro = pin = None
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
            elif fields[0] == "PIN" and macro:
                pin = fields[1]
                found[(macro, pin)] = {"gate": 0.0, "diff": 0.0, "direction": ""}
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                pin = None
            elif pin and fields[0] == "DIRECTION":
                found[(macro, pin)]["direction"] = fields[1]
            elif pin and fields[0] == "ANTENNAGATEAREA":
                found[(macro, pin)]["gate"] = max(found[(macro, pin)]["gate"], float(fields[1]))
            elif pin and fields[0] == "ANTENNADIFFAREA":
                found[(macro, pin)]["diff"] = max(found[(macro, pin)]["diff"], float(fields[1]))
    return found


def net_antenna(connections, masters, cells):
    """Gate area of the inputs and diffusion area of the outputs and diodes on a net."""
    gate = diff = 0.0
    for inst, pin in connections:
        master = masters.get(inst)
        data = cells.get((master, pin))
        if data is None:
            raise SystemExit(f"no LEF pin {master}/{pin} for {inst}")
        gate += data["gate"]
        diff += data["diff"]
    return gate, diff


def edge_of(shape, die):
    """Die edge that a pin shape touches, and its offset along that edge from the lower or left corner."""
    _, x0, y0, x1, y1 = shape
    left, bottom, right, top = die
    if x0 <= left:
        return "west", (y0 + y1) / 2 - bottom
    if x1 >= right:
        return "east", (y0 + y1) / 2 - bottom
    if y0 <= bottom:
        return "south", (x0 + x1) / 2 - left
    if y1 >= top:
        return "north", (x0 + x1) / 2 - left
    return "inside", None
