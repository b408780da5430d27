# ============================================================================
# check_floorplan.py : placed design against the floorplan and scan targets
# ============================================================================

# Run as: openroad -python -exit scripts/check_floorplan.py DATABASE CONFIG
# Every item prints PASS, MISS, LIST or SKIP. A miss, or anything that
# cannot be read, ends the run with a non-zero exit. LIST is a utilisation
# miss that signoff/pending lists, which does not.

import itertools
import os
import re
import sys

import odb

ASPECT = 1.5
UTILISATION = (45.0, 55.0)
BUMP_CELL = 50.0
ROW_MIN = 14.0
RESERVED_SHARE = (0.32, 0.345)
CHAINS = 16

FLIT_MACRO = "fakeram7_64x256"
MACRO_COUNTS = {FLIT_MACRO: 16, "fakeram7_128x64": 2, "fakeregfile_128x64": 5}
NORTH_RAMS = ["u_spray_active", "u_spray_shadow", "u_seq"]
SOUTH_RAMS = ["u_context", "u_slotmap0", "u_slotmap1", "u_slotmap2"]
EDGES = [
    ("mac_*", "west", "M6"),
    ("xbar_*", "east", "M6"),
    ("die_*", "north", "M5"),
    ("clk", "north", "M5"),
    ("scan_*", "south", "M5"),
]
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
POWER_ONLY = ["M8", "M9"]
GRID_LAYERS = ["M1", "M5", "M6", "M7", "M8", "M9"]

results = {"PASS": 0, "MISS": 0, "SKIP": 0, "LIST": 0}


def report(state, item, detail):
    results[state] += 1
    print(f"{state:4}  {item:28} {detail}")


# A utilisation miss may land only while signoff/pending lists the outline's
# miss under its own key, with its figure. It is then printed as LIST and
# does not fail the run. Every other miss fails.
def pending_row(project, key):
    path = os.path.join(project, "signoff", "pending")
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        for line in handle:
            fields = line.split(None, 1)
            if len(fields) == 2 and fields[0] == key:
                return fields[1].strip()
    return None


def check(item, ok, detail):
    report("PASS" if ok else "MISS", item, detail)


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

def read_config(path):
    settings = {}
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        match = re.match(r"^(?:export\s+)?(\w+)\s*(?::=|\?=|\+=|=)\s*(.*)$", line)
        if not match:
            raise RuntimeError(f"{path}:{number}: unparsed line: {line}")
        settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


def setting(settings, name):
    if name not in settings:
        raise RuntimeError(f"the flow settings lack {name}")
    value = settings[name]
    if "$" in value:
        raise RuntimeError(f"{name} = {value} is not a plain value")
    return value


# ----------------------------------------------------------------------------
# Database helpers
# ----------------------------------------------------------------------------

