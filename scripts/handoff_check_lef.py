"""Check the hand-off abstract against the final layout."""

import sys

import handoff_layout as layout

OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLY_LAYER = "TopMetal1"
FEEDS_PER_EDGE = 3
CLOSE = 0.0005


def read_lef(path):
    pins, order, obstructions, size = {}, [], {}, None
    pin = layer = None
    in_obs = False
    for number, line in enumerate(open(path), 1):
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        word = fields[0]
        if word == "SIZE":
            size = (float(fields[1]), float(fields[3]))
        elif word == "PIN":
            pin = fields[1]
            order.append(pin)
            pins[pin] = {"direction": None, "use": None, "gate": None, "diff": None, "rects": []}
        elif word == "END" and pin and fields[1:2] == [pin]:
            pin = None
        elif word == "OBS":
            in_obs = True
        elif word == "END" and in_obs and len(fields) == 1:
            in_obs = False
        elif word == "LAYER" and (pin or in_obs):
            layer = fields[1]
        elif word == "RECT":
            box = tuple(float(value) for value in fields[1:5])
            if pin:
                pins[pin]["rects"].append((layer, *box))
            elif in_obs:
                obstructions.setdefault(layer, []).append(box)
            else:
                raise SystemExit(f"{path}:{number}: rectangle outside a pin or the obstructions")
        elif pin and word in ("DIRECTION", "USE"):
            pins[pin][word.lower()] = fields[1]
        elif pin and word == "ANTENNAGATEAREA":
            pins[pin]["gate"] = float(fields[1])
        elif pin and word == "ANTENNADIFFAREA":
            pins[pin]["diff"] = float(fields[1])
    return pins, order, obstructions, size


def same(a, b):
    return all(abs(x - y) <= CLOSE for x, y in zip(a, b))


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > CLOSE and min(a[3], b[3]) - max(a[1], b[1]) > CLOSE


def union_area(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= x0 and rect[2] >= x1)
        covered, reach = 0.0, None
        for y0, y1 in spans:
            if reach is None or y0 > reach:
                covered += y1 - y0
                reach = y1
            elif y1 > reach:
                covered += y1 - reach
                reach = y1
        area += covered * (x1 - x0)
    return area


def main():
    lef_path, def_path, rtl, top = sys.argv[1:5]
    cell_lefs = sys.argv[5:]
    results = []

    def judge(name, faults):
        results.append(not faults)
        if faults:
            print(f"FAIL  {name}: {len(faults)} faults, first: {'; '.join(faults[:3])}")
        else:
            print(f"PASS  {name}")

    pins, order, obstructions, size = read_lef(lef_path)
    ports = layout.port_order(rtl, top)
    found = layout.sections(def_path, ["COMPONENTS", "NETS", "PINS"])
    drawn = layout.pins(found["PINS"])
    masters = layout.components(found["COMPONENTS"])
    nets = layout.port_nets(found["NETS"])
    cells = layout.cell_antenna(cell_lefs)
    die = layout.die_area(def_path)
    left, bottom, right, top_edge = die

    judge("outline", [] if size and same(size, (right - left, top_edge - bottom))
          else [f"SIZE {size} against the die {die}"])

    judge("ports present", [f"{name} missing" for name in ports if name not in pins]
          + [f"{name} is no port" for name in pins if name not in ports and name not in ("VDD", "VSS")])

    signal_order = [name for name in order if name not in ("VDD", "VSS")]
    faults = []
    for index, (seen, wanted) in enumerate(zip(signal_order, ports)):
        if seen != wanted:
            faults.append(f"pin {index} is {seen}, port order gives {wanted}")
            break
    judge("port order", faults)

    faults = []
    for name in ports:
        if name not in pins or name not in drawn:
            continue
        lef_rects = sorted(pins[name]["rects"])
        def_rects = sorted(drawn[name]["shapes"])
        if len(lef_rects) != len(def_rects) or not all(
                a[0] == b[0] and same(a[1:], b[1:]) for a, b in zip(lef_rects, def_rects)):
            faults.append(f"{name} {lef_rects} against the layout's {def_rects}")
            continue
        for layer, x0, y0, x1, y1 in lef_rects:
            if x0 < left - CLOSE or y0 < bottom - CLOSE or x1 > right + CLOSE or y1 > top_edge + CLOSE:
                faults.append(f"{name} outside the die")
            elif layout.edge_of((layer, x0, y0, x1, y1), die)[0] == "inside":
                faults.append(f"{name} off the die edge")
        if pins[name]["direction"] != drawn[name]["direction"]:
            faults.append(f"{name} direction {pins[name]['direction']}, layout {drawn[name]['direction']}")
    judge("pin shapes", faults)

    faults = []
    for rail, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if rail not in pins or rail not in drawn:
            faults.append(f"{rail} missing")
            continue
        rects = pins[rail]["rects"]
        if pins[rail]["use"] != use:
            faults.append(f"{rail} USE {pins[rail]['use']}")
        if sorted(rects) != sorted(drawn[rail]["shapes"]) and not all(
                a[0] == b[0] and same(a[1:], b[1:]) for a, b in zip(sorted(rects), sorted(drawn[rail]["shapes"]))):
            faults.append(f"{rail} shapes differ from the layout's feed points")
        for edge in ("north", "south"):
            count = sum(1 for rect in rects if rect[0] == SUPPLY_LAYER and layout.edge_of(rect, die)[0] == edge)
            if count != FEEDS_PER_EDGE:
                faults.append(f"{rail} has {count} feed points on the {edge} edge on {SUPPLY_LAYER}")
        if len(rects) != 2 * FEEDS_PER_EDGE:
            faults.append(f"{rail} has {len(rects)} shapes")
    judge("supply pins", faults)

    faults = []
    for name in ports:
        if name not in pins:
            continue
        gate, diff = layout.net_antenna(nets.get(drawn[name]["net"], []), masters, cells)
        for kind, wanted in (("gate", gate), ("diff", diff)):
            seen = pins[name][kind]
            if seen is None:
                faults.append(f"{name} has no ANTENNA{kind.upper()}AREA")
            elif abs(seen - wanted) > 1e-4 + 1e-3 * wanted:
                faults.append(f"{name} ANTENNA{kind.upper()}AREA {seen}, cells on its net give {wanted:.6f}")
    judge("antenna data", faults)

    faults = []
    for layer in OBSTRUCTED:
        blocked = obstructions.get(layer, [])
        if not blocked:
            faults.append(f"no obstruction on {layer}")
            continue
        holes = [rect[1:] for pin in pins.values() for rect in pin["rects"] if rect[0] == layer]
        crossing = [(hole, rect) for hole in holes for rect in blocked if overlap(hole, rect)]
        if crossing:
            faults.append(f"{layer}: obstruction over a pin at {crossing[0][0]}")
        open_area = (right - left) * (top_edge - bottom) - union_area(blocked + holes)
        if open_area > 1e-3:
            faults.append(f"{layer}: {open_area:.3f} um2 of the die neither pin nor obstruction")
    judge("obstructions", faults)

    print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
