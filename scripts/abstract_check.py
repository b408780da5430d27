# ============================================================================
# abstract_check.py : early and late libraries against the flat block
# ============================================================================

# Run as: python3 scripts/abstract_check.py EARLY.lib LATE.lib FLAT.csv CORNER [REPORT]
# FLAT.csv comes from abstract_arcs.tcl at the same corner, on the database
# and parasitics that the libraries were written from. Exit 0 on a pass, 1
# on a miss, 2 when the check cannot decide.

import bisect
import csv
import re
import sys

# Libraries whose tables were timed on the same flat block should differ
# from it only where an output table is read between two of its seven load
# points, and by rounding, both well below 2 ps.
TOLERANCE_PS = 2.0

KINDS = {
    "setup": "input setup",
    "hold": "input hold",
    "max": "clock to output, latest",
    "min": "clock to output, earliest",
}

# Each library is held against the flat arcs it stands for: both against
# setup and hold, the early one against the earliest clock to output and the
# late one against the latest.
SIDES = {
    "early": ("setup", "hold", "min"),
    "late": ("setup", "hold", "max"),
}


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    text = text.replace("\\\n", " ")
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise RuntimeError(f"unparsed Liberty text at offset {position}: {text[position:position + 40]!r}")
            return
        position = match.end()
        comment, string, punct, word = match.groups()
        if comment:
            continue
        yield string[1:-1] if string is not None else (punct or word)


def parse_group(stream):
    # A group is [name, args, attributes, subgroups]; the opening brace is read.
    attributes = {}
    groups = []
    while True:
        token = next(stream)
        if token == "}":
            return attributes, groups
        name = token
        token = next(stream)
        if token == ":":
            value = next(stream)
            while (token := next(stream)) != ";":
                value += " " + token
            attributes[name] = value
        elif token == "(":
            args = []
            while (token := next(stream)) != ")":
                if token != ",":
                    args.append(token)
            token = next(stream)
            if token == "{":
                sub_attributes, sub_groups = parse_group(stream)
                groups.append((name, args, sub_attributes, sub_groups))
            elif token == ";":
                attributes.setdefault(name, []).append(args)
            else:
                raise RuntimeError(f"unexpected {token!r} after {name}(...)")
        else:
            raise RuntimeError(f"unexpected {token!r} after {name}")


def read_liberty(path):
    with open(path) as handle:
        stream = tokens(handle.read())
    try:
        name = next(stream)
        args = []
        if next(stream) != "(":
            raise RuntimeError(f"{path} does not open with a library group")
        while (token := next(stream)) != ")":
            args.append(token)
        if name != "library" or next(stream) != "{":
            raise RuntimeError(f"{path} does not open with a library group")
        return parse_group(stream)
    except StopIteration:
        raise RuntimeError(f"{path} ends inside a group") from None


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def table(group):
    name, args, attributes, _ = group
    values = [number for row in attributes.get("values", []) for item in row for number in numbers(item)]
    if not values:
        raise RuntimeError(f"table {name} has no values")
    if args == ["scalar"]:
        return None, values[0]
    index = [number for row in attributes.get("index_1", []) for item in row for number in numbers(item)]
    if "index_2" in attributes or len(index) != len(values):
        raise RuntimeError(f"table {name}({args[0]}) is not one-dimensional")
    return index, values


def interpolate(index, values, x):
    if index is None:
        return values
    i = min(max(bisect.bisect_left(index, x), 1), len(index) - 1)
    x0, x1 = index[i - 1], index[i]
    y0, y1 = values[i - 1], values[i]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def model_arcs(path):
    _, library_groups = read_liberty(path)
    cells = [group for group in library_groups if group[0] == "cell"]
    if len(cells) != 1:
        raise RuntimeError(f"{path} holds {len(cells)} cells, not one")
    arcs = {}
    clock_tree = {}
    pins = [group for group in cells[0][3] if group[0] == "pin"]
    pins += [pin for group in cells[0][3] if group[0] == "bus" for pin in group[3] if pin[0] == "pin"]
    for name, args, attributes, groups in pins:
        port = args[0]
        capacitance = numbers(attributes.get("capacitance", "0"))[0] if attributes.get("direction") == "output" else 0.0
        for timing in (group for group in groups if group[0] == "timing"):
            kind = timing[2].get("timing_type")
            tables = {group[0]: group for group in timing[3]}
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                clock_tree[kind] = {rf: table(tables[f"cell_{rf}"])[1] for rf in ("rise", "fall")}
                continue
            if timing[2].get("related_pin") != "clk":
                raise RuntimeError(f"pin {port} has an arc from {timing[2].get('related_pin')}")
            if kind in ("setup_rising", "hold_rising"):
                for rf in ("rise", "fall"):
                    if f"{rf}_constraint" in tables:
                        index, value = table(tables[f"{rf}_constraint"])
                        if index is not None:
                            raise RuntimeError(f"pin {port} has a constraint table, not a scalar")
                        arcs[(port, kind.split("_")[0], rf)] = ("scalar", value, 0.0)
            elif kind == "rising_edge":
                for rf in ("rise", "fall"):
                    if f"cell_{rf}" in tables:
                        arcs[(port, "output", rf)] = (*table(tables[f"cell_{rf}"]), capacitance)
            else:
                raise RuntimeError(f"pin {port} has an arc of type {kind}")
    return arcs, clock_tree


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def read_flat(flat_path):
    rows = []
    with open(flat_path) as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["port", "kind", "transition", "ps", "sram", "load_ff"]:
            raise RuntimeError(f"{flat_path} has the columns {reader.fieldnames}")
        for row in reader:
            if row["kind"] not in KINDS or row["transition"] not in ("rise", "fall"):
                raise RuntimeError(f"{flat_path}: unparsed row {row}")
            rows.append(row)
    if not rows:
        raise RuntimeError(f"{flat_path} holds no arcs")
    return rows


