"""Hand-off abstract from the router's: pins in port order, antenna data on
every signal pin, and obstructions that leave the pin shapes open."""

import re
import sys

import handoff_layout as layout

OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def split_macro(text):
    head, rest = text.split("\n  PIN ", 1)
    body, tail = rest.split("\n  OBS\n", 1)
    blocks = {}
    for block in ("  PIN " + body).split("\n  PIN ")[0:]:
        block = block if block.startswith("  PIN ") else "  PIN " + block
        name = block.split()[1]
        blocks[name] = block.rstrip("\n")
    end = tail.split("\n  END\n", 1)[1]
    return head, blocks, end


def pin_rects(block):
    rects = []
    layer = None
    for line in block.splitlines():
        fields = line.split()
        if fields[:1] == ["LAYER"]:
            layer = fields[1]
        elif fields[:1] == ["RECT"]:
            rects.append((layer, *[float(value) for value in fields[1:5]]))
    return rects


def with_antenna(block, gate, diff):
    """Gate and diffusion area as the cells on the pin's net give them.

    The router leaves out a kind that the net lacks, and on a net that joins
    two ports it gives each port half the driver's diffusion; a chip's antenna
    check at either pin sees all of it, so the whole area is written.
    """
    lines = [line for line in block.splitlines()
             if not line.strip().startswith(("ANTENNAGATEAREA", "ANTENNADIFFAREA"))]
    at = next(index for index, line in enumerate(lines) if line.strip().startswith("USE ")) + 1
    lines.insert(at, f"    ANTENNADIFFAREA {diff:.6f} ;")
    model = next((index for index, line in enumerate(lines) if "ANTENNAMODEL" in line), None)
    if model is None:
        lines[at + 1:at + 1] = ["    ANTENNAMODEL OXIDE1 ;", f"    ANTENNAGATEAREA {gate:.6f} ;"]
    else:
        lines.insert(model + 1, f"    ANTENNAGATEAREA {gate:.6f} ;")
    return "\n".join(lines)


def open_rects(die, holes):
    """The die less the holes, as rectangles in vertical strips merged along x."""
    left, bottom, right, top = die
    edges = sorted({left, right} | {x for hole in holes for x in (hole[0], hole[2])})
    strips = []
    for x0, x1 in zip(edges, edges[1:]):
        if x1 <= x0:
            continue
        cuts = sorted((hole[1], hole[3]) for hole in holes if hole[0] <= x0 and hole[2] >= x1)
        spans, y = [], bottom
        for y0, y1 in cuts:
            if y0 > y:
                spans.append((y, y0))
            y = max(y, y1)
        if y < top:
            spans.append((y, top))
        if strips and strips[-1][2] == spans and strips[-1][1] == x0:
            strips[-1][1] = x1
        else:
            strips.append([x0, x1, spans])
    return [(x0, y0, x1, y1) for x0, x1, spans in strips for y0, y1 in spans]


def main():
    router_lef, def_path, rtl, top, target = sys.argv[1:6]
    cell_lefs = sys.argv[6:]
    text = open(router_lef).read()
    head, blocks, end = split_macro(text)
    order = layout.port_order(rtl, top)

    missing = [name for name in order if name not in blocks]
    extra = [name for name in blocks if name not in order and name not in ("VDD", "VSS")]
    if missing or extra:
        sys.exit(f"abstract and ports differ: missing {missing[:5]}, extra {extra[:5]}")

    found = layout.sections(def_path, ["COMPONENTS", "NETS", "PINS"])
    masters = layout.components(found["COMPONENTS"])
    nets = layout.port_nets(found["NETS"])
    pins = layout.pins(found["PINS"])
    cells = layout.cell_antenna(cell_lefs)
    die = layout.die_area(def_path)

    signal = []
    for name in order:
        gate, diff = layout.net_antenna(nets.get(pins[name]["net"], []), masters, cells)
        signal.append(with_antenna(blocks[name], gate, diff))

    holes = {}
    for name in list(blocks):
        for layer, *box in pin_rects(blocks[name]):
            holes.setdefault(layer, []).append(box)

    obstruction = ["  OBS"]
    for layer in OBSTRUCTED:
        obstruction.append(f"    LAYER {layer} ;")
        for x0, y0, x1, y1 in open_rects(die, holes.get(layer, [])):
            obstruction.append(f"     RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;")
    obstruction.append("  END")

    head = "\n".join(line for line in head.splitlines() if not line.startswith("# generated-by"))
    with open(target, "w") as writer:
        writer.write(head + "\n")
        writer.write("\n".join(signal + [blocks["VDD"], blocks["VSS"]]) + "\n")
        writer.write("\n".join(obstruction) + "\n")
        writer.write(end if end.endswith("\n") else end + "\n")
    print(f"{target}: {len(signal)} signal pins in port order, supply pins VDD and VSS, "
          f"{len(obstruction) - 2 - len(OBSTRUCTED)} obstruction rectangles")


if __name__ == "__main__":
    main()
