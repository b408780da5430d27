# ============================================================================
# handoff_libraries.py : early and late libraries of one corner
# ============================================================================

# Run as: python3 flow/handoff_libraries.py MODEL.lib OUTPUTS.csv CORNER DIR
# MODEL.lib is written by write_timing_model, OUTPUTS.csv by the same
# session of handoff.tcl. Writes DIR/rru_CORNER_early.lib and
# DIR/rru_CORNER_late.lib. Exit 0 when both are written, 2 otherwise.

import csv
import os
import re
import sys

PROCESS = {"slow": "SS", "typical": "TT", "fast": "FF"}

# Each library stands for one path type of the flat block. OpenSTA takes
# the arcs of the library read with -min for hold and those read with -max
# for setup (run A2), so each output table holds the flat block's own
# earliest or latest figures at the model's loads. The model gives every
# output pin the capacitance of its wire in the block, which OpenSTA adds to
# the load of the table (run A2). The flat figures already hold that wire, so
# the output pins get no capacitance.
SIDES = {
    "early": ("min", "earliest"),
    "late": ("max", "latest"),
}

TABLES = {
    "cell_rise": ("rise", "arrival_ps"),
    "cell_fall": ("fall", "arrival_ps"),
    "rise_transition": ("rise", "slew_ps"),
    "fall_transition": ("fall", "slew_ps"),
}


def fail(message):
    print(f"handoff: FAIL {message}")
    sys.exit(2)


def load_key(text):
    return round(float(text), 4)


# ----------------------------------------------------------------------------
# Flat figures
# ----------------------------------------------------------------------------

def read_outputs(path):
    figures = {}
    with open(path) as handle:
        reader = csv.DictReader(handle)
        expected = ["port", "delay", "transition", "load_ff", "arrival_ps", "slew_ps"]
        if reader.fieldnames is None:
            fail(f"{path} is empty")
        if reader.fieldnames != expected:
            fail(f"{path} has the columns {reader.fieldnames}")
        for row in reader:
            if row["delay"] not in ("max", "min") or row["transition"] not in ("rise", "fall"):
                fail(f"{path}: unparsed row {row}")
            try:
                load = load_key(row["load_ff"])
                value = {column: float(row[column]) for column in ("arrival_ps", "slew_ps")} \
                    if row["arrival_ps"] else None
            except ValueError:
                fail(f"{path}: unparsed row {row}")
            figures[(row["port"], row["delay"], row["transition"], load)] = value
    if not figures:
        fail(f"{path} holds no outputs")
    return figures


# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

def write_side(model_lines, figures, corner, side, out_path):
    delay, word = SIDES[side]
    library = f"rru_{corner}_{side}"
    lines = []
    port = None
    output = False
    edge = False
    table = None
    index = None
    replaced = set()
    for number, line in enumerate(model_lines, 1):
        text = line.strip()
        if match := re.match(r'pin\("([^"]+)"\) \{$', text):
            port, output, edge = match.group(1), False, False
        elif text == "direction : output;":
            output = True
        elif output and text.startswith("capacitance :"):
            line = line[:len(line) - len(line.lstrip())] + "capacitance : 0.0000;\n"
        elif text == "timing_type : rising_edge;":
            edge = True
        elif text == "timing() {":
            edge = False
        elif edge and (match := re.match(r"(\w+)\(\w+\) \{$", text)) and match.group(1) in TABLES:
            table = match.group(1)
        elif table and (match := re.match(r'index_1\("([^"]*)"\);$', text)):
            index = [load_key(value) for value in match.group(1).replace(",", " ").split()]
        elif table and text.startswith("values("):
            if index is None:
                fail(f"model line {number}: {table} of {port} has no index")
            transition, column = TABLES[table]
            values = []
            for load in index:
                figure = figures.get((port, delay, transition, load), "missing")
                if figure == "missing":
                    fail(f"{port} {transition} is not timed on the flat block at {load} fF")
                if figure is None:
                    fail(f"{port} {transition} has a model arc but no {word} path in the flat block")
                values.append(figure[column])
            indent = line[:len(line) - len(line.lstrip())]
            line = indent + 'values("' + ",".join(f"{value:.5f}" for value in values) + '");\n'
            replaced.add((port, transition))
            table = index = None
        elif text.startswith("library (") and not lines:
            line = f"library ({library}) {{\n"
        elif text.startswith("comment ") and len(lines) < 3:
            line = (f'  comment                        : "{word.capitalize()} clock to output of the flat block '
                    f'at {PROCESS[corner]}, written by handoff_libraries.py over the model of write_timing_model";\n')
        lines.append(line)

    if not lines or not lines[0].startswith("library ("):
        fail("the model does not open with a library group")
    timed = {(key[0], key[2]) for key, value in figures.items() if key[1] == delay and value is not None}
    untimed = sorted(timed - replaced)
    if untimed:
        fail(f"{len(untimed)} outputs have a {word} path in the flat block but no arc in the model, "
             f"first {untimed[0][0]} {untimed[0][1]}")
    with open(out_path + ".part", "w") as handle:
        handle.writelines(lines)
    os.replace(out_path + ".part", out_path)
    return len({port for port, _ in replaced})


def main():
    if len(sys.argv) != 5:
        fail("usage: handoff_libraries.py MODEL.lib OUTPUTS.csv CORNER DIR")
    model_path, outputs_path, corner, out_dir = sys.argv[1:]
    if corner not in PROCESS:
        fail(f"corner {corner} is not slow, typical or fast")
    with open(model_path) as handle:
        model_lines = handle.readlines()
    figures = read_outputs(outputs_path)

    # Earliest above latest
    for (port, delay, transition, load), value in figures.items():
        late = figures.get((port, "max", transition, load))
        if delay == "min" and value and late and value["arrival_ps"] > late["arrival_ps"] + 1e-3:
            fail(f"{port} {transition} at {load} fF: earliest {value['arrival_ps']} ps after latest "
                 f"{late['arrival_ps']} ps")

    counts = {}
    for side in SIDES:
        counts[side] = write_side(model_lines, figures, corner, side, os.path.join(out_dir, f"rru_{corner}_{side}.lib"))
    loads = len({key[3] for key in figures})
    print(f"handoff: wrote rru_{corner}_early.lib and rru_{corner}_late.lib, clock to output of "
          f"{counts['early']} and {counts['late']} outputs from the flat block at {loads} loads")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except (OSError, KeyError, ValueError) as error:
        print(f"handoff: FAIL {error}")
        status = 2
    sys.exit(status)