def compare(side, arcs, rows):
    results = []
    unmatched = []
    beyond = []
    used = set()
    for row in rows:
        port, kind, rf = row["port"], row["kind"], row["transition"]
        if kind not in SIDES[side]:
            continue
        key = (port, "output" if kind in ("max", "min") else kind, rf)
        flat = float(row["ps"]) if row["ps"] else None
        if key not in arcs:
            if flat is not None:
                unmatched.append(f"{side} {port} {KINDS[kind]} {rf}: {flat:.2f} ps in the block, no arc in the library")
            continue
        used.add(key)
        if flat is None:
            unmatched.append(f"{side} {port} {KINDS[kind]} {rf}: arc in the library, no path in the block")
            continue
        # OpenSTA reads an output table at the load on the pin plus the
        # capacitance that the library gives the pin itself (run A2).
        index, values, capacitance = arcs[key]
        model = values if index == "scalar" else interpolate(index, values, float(row["load_ff"]) + capacitance)
        difference = model - flat
        estimate = row["sram"] == "1"
        results.append((abs(difference), port, kind, rf, model, flat, estimate, side))
        if abs(difference) > TOLERANCE_PS:
            beyond.append((abs(difference), f"{side} {port} {KINDS[kind]} {rf}: library {model:.2f} ps, "
                           f"block {flat:.2f} ps, off by {difference:+.2f} ps"
                           f"{' (estimate, SRAM view)' if estimate else ''}"))
    for key in sorted(set(arcs) - used):
        unmatched.append(f"{side} {key[0]} {key[1]} {key[2]}: arc in the library, not timed in the block")
    return results, unmatched, beyond


def main():
    if len(sys.argv) not in (5, 6):
        raise RuntimeError("usage: abstract_check.py EARLY.lib LATE.lib FLAT.csv CORNER [REPORT]")
    paths = dict(zip(SIDES, sys.argv[1:3]))
    flat_path, corner = sys.argv[3:5]
    libraries = {side: model_arcs(path) for side, path in paths.items()}
    rows = read_flat(flat_path)

    results = []
    unmatched = []
    beyond = []
    for side, (arcs, _) in libraries.items():
        side_results, side_unmatched, side_beyond = compare(side, arcs, rows)
        results += side_results
        unmatched += side_unmatched
        beyond += side_beyond

    # Unmatched arcs first, then the largest differences
    misses = sorted(unmatched) + [text for _, text in sorted(beyond, key=lambda item: (-item[0], item[1]))]

    lines = [f"Libraries {paths['early']} (early) and {paths['late']} (late) against the flat block "
             f"({flat_path}) at {corner}, tolerance {TOLERANCE_PS:.1f} ps.", ""]
    lines.append(f"{'library':8} {'arc':28} {'count':>7} {'worst ps':>9} {'estimates':>10}  worst port")
    for side, kinds in SIDES.items():
        for kind in kinds:
            title = KINDS[kind]
            chosen = [result for result in results if result[7] == side and result[2] == kind]
            if not chosen:
                lines.append(f"{side:8} {title:28} {0:7d} {'-':>9} {'-':>10}")
                continue
            worst = max(chosen)
            estimates = sum(1 for result in chosen if result[6])
            lines.append(f"{side:8} {title:28} {len(chosen):7d} {worst[0]:9.2f} {estimates:10d}  "
                         f"{worst[1]} {worst[3]} (library {worst[4]:.2f}, block {worst[5]:.2f})")
    lines.append("")
    for side, (_, clock_tree) in libraries.items():
        for kind, values in sorted(clock_tree.items()):
            lines.append(f"{side} {kind.replace('_', ' ')}: rise {values['rise']:.2f} ps, fall {values['fall']:.2f} ps")
    lines.append("")
    lines.append(f"{len(misses)} arcs beyond the tolerance or unmatched" + (":" if misses else "."))
    lines.extend(f"  {miss}" for miss in misses)
    text = "\n".join(lines) + "\n"
    if len(sys.argv) == 6:
        with open(sys.argv[5], "w") as handle:
            handle.write(text)
    shown = lines if len(misses) <= 20 else lines[:-len(misses) + 20] + [f"  ... {len(misses) - 20} more"]
    print("\n".join(shown))

    estimates = sum(1 for result in results if result[6])
    if misses:
        print(f"abstract_check: FAIL {corner}, {len(misses)} of {len(results)} arcs off by more than "
              f"{TOLERANCE_PS:.1f} ps or unmatched, {estimates} estimates")
        return 1
    if not results:
        raise RuntimeError("no arc compared")
    worst = max(results)
    print(f"abstract_check: PASS {corner}, {len(results)} arcs within {TOLERANCE_PS:.1f} ps, worst "
          f"{worst[0]:.2f} ps ({worst[7]} {worst[1]} {KINDS[worst[2]]} {worst[3]}), {estimates} estimates")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"abstract_check: FAIL could not run: {error}")
        status = 2
    sys.stdout.flush()
    sys.exit(status)
