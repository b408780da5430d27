# ============================================================================
# eco_wires.py : wires of unlisted nets unchanged across an ECO
# ============================================================================

# Run as: openroad -python -no_init -exit scripts/eco_wires.py BEFORE.odb AFTER.odb NETS
# NETS lists the nets that the ECO routed, one a line (5_4_eco_nets.txt).
# The check fails when a net outside that list has other wires after the
# ECO than before it, or is new. Wires compare as the union of their
# rectangles on each layer and their vias, so that the same shapes in
# another encoding compare equal.

import os
import sys

import odb


def union(rectangles):
    edges = sorted({y for rectangle in rectangles for y in (rectangle[1], rectangle[3])})
    pending = sorted(rectangles, key=lambda rectangle: rectangle[1])
    active = []
    slabs = []
    next_rectangle = 0
    for bottom, top in zip(edges, edges[1:]):
        while next_rectangle < len(pending) and pending[next_rectangle][1] <= bottom:
            active.append(pending[next_rectangle])
            next_rectangle += 1
        active = [rectangle for rectangle in active if rectangle[3] > bottom]
        spans = sorted((r[0], r[2]) for r in active if r[3] >= top)
        merged = []
        for left, right in spans:
            if merged and left <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], right)
            else:
                merged.append([left, right])
        key = tuple(tuple(span) for span in merged)
        if slabs and slabs[-1][2] == key and slabs[-1][1] == bottom:
            slabs[-1][1] = top
        else:
            slabs.append([bottom, top, key])
    return tuple(tuple(slab) for slab in slabs if slab[2])


def geometry(net):
    wire = net.getWire()
    if wire is None:
        return None
    layers = {}
    vias = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            box = shape.getBox()
            rectangle = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                vias.append((via.getName(),) + rectangle)
            else:
                layers.setdefault(shape.getTechLayer().getName(), []).append(rectangle)
    return {name: union(rects) for name, rects in layers.items()}, tuple(sorted(vias))


def signal_nets(path):
    if not os.path.isfile(path):
        sys.exit(f"eco_wires: {path} is missing")
    database = odb.read_db(odb.dbDatabase.create(), path)
    if database is None or database.getChip() is None:
        sys.exit(f"eco_wires: {path} holds no design")
    return {
        net.getName(): geometry(net)
        for net in database.getChip().getBlock().getNets()
        if net.getSigType() not in ("POWER", "GROUND")
    }


if len(sys.argv) != 4:
    sys.exit("usage: eco_wires.py BEFORE.odb AFTER.odb NETS")
if not os.path.isfile(sys.argv[3]):
    sys.exit(f"eco_wires: {sys.argv[3]} is missing")
with open(sys.argv[3]) as stream:
    listed = set(stream.read().split())

before = signal_nets(sys.argv[1])
after = signal_nets(sys.argv[2])
same = [name for name in before if name in after and before[name] == after[name]]
changed = sorted(name for name in before if name in after and before[name] != after[name])
added = sorted(name for name in after if name not in before)
removed = sorted(name for name in before if name not in after)
unlisted = [name for name in changed + added if name not in listed]
missing = sorted(name for name in listed if name not in after)

print(f"eco_wires: {len(before)} nets before, {len(after)} after: {len(same)} same, "
      f"{len(changed)} changed, {len(added)} new, {len(removed)} removed")
print(f"eco_wires: {len(listed)} nets listed as routed, {len(unlisted)} changed or new "
      f"nets not listed, {len(missing)} listed nets not in the result")
for name in unlisted[:20] + missing[:20]:
    print(f"eco_wires: {name}")
if unlisted or missing:
    print("eco_wires: FAIL")
    sys.exit(1)
print("eco_wires: PASS")
