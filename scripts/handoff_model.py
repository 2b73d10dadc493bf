"""Time the hand-off Liberty model against the flat block, port by port.

wrapper NETLIST OUT      a top with the block's ports around one model instance
sdc LIBERTY_SDC OUT      the model's constraints with every port delay at zero
loaded LIBERTY SDC OUT   the same constraints with each output at the top of
                         the model's load table, as the model's input checks see it
compare [--inputs] SDC FLAT MODEL [LIMIT...]
                         setup, hold and clock-to-output of each port group, or
                         setup and hold alone; a limit is PORT or PORT:FIGURE
                         (setup, hold, late, early), reported and not failed
"""

import re
import sys
from collections import defaultdict

TOLERANCE = 0.02
# figures near zero are held to this many nanoseconds instead
FLOOR = 0.005


def wrapper(netlist, target, top="kanyakumari"):
    text = open(netlist).read()
    header = re.search(r"module\s+%s\s*\((.*?)\);(.*?)(?:\n\s*wire|\n\s*\w+\s+\S+\s*\()" % top, text, re.S)
    if not header:
        sys.exit(f"no module {top} in {netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", header.group(2), re.M)
    if len(declarations) != len(ports):
        sys.exit(f"{netlist}: {len(ports)} ports but {len(declarations)} declarations")
    with open(target, "w") as writer:
        writer.write(f"module {top}_model ({', '.join(ports)});\n")
        for direction, width, name in declarations:
            writer.write(f"  {direction} {width or ''}{name};\n")
        connections = ",\n    ".join(f".{name}({name})" for name in ports)
        writer.write(f"  {top} block (\n    {connections});\nendmodule\n")
    print(f"{target}: {len(ports)} ports")


def zero_delays(source, target):
    changed = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("current_design"):
                continue
            if line.startswith(("set_input_delay", "set_output_delay")):
                line = re.sub(r"^(set_\w+_delay) \S+", r"\1 0.0", line)
                line = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", line)
                changed += 1
            writer.write(line)
    if changed == 0:
        sys.exit(f"no port delay in {source}")
    print(f"{target}: {changed} port delays at zero")


def liberty_templates(text):
    """Load axis of every table template that has one."""
    axes = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        variables = dict(re.findall(r"variable_(\d) : (\w+);", body))
        indices = dict(re.findall(r'index_(\d)\("([^"]*)"\)', body))
        for number, variable in variables.items():
            if variable == "total_output_net_capacitance":
                axes[match.group(1)] = [float(value) for value in indices[number].split(",")]
    return axes


def loaded(liberty, source, target):
    text = open(liberty).read()
    axes = liberty_templates(text)
    loads = {}
    for block in re.split(r"\n\s*pin\(", text)[1:]:
        header = re.match(r'"?([^")]+)"?\)\s*\{\s*direction : (\w+);', block)
        if not header:
            sys.exit(f"{liberty}: unparsed pin: {block.splitlines()[0]}")
        name, direction = header.groups()
        if direction != "output":
            continue
        # a bus group that follows the pin holds no table of its own
        block = re.split(r"\n\s*bus\(", block)[0]
        tables = [axes[template] for template in re.findall(r"\((\w+)\)\s*\{", block) if template in axes]
        if not tables:
            sys.exit(f"{liberty}: output {name} has no delay table over load")
        # the first point of the axis is the port's own net, the last the
        # largest total load of the sweep
        loads[name] = max(axis[-1] for axis in tables) - min(axis[0] for axis in tables)
    if not loads:
        sys.exit(f"{liberty}: no output pin")
    with open(source) as reader, open(target, "w") as writer:
        writer.write(reader.read())
        for name, load in sorted(loads.items()):
            writer.write(f"set_load -pin_load {load:.6f} [get_ports {{{name}}}]\n")
    print(f"{target}: {len(loads)} outputs at the model's top load, {min(loads.values()):.4f} to {max(loads.values()):.4f} pF")


def clocks(sdc):
    found = {}
    for line in open(sdc):
        match = re.match(r"create_clock -name (\S+) -period (\S+)", line)
        if match:
            found[match.group(1)] = {"period": float(match.group(2)), "setup": 0.0, "hold": 0.0}
        match = re.match(r"set_clock_uncertainty -(setup|hold) (\S+) (\S+)", line)
        if match:
            found[match.group(3)][match.group(1)] = float(match.group(2))
    if not found:
        sys.exit(f"no clock in {sdc}")
    return found


