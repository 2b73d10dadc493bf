import argparse
import sys

from netlist import Netlist, Placement, read_lef

parser = argparse.ArgumentParser(description="pass-through stages of a scan-inserted netlist")
parser.add_argument("netlist")
parser.add_argument("def_file")
parser.add_argument("lef", nargs="+")
parser.add_argument("--scan-cell", default="sg13g2_sdfrbp_1")
parser.add_argument("--bits", type=int, default=130)
parser.add_argument("--edge-um", type=float, default=150.0)
args = parser.parse_args()

cells = read_lef(args.lef)
design = Netlist(args.netlist)
design.hook_directions(cells)
placement = Placement(args.def_file)


def is_flop(instance):
    view = cells.get(instance.cell)
    return view is not None and {"CLK", "D", "Q"} <= set(view.pins)


source = design.source


# the port behind a pin, through repeaters and the given output to input steps
def port_behind(net, through=None):
    for _ in range(1000):
        start, driver, _ = source(net)
        if driver is None:
            return start
        instance, pin = driver
        step = (through or {}).get(instance.cell, {}).get(pin)
        if step is None:
            return f"{instance.cell}/{pin}"
        net = instance.pins.get(step)
    return "a loop"


clock_gates = {}
for name, view in cells.items():
    if {"GCLK", "CLK"} <= set(view.pins):
        clock_gates[name] = {"GCLK": "CLK"}

# each bit traced back from its output port, two flops and then the input port
stages = {}
faults = {"stages": [], "polarity": []}
for bit in range(args.bits):
    out_net = f"pass_out[{bit}]"
    in_net = f"pass_in[{bit}]"
    if out_net not in design.port_bits("pass_out") or in_net not in design.port_bits("pass_in"):
        faults["stages"].append(f"{bit}:no port")
        continue
    flops = []
    net = out_net
    inversions = 0
    ending = ""
    while True:
        start, driver, flips = source(net)
        inversions += flips
        if driver is None:
            ending = "port" if start == in_net else f"net {start}"
            break
        instance, pin = driver
        if not is_flop(instance):
            ending = f"{instance.cell}"
            break
        if pin == "Q_N":
            inversions += 1
        flops.append(instance)
        if len(flops) > 3:
            break
        net = instance.pins.get("D")
    if ending != "port" or len(flops) != 2:
        faults["stages"].append(f"{bit}:{len(flops)} flops to {ending or 'more'}")
        continue
    if inversions % 2:
        faults["polarity"].append(str(bit))
    stages[bit] = (flops[1], flops[0])

failures = 0
passed = 0


def verdict(name, good, detail):
    global failures, passed
    if good:
        passed += 1
    else:
        failures += 1
    print(f"{'PASS' if good else 'FAIL'}  {name:<22} {detail}")


def listing(items):
    return " ".join(items[:6]) + (" ..." if len(items) > 6 else "")


verdict("pass-through stages", not faults["stages"] and len(stages) == args.bits,
        f"{len(stages)} of {args.bits} bits with two register stages {listing(faults['stages'])}".rstrip())
verdict("pass-through polarity", not faults["polarity"],
        f"{len(faults['polarity'])} bits inverted {listing(faults['polarity'])}".rstrip())

# the stages themselves: scan flops on clk, scan enable from scan_en, reset not tied off
wrong_cell = []
wrong_clock = []
wrong_enable = []
tied_reset = []
for bit, pair in sorted(stages.items()):
    for number, flop in enumerate(pair, 1):
        label = f"{bit}.{number}"
        if flop.cell != args.scan_cell:
            wrong_cell.append(f"{label}:{flop.cell}")
            continue
        clock = port_behind(flop.pins.get("CLK"), clock_gates)
        if clock != "clk":
            wrong_clock.append(f"{label}:{clock}")
        enable = port_behind(flop.pins.get("SCE"))
        if enable != "scan_en":
            wrong_enable.append(f"{label}:{enable}")
        reset_start, reset_driver, _ = source(flop.pins.get("RESET_B"))
        if reset_start == "1'b1" or (reset_driver and "tie" in reset_driver[0].cell):
            tied_reset.append(label)
count = 2 * len(stages)
verdict("stage cells", count > 0 and not wrong_cell, f"{count - len(wrong_cell)} of {count} are {args.scan_cell} {listing(wrong_cell)}".rstrip())
verdict("stage clocks", count > 0 and not wrong_clock, f"{count - len(wrong_clock)} of {count} on clk {listing(wrong_clock)}".rstrip())
verdict("stage scan enables", count > 0 and not wrong_enable, f"{count - len(wrong_enable)} of {count} shift on scan_en {listing(wrong_enable)}".rstrip())
verdict("stage resets", count > 0 and not tied_reset, f"{len(tied_reset)} with the reset tied off {listing(tied_reset)}".rstrip())

# stage 1 beside the west edge, stage 2 beside the east edge, by cell centre
west, south, east, north = placement.die
for number, side in ((1, "west"), (2, "east")):
    distances = []
    missing = []
    for bit, pair in sorted(stages.items()):
        name = pair[number - 1].name
        if name not in placement.components:
            missing.append(name)
            continue
        x, _ = placement.centre(name, cells)
        distances.append((x - west if side == "west" else east - x, bit))
    far = [f"{bit}:{distance:.0f}" for distance, bit in sorted(distances, reverse=True) if distance > args.edge_um]
    worst = max(distances)[0] if distances else float("nan")
    good = bool(distances) and not far and not missing
    verdict(f"stage {number} near {side}", good,
            f"{len(distances) - len(far)} of {len(stages)} within {args.edge_um:.0f} um, worst {worst:.1f} um"
            f"{', unplaced ' + str(len(missing)) if missing else ''} {listing(far)}".rstrip())


# the registers that sample the fft_* inputs and drive the det_* outputs,
# through repeaters only, beside the edge of their pins
def registers_after(net):
    found = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design.loads.get(net, []):
            if instance == "assign":
                pending.append(pin)
            elif is_flop(instance) and pin == "D":
                found.append(instance)
            elif design.is_repeater(instance):
                pending.append(instance.pins.get(cells[instance.cell].outputs()[0]))
    return found


def port_registers(names, side):
    registers = []
    faults = []
    for name in names:
        for bit in design.port_bits(name):
            if side == "west":
                found = registers_after(bit)
            else:
                _, driver, _ = source(bit)
                found = [driver[0]] if driver and is_flop(driver[0]) and driver[1] in ("Q", "Q_N") else []
            if not found:
                faults.append(f"{bit}:no register")
            registers.extend((bit, instance) for instance in found)
    return registers, faults


for label, names, side in (("fft inputs", ("fft_valid", "fft_sos", "fft_data"), "west"),
                           ("det outputs", ("det_valid", "det_flag", "det_lag", "det_metric"), "east")):
    registers, faults = port_registers(names, side)
    distances = []
    for bit, instance in registers:
        if instance.name not in placement.components:
            faults.append(f"{bit}:unplaced")
            continue
        x, _ = placement.centre(instance.name, cells)
        distance = x - west if side == "west" else east - x
        distances.append(distance)
        if distance > args.edge_um:
            faults.append(f"{bit}:{distance:.0f}")
    worst = max(distances) if distances else float("nan")
    verdict(f"{label} near {side}", bool(distances) and not faults,
            f"{len(distances)} registers, {len(faults)} faults, worst {worst:.1f} um from the edge {listing(faults)}".rstrip())

print(f"{passed} passed, {failures} failed")
sys.exit(1 if failures else 0)