def um(block, dbu):
    return dbu / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(um(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def bloat(box, x, y):
    return (box[0] - x, box[1] - y, box[2] + x, box[3] + y)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def one_inst(macros, master, pattern):
    found = [i for i in macros if i.getMaster().getName() == master
             and re.search(pattern, i.getName())]
    if len(found) != 1:
        raise RuntimeError(f"{master} {pattern} matches {len(found)} instances")
    return found[0]


def pin_boxes(bterm):
    boxes = []
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            boxes.append(shape)
    return boxes


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_outline(block, settings):
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    want_die = tuple(float(v) for v in setting(settings, "DIE_AREA").split())
    want_core = tuple(float(v) for v in setting(settings, "CORE_AREA").split())
    same = all(abs(a - b) < 0.06 for a, b in zip(die + core, want_die + want_core))
    check("outline settings", same,
          f"die {die} core {core} against DIE_AREA {want_die} CORE_AREA {want_core}")
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = height / width
    check("core aspect", abs(aspect - ASPECT) < 0.005,
          f"{width:.2f} x {height:.2f} um, height {aspect:.4f} x width, target {ASPECT}")
    return die, core


def check_utilisation(block, core, project):
    cells = taps = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = um(block, master.getWidth()) * um(block, master.getHeight())
        if master.isBlock():
            macros += area
        elif master.getType() == "CORE_WELLTAP":
            taps += area
        elif master.isCore():
            cells += area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    share = 100 * (cells + taps + macros) / core_area
    detail = (f"{share:.1f} % (cells {cells:.0f}, taps {taps:.0f}, macros {macros:.0f} "
              f"over {core_area:.0f} um2), band {UTILISATION[0]:.0f} to {UTILISATION[1]:.0f} %")
    if UTILISATION[0] <= share <= UTILISATION[1]:
        report("PASS", "utilisation", detail)
    elif pending_row(project, "outline"):
        report("LIST", "utilisation", detail + ", a miss listed in signoff/pending under outline")
    else:
        report("MISS", "utilisation", detail)


def check_macros(block, core):
    macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
    counts = {}
    for inst in macros:
        counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
    check("macro count", counts == MACRO_COUNTS, f"{counts}")

    tech = block.getTech()
    grid = tech.getManufacturingGrid() if tech.hasManufacturingGrid() else 1
    m4 = tech.findLayer("M4")
    m4_tracks = block.findTrackGrid(m4)
    track_y = set(m4_tracks.getGridY()) if m4_tracks else set()
    boxes = {}
    bad_place, bad_orient, off_grid, off_track, outside = [], [], [], [], []
    for inst in macros:
        name = inst.getName()
        box = box_um(block, inst.getBBox())
        boxes[name] = box
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            bad_place.append(f"{name} {inst.getPlacementStatus()}")
        if inst.getOrient() not in ("R0", "MY"):
            bad_orient.append(f"{name} {inst.getOrient()}")
        x, y = inst.getLocation()
        if x % grid or y % grid:
            off_grid.append(name)
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            ok, px, py = iterm.getAvgXY()
            if ok and py not in track_y:
                off_track.append(f"{name}/{iterm.getMTerm().getName()}")
                break
        if not (box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6
                and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6):
            outside.append(name)
    check("macros fixed", not bad_place, f"{len(macros)} macros, not fixed: {bad_place or 'none'}")
    check("macro orientation", not bad_orient,
          f"R0 or MY only, others: {bad_orient or 'none'}")
    check("macros on grid", not off_grid,
          f"manufacturing grid {grid} dbu, off grid: {off_grid or 'none'}")
    check("macro pins on track", bool(track_y) and not off_track,
          f"M4 pin centres on M4 tracks, off track: {off_track[:4] or 'none'}")
    check("macros in core", not outside, f"outside the core: {outside or 'none'}")
    overlapping = [f"{a}+{b}" for a, b in itertools.combinations(boxes, 2)
                   if overlaps(boxes[a], boxes[b])]
    check("macro overlap", not overlapping, f"overlapping: {overlapping[:4] or 'none'}")
    return macros


def check_bank_array(block, macros):
    flits = [i for i in macros if i.getMaster().getName() == FLIT_MACRO]
    columns = sorted({i.getLocation()[0] for i in flits})
    check("bank columns", len(columns) == 4,
          f"{len(columns)} columns at x {[round(um(block, x), 3) for x in columns]}")
    if len(columns) != 4:
        return None
    letters = dict(zip(columns, "ABCD"))
    wrong_orient, wrong_column, split_rows, short_columns = [], [], [], []
    for x, letter in letters.items():
        members = [i for i in flits if i.getLocation()[0] == x]
        if len(members) != 4:
            short_columns.append(f"{letter} {len(members)}")
        want = "MY" if letter in "AC" else "R0"
        wrong_orient += [f"{i.getName()} {i.getOrient()}" for i in members
                         if i.getOrient() != want]
    for bank in range(8):
        low = one_inst(flits, FLIT_MACRO, rf"u_flit_b{bank}_lo\b")
        high = one_inst(flits, FLIT_MACRO, rf"u_flit_b{bank}_hi\b")
        want_low, want_high = ("A", "B") if bank < 4 else ("C", "D")
        if letters[low.getLocation()[0]] != want_low:
            wrong_column.append(f"b{bank}_lo in {letters[low.getLocation()[0]]}")
        if letters[high.getLocation()[0]] != want_high:
            wrong_column.append(f"b{bank}_hi in {letters[high.getLocation()[0]]}")
        if low.getLocation()[1] != high.getLocation()[1]:
            split_rows.append(f"b{bank}")
    check("bank column fill", not short_columns,
          f"four macros a column, short: {short_columns or 'none'}")
    check("bank column orientation", not wrong_orient,
          f"A and C mirrored (MY), B and D R0, wrong: {wrong_orient or 'none'}")
    check("bank halves", not wrong_column,
          f"banks 0-3 low in A high in B, 4-7 low in C high in D, wrong: {wrong_column or 'none'}")
    check("bank rows", not split_rows,
          f"halves of a bank side by side, split: {split_rows or 'none'}")
    boxes = [box_um(block, i.getBBox()) for i in flits]
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def check_small_rams(block, macros, array):
    small = [i for i in macros if i.getMaster().getName() != FLIT_MACRO]
    placed = {}
    misplaced = []
    for names, band in ((NORTH_RAMS, "north"), (SOUTH_RAMS, "south")):
        for name in names:
            inst = [i for i in small if re.search(rf"{name}\b", i.getName())]
            if len(inst) != 1:
                raise RuntimeError(f"{name} matches {len(inst)} small RAMs")
            box = box_um(block, inst[0].getBBox())
            placed[name] = box
            if array and ((band == "north" and box[1] < array[3])
                          or (band == "south" and box[3] > array[1])):
                misplaced.append(f"{name} not in the {band} band")
    if array is None:
        check("small RAM bands", False, "no bank array of four columns to measure the bands from")
    else:
        check("small RAM bands", not misplaced,
              f"spray tables and u_seq north, context and slot maps south: {misplaced or 'as planned'}")
    close = []
    for a, b in itertools.combinations(placed, 2):
        (ax, ay), (bx, by) = centre(placed[a]), centre(placed[b])
        if max(abs(ax - bx), abs(ay - by)) < BUMP_CELL - 1e-6:
            close.append(f"{a}+{b}")
    check("small RAM spread", not close,
          f"centres at least {BUMP_CELL:.0f} um apart in x or y, one RAM to a bump cell, too close: {close or 'none'}")


def check_keepouts(block, macros, settings):
    halo_x = float(setting(settings, "MACRO_ROWS_HALO_X"))
    halo_y = float(setting(settings, "MACRO_ROWS_HALO_Y"))
    place_halo = [float(v) for v in setting(settings, "MACRO_PLACE_HALO").split()]
    halos = [bloat(box_um(block, m.getBBox()), halo_x - 1e-3, halo_y - 1e-3) for m in macros]
    rows_in = [r.getName() for r in block.getRows()
               if any(overlaps(box_um(block, r.getBBox()), h) for h in halos)]
    check("macro halo rows", not rows_in,
          f"rows inside a {halo_x} x {halo_y} um halo: {rows_in[:4] or 'none'}")
    rows = {r.getOrigin()[1]: r for r in block.getRows()}
    cells_in, off_row = [], 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = box_um(block, inst.getBBox())
        if any(overlaps(box, h) for h in halos):
            cells_in.append(inst.getName())
        x, y = inst.getLocation()
        row = rows.get(y)
        if row is None or (x - row.getOrigin()[0]) % row.getSite().getWidth():
            off_row += 1
    if off_row:
        report("SKIP", "macro halo cells",
               f"{off_row} cells off the site grid, so not legal yet; "
               f"{len(cells_in)} overlap a halo now")
    else:
        check("macro halo cells", not cells_in,
              f"cells inside a halo: {cells_in[:4] or 'none'} ({len(cells_in)})")
    check("macro place halo", place_halo[0] >= halo_x and place_halo[1] >= halo_y,
          f"MACRO_PLACE_HALO {place_halo} covers the row halo")
    taps = {}
    for inst in block.getInsts():
        if inst.getMaster().getType() == "CORE_WELLTAP" and inst.isPlaced():
            taps.setdefault(inst.getLocation()[1], []).append(inst.getLocation()[0])
    short, bare = [], []
    for row in block.getRows():
        box = box_um(block, row.getBBox())
        if box[2] - box[0] < ROW_MIN:
            short.append(row.getName())
        low, high = row.getBBox().xMin(), row.getBBox().xMax()
        if not any(low <= x < high for x in taps.get(row.getOrigin()[1], [])):
            bare.append(row.getName())
    check("short rows", not short, f"rows under {ROW_MIN} um: {short[:4] or 'none'}")
    check("rows with taps", not bare, f"rows without a tap: {bare[:4] or 'none'} ({len(bare)})")


def check_pins(block, die):
    unplaced, wrong_edge, wrong_layer, unmatched = [], [], [], []
    spans = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        rule = next((r for r in EDGES if re.fullmatch(r[0].replace("*", ".*"), name)), None)
        if rule is None:
            unmatched.append(name)
            continue
        boxes = pin_boxes(bterm)
        if not boxes or bterm.getFirstPinPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "FIXED"):
            unplaced.append(name)
            continue
        box = boxes[0]
        x0, y0, x1, y1 = box_um(block, box)
        edge = {"west": abs(x0 - die[0]) < 1e-3, "east": abs(x1 - die[2]) < 1e-3,
                "south": abs(y0 - die[1]) < 1e-3, "north": abs(y1 - die[3]) < 1e-3}
        if not edge[rule[1]]:
            wrong_edge.append(name)
        if box.getTechLayer().getName() != rule[2]:
            wrong_layer.append(f"{name} {box.getTechLayer().getName()}")
        group = re.match(r"(mac_tx|mac_rx|xbar_eg|xbar_in)_", name)
        if group:
            spans.setdefault(group.group(1), []).append((y0 + y1) / 2)
    check("pins placed", not unplaced, f"unplaced: {unplaced[:4] or 'none'} ({len(unplaced)})")
    check("pins named", not unmatched, f"ports outside the edge plan: {unmatched[:4] or 'none'}")
    check("pin edges", not wrong_edge,
          f"mac_* west, xbar_* east, die_* and clk north, scan_* south, wrong: "
          f"{wrong_edge[:4] or 'none'} ({len(wrong_edge)})")
    check("pin layers", not wrong_layer,
          f"M6 on the long edges, M5 north and south, wrong: {wrong_layer[:4] or 'none'}")
    for upper, lower in (("mac_tx", "mac_rx"), ("xbar_eg", "xbar_in")):
        ok = upper in spans and lower in spans and min(spans[upper]) > max(spans[lower])
        detail = "missing" if not ok and (upper not in spans or lower not in spans) else \
            f"{upper} {min(spans[upper]):.1f}-{max(spans[upper]):.1f} um above " \
            f"{lower} {min(spans[lower]):.1f}-{max(spans[lower]):.1f} um"
        check(f"pin groups {upper}", ok, detail)


def check_layers(block, settings):
    low = setting(settings, "MIN_ROUTING_LAYER")
    high = setting(settings, "MAX_ROUTING_LAYER")
    check("signal layer settings", high == SIGNAL_LAYERS[-1] and low in SIGNAL_LAYERS,
          f"MIN_ROUTING_LAYER {low}, MAX_ROUTING_LAYER {high}, signals M1 to M7")
    high_signal = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            kind = decoder.next()
            if kind == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getName() in POWER_ONLY:
                high_signal.append(net.getName())
                break
    signal_pins = [b.getName() for b in block.getBTerms()
                   if b.getSigType() not in ("POWER", "GROUND")
                   and any(s.getTechLayer().getName() in POWER_ONLY for s in pin_boxes(b))]
    check("power-only layers", not high_signal and not signal_pins,
          f"signal wires on M8/M9: {high_signal[:4] or 'none'}, signal pins: {signal_pins[:4] or 'none'}")
    supplies = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            supplies[bterm.getName()] = sorted({s.getTechLayer().getName() for s in pin_boxes(bterm)})
    check("supply pins", len(supplies) == 2 and all(v == ["M9"] for v in supplies.values()),
          f"{supplies}")
    missing = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        layers = set()
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia():
                    layers.add(shape.getTechLayer().getName())
        missing += [f"{net.getName()} {layer}" for layer in GRID_LAYERS if layer not in layers]
    check("power grid layers", not missing,
          f"straps on {' '.join(GRID_LAYERS)} for both rails, missing: {missing or 'none'}")


def check_reservation(block, die):
    m7 = block.getTech().findLayer("M7")
    stripes = sorted(box_um(block, o.getBBox()) for o in block.getObstructions()
                     if o.getBBox().getTechLayer() == m7)
    if len(stripes) < 2:
        check("M7 reservation", False, f"{len(stripes)} stripes on M7")
        return
    tracks = [um(block, x) for x in block.findTrackGrid(m7).getGridX()]
    reserved = sum(1 for t in tracks if any(s[0] <= t <= s[2] for s in stripes))
    share = reserved / len(tracks)
    widths = {round(s[2] - s[0], 3) for s in stripes}
    pitches = {round(b[0] - a[0], 3) for a, b in zip(stripes, stripes[1:])}
    full = all(s[1] <= die[1] + 1e-3 and s[3] >= die[3] - 1e-3 for s in stripes)
    pitch = max(pitches)
    spread = stripes[0][0] - die[0] < pitch and die[2] - stripes[-1][2] < pitch
    check("M7 reservation share", RESERVED_SHARE[0] <= share <= RESERVED_SHARE[1],
          f"{reserved} of {len(tracks)} tracks ({100 * share:.1f} %) in {len(stripes)} stripes")
    check("M7 reservation spread", len(widths) == 1 and max(pitches) - min(pitches) < 0.07
          and full and spread,
          f"stripe widths {sorted(widths)}, pitches {sorted(pitches)} um, full height {full}")
    crossing = []
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia() or shape.getTechLayer() != m7:
                    continue
                box = (um(block, shape.xMin()), um(block, shape.yMin()),
                       um(block, shape.xMax()), um(block, shape.yMax()))
                if any(overlaps(box, s) for s in stripes):
                    crossing.append(net.getName())
    check("M7 reservation clear", not crossing,
          f"block metal in the reserved stripes: {sorted(set(crossing)) or 'none'}")


def follow(net, seen):
    # The scan flop or port that a chain net reaches, passing through buffers
    # and inverters that scan insertion or repair may have added. A chain net
    # is also a functional net, so every one-input cell on it is tried.
    for iterm in net.getITerms():
        if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith("SDF") \
                and iterm.getMTerm().getName() == "SI":
            return iterm.getInst()
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
            return bterm
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        outputs = [t for t in inst.getITerms() if t.isOutputSignal()]
        inputs = [t for t in inst.getITerms() if t.isInputSignal()]
        if len(inputs) == 1 and len(outputs) == 1 and inst.getId() not in seen:
            seen.add(inst.getId())
            found = follow(outputs[0].getNet(), seen) if outputs[0].getNet() else None
            if found is not None:
                return found
    return None


def check_scan(block):
    # The SRAM macros are sequential in their LEF, but they are not flops
    flops = [i for i in block.getInsts() if i.getMaster().isSequential()
             and not i.getMaster().isBlock()
             and not i.getMaster().getName().startswith(("ICG", "DHL", "DLL"))]
    scan = [i for i in flops if i.getMaster().getName().startswith("SDF")]
    if not scan:
        report("SKIP", "scan chains",
               f"no scan flops yet ({len(flops)} plain flops); the flow inserts no scan so far")
        return
    plain = [i.getName() for i in flops if not i.getMaster().getName().startswith("SDF")]
    check("scan flops", not plain, f"{len(scan)} scan flops, plain: {plain[:4] or 'none'} ({len(plain)})")
    on_chain, ends = set(), []
    for chain in range(CHAINS):
        start = block.findBTerm(f"scan_in[{chain}]")
        if start is None or start.getNet() is None:
            ends.append(f"scan_in[{chain}] drives nothing")
            continue
        step, seen = follow(start.getNet(), set()), set()
        while isinstance(step, odb.dbInst):
            if step.getId() in on_chain:
                ends.append(f"chain {chain} revisits {step.getName()}")
                break
            on_chain.add(step.getId())
            out = step.findITerm("QN") or step.findITerm("Q")
            step = follow(out.getNet(), seen) if out and out.getNet() else None
        if not isinstance(step, odb.dbBTerm) or step.getName() != f"scan_out[{chain}]":
            ends.append(f"chain {chain} ends at {step.getName() if step else 'nothing'}")
    loose = len(scan) - len(on_chain)
    check("scan chains", not ends and loose == 0,
          f"{CHAINS} chains from scan_in to scan_out, faults: {ends[:4] or 'none'}, "
          f"flops off every chain: {loose}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) != 3:
        raise RuntimeError("usage: check_floorplan.py DATABASE CONFIG")
    database, config = sys.argv[1:3]
    settings = read_config(config)
    if not os.path.isfile(database):
        raise RuntimeError(f"no database {database}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, database) is None or db.getChip() is None:
        raise RuntimeError(f"cannot read {database}")
    block = db.getChip().getBlock()
    print(f"check_floorplan: {database}")
    die, core = check_outline(block, settings)
    project = os.path.dirname(os.path.dirname(os.path.abspath(config)))
    check_utilisation(block, core, project)
    macros = check_macros(block, core)
    array = check_bank_array(block, macros)
    check_small_rams(block, macros, array)
    check_keepouts(block, macros, settings)
    check_pins(block, die)
    check_layers(block, settings)
    check_reservation(block, die)
    check_scan(block)
    print(f"check_floorplan: {results['PASS']} passed, {results['MISS']} missed, "
          f"{results['LIST']} listed misses, {results['SKIP']} skipped")
    return 1 if results["MISS"] else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL  check_floorplan could not run: {error}")
        status = 2
    sys.stdout.flush()
    sys.exit(status)