def port_figures(log, clock_table):
    """Setup and hold times of inputs, late and early clock-to-output of outputs."""
    figures = {}
    for line in open(log):
        if not line.startswith("port "):
            continue
        fields = line.split()
        if len(fields) != 6:
            sys.exit(f"{log}: unparsed line: {line.strip()}")
        _, port, direction, clock, setup, hold = fields
        if clock not in clock_table:
            sys.exit(f"{log}: unknown clock {clock}")
        values = clock_table[clock]
        late = None if setup == "none" else float(setup)
        early = None if hold == "none" else float(hold)
        if direction == "input":
            figures[(port, clock, "setup")] = None if late is None else values["period"] - values["setup"] - late
            figures[(port, clock, "hold")] = None if early is None else -early - values["hold"]
        else:
            figures[(port, clock, "late clock-to-output")] = None if late is None else values["period"] - values["setup"] - late
            figures[(port, clock, "early clock-to-output")] = None if early is None else early + values["hold"]
    if not figures:
        sys.exit(f"{log}: no port figures")
    return figures


def group_of(port):
    return port.split("[")[0]


def limited(limits, port, kind):
    for limit in limits:
        name, _, figure = limit.partition(":")
        if name == port and figure in ("", kind.split()[0]):
            return True
    return False


def compare(sdc, flat_log, model_log, *limits, inputs_only=False):
    clock_table = clocks(sdc)
    flat = port_figures(flat_log, clock_table)
    model = port_figures(model_log, clock_table)
    failures, known, bad_limits = [], [], []
    for limit in limits:
        name, _, figure = limit.partition(":")
        if figure not in ("", "setup", "hold", "late", "early"):
            bad_limits.append(f"limit {limit}: unknown figure {figure}")
        elif not any(port == name for port, _, _ in flat):
            bad_limits.append(f"limit {limit}: no such port in {flat_log}")
    groups = defaultdict(list)
    for key in sorted(set(flat) | set(model)):
        port, clock, kind = key
        if inputs_only and kind not in ("setup", "hold"):
            continue
        expected, seen = flat.get(key), model.get(key)
        if expected is None and seen is None:
            continue
        if expected is None or seen is None:
            failures.append(f"{port} {clock} {kind}: flat {expected}, model {seen}")
            continue
        error = abs(seen - expected) / max(abs(expected), 1e-9)
        groups[(group_of(port), clock, kind)].append((port, expected, seen, error))
        if error > TOLERANCE and abs(seen - expected) > FLOOR:
            text = f"{port} {clock} {kind}: flat {expected:.4f}, model {seen:.4f} ({100 * error:.1f}%)"
            if limited(limits, port, kind):
                known.append(text)
            else:
                failures.append(text)

    # worst of each group, in the order of setup, hold and the two delays
    worst_first = {"setup": max, "hold": max, "late clock-to-output": max, "early clock-to-output": min}
    print(f"{'ports':<12} {'clock':<6} {'figure':<22} {'flat ns':>9} {'model ns':>9} {'largest error':>14}")
    for (group, clock, kind), rows in sorted(groups.items()):
        pick = worst_first[kind]
        flat_worst = pick(row[1] for row in rows)
        model_worst = pick(row[2] for row in rows)
        largest = max(row[3] for row in rows)
        print(f"{group:<12} {clock:<6} {kind:<22} {flat_worst:9.4f} {model_worst:9.4f} {100 * largest:13.2f}%")
    for text in known:
        print(f"LIMIT {text}")
    for failure in bad_limits + failures:
        print(f"FAIL  {failure}")
    checked = sum(len(rows) for rows in groups.values())
    print(f"{checked - len(failures) - len(known)} passed, {len(known)} known limits, {len(failures) + len(bad_limits)} failed")
    return not failures and not bad_limits


def main():
    command, arguments = sys.argv[1], sys.argv[2:]
    if command == "wrapper":
        wrapper(*arguments)
    elif command == "sdc":
        zero_delays(*arguments)
    elif command == "loaded":
        loaded(*arguments)
    elif command == "compare":
        inputs_only = arguments[:1] == ["--inputs"]
        if inputs_only:
            arguments = arguments[1:]
        sys.exit(0 if compare(*arguments, inputs_only=inputs_only) else 1)
    else:
        sys.exit(f"unknown command {command}")


if __name__ == "__main__":
    main()
