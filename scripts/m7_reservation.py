# ============================================================================
# m7_reservation.py : M7 reservation stripes on the routed block
# ============================================================================

# Run as: openroad -python -exit scripts/m7_reservation.py DATABASE
# The share band, the stripe pitch and the power straps come from
# check_floorplan.py, which holds them for the placed database. This script
# adds what only a routed database shows, and the bounds below.

import math
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def via_layers(shape):
    via = shape.getTechVia() or shape.getVia()
    if via is None:
        return set()
    return {via.getBottomLayer().getName(), via.getTopLayer().getName()}


# ----------------------------------------------------------------------------
# Signal wires
# ----------------------------------------------------------------------------

# Wire segments are taken as drawn; a via with an M7 layer is judged by its
# whole bounding box, which can only add a miss.
def signal_shapes_in(block, stripes):
    routed = 0
    m7_shapes = 0
    crossing = {}
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        routed += 1
        walker = odb.dbWirePathItr()
        walker.begin(wire)
        while walker.getNextPath(path):
            while walker.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    on_m7 = "M7" in via_layers(shape)
                else:
                    on_m7 = path_shape.layer is not None and path_shape.layer.getName() == "M7"
                if not on_m7:
                    continue
                m7_shapes += 1
                box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                if any(overlaps(box, stripe) for stripe in stripes):
                    crossing[net.getName()] = crossing.get(net.getName(), 0) + 1
    return routed, m7_shapes, crossing


def main():
    if len(sys.argv) != 2:
        raise RuntimeError("usage: m7_reservation.py DATABASE")
    database = sys.argv[1]
    if not os.path.isfile(database):
        raise RuntimeError(f"no database {database}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, database) is None or db.getChip() is None:
        raise RuntimeError(f"cannot read {database}")
    block = db.getChip().getBlock()
    m7 = block.getTech().findLayer("M7")
    die_box = block.getDieArea()
    die = floorplan.box_um(block, die_box)

    # Share, pitch and power straps
    floorplan.check_reservation(block, die)

    stripes = sorted((o.getBBox().xMin(), o.getBBox().yMin(), o.getBBox().xMax(), o.getBBox().yMax())
                     for o in block.getObstructions() if o.getBBox().getTechLayer() == m7)
    grid = block.findTrackGrid(m7)
    if len(stripes) < 2 or grid is None:
        raise RuntimeError(f"{len(stripes)} M7 stripes and {'a' if grid else 'no'} M7 track grid")
    tracks = grid.getGridX()
    pitch = min(b - a for a, b in zip(tracks, tracks[1:]))

    # At least a third
    reserved = sum(1 for t in tracks if any(s[0] <= t <= s[2] for s in stripes))
    share_ok = 3 * reserved >= len(tracks)
    floorplan.check("M7 third", share_ok,
                    f"{reserved} of {len(tracks)} tracks reserved, at least {math.ceil(len(tracks) / 3)}")

    # Even spread
    # A third in every stretch of M7 lets a gap hold twice the narrowest
    # stripe, plus one track of rounding on each side. The die edges count
    # as stripe edges.
    narrowest = min(s[2] - s[0] for s in stripes)
    bound = 2 * narrowest + 2 * pitch
    edges = [die_box.xMin()] + [x for s in stripes for x in (s[0], s[2])] + [die_box.xMax()]
    gaps = [edges[i + 1] - edges[i] for i in range(0, len(edges), 2)]
    widest = max(gaps)
    floorplan.check("M7 gap", widest <= bound,
                    f"widest free gap {floorplan.um(block, widest):.3f} um, bound "
                    f"{floorplan.um(block, bound):.3f} um (2 x {floorplan.um(block, narrowest):.3f} "
                    f"+ 2 x {floorplan.um(block, pitch):.3f})")

    # Signal wires
    routed, m7_shapes, crossing = signal_shapes_in(block, stripes)
    if routed == 0:
        raise RuntimeError("no signal net is routed, so the database is not a routed one")
    count = sum(crossing.values())
    floorplan.check("M7 signal wires", not crossing,
                    f"{count} of {m7_shapes} M7 signal shapes of {routed} routed nets in the stripes: "
                    f"{sorted(crossing)[:4] or 'none'}")

    misses = floorplan.results["MISS"]
    state = "PASS" if misses == 0 else "MISS"
    print(f"m7_reservation: {state} {reserved} of {len(tracks)} tracks "
          f"({100 * reserved / len(tracks):.2f} %), widest gap {floorplan.um(block, widest):.3f} um "
          f"of {floorplan.um(block, bound):.3f}, {count} signal shapes in stripes, {misses} missed")
    return 0 if state == "PASS" else 1


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"m7_reservation: FAIL could not run: {error}")
        status = 2
    sys.stdout.flush()
    sys.exit(status)
