"""Check that a hand-off SDC stands alone: plain SDC commands and numbers,
no helper, no variable, no script and no path of the machine that wrote it."""

import re
import sys

COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_clock_groups",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_case_analysis", "set_timing_derate", "set_driving_cell",
    "set_input_transition", "set_load", "set_max_transition", "set_max_fanout",
    "set_max_capacitance", "set_disable_timing", "set_clock_sense", "set_sense",
    "set_min_pulse_width", "set_operating_conditions", "set_wire_load_model", "set_units",
}
HELPERS = re.compile(r"at_mean_arrival|mean_clock_arrival|clock_arrival|sdc\.tcl|\bsource\b|\binfo\s+script")
MACHINE_PATH = re.compile(r"(?:^|[\s{\"'\[])(/[A-Za-z0-9_.~-]+)+")


def statements(text):
    """Commands with their continuation lines joined, numbered by first line."""
    joined, start, number = "", None, 0
    for number, line in enumerate(text.splitlines(), 1):
        if start is None:
            start = number
        joined += line
        if line.endswith("\\"):
            joined = joined[:-1] + " "
            continue
        yield start, joined
        joined, start = "", None
    if joined:
        yield start, joined


def unquoted(statement):
    """The statement with every braced name taken out."""
    depth, kept = 0, []
    for character in statement:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            kept.append(character)
    return "".join(kept)


def check(path):
    faults = []
    commands = 0
    for number, statement in statements(open(path).read()):
        stripped = statement.strip()
        if not stripped or stripped.startswith("#"):
            continue
        commands += 1
        word = stripped.split()[0]
        bare = unquoted(stripped)
        if word not in COMMANDS:
            faults.append(f"{path}:{number}: not a plain SDC command: {word}")
        if HELPERS.search(stripped):
            faults.append(f"{path}:{number}: helper call: {stripped[:80]}")
        if "$" in bare or "[expr" in bare or "::env" in bare:
            faults.append(f"{path}:{number}: variable or expression: {stripped[:80]}")
        if MACHINE_PATH.search(bare):
            faults.append(f"{path}:{number}: machine path: {MACHINE_PATH.search(bare).group(0).strip()}")
    if commands == 0:
        faults.append(f"{path}: no commands")
    return faults, commands


def main():
    failed = 0
    for path in sys.argv[1:]:
        faults, commands = check(path)
        if faults:
            failed += 1
            print(f"FAIL  {path}: {len(faults)} faults")
            for fault in faults[:10]:
                print(f"      {fault}")
        else:
            print(f"PASS  {path}: {commands} commands, plain")
    print(f"{len(sys.argv) - 1 - failed} passed, {failed} failed")
    sys.exit(1 if failed or len(sys.argv) < 2 else 0)


if __name__ == "__main__":
    main()
