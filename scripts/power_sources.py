# ============================================================================
# power_sources.py : bump feed points on the M9 straps
# ============================================================================

# Run as: openroad -python -exit scripts/power_sources.py DATABASE
# Prints the [power] sources table for signoff/rru.toml. Each rail has a bump
# every 50 um in both directions, the two rails offset by half a pitch. A
# bump lands on a square pad 16 um wide, which joins every M9 strap of its
# rail beneath it, so each strap under the pad is fed at points 2 um apart
# along the pad's height.

import sys

import odb

PITCH = 50.0
PAD = 16.0
STEP = 2.0
LAYER = "M9"

if len(sys.argv) < 2:
    sys.exit("power_sources: no database given")
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
core = block.getCoreArea()
x0, y0 = core.xMin() / unit, core.yMin() / unit
x1, y1 = core.xMax() / unit, core.yMax() / unit

lines = []
for rail, offset in (("VDD", PITCH / 2), ("VSS", PITCH)):
    net = block.findNet(rail)
    if net is None:
        sys.exit(f"power_sources: no net {rail}")
    straps = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.getTechLayer() is None or box.getTechLayer().getName() != LAYER:
                continue
            straps.append((box.xMin() / unit, box.yMin() / unit,
                           box.xMax() / unit, box.yMax() / unit))
    if not straps:
        sys.exit(f"power_sources: {rail} has no {LAYER} strap")
    if any(sx1 - sx0 > sy1 - sy0 for sx0, sy0, sx1, sy1 in straps):
        sys.exit(f"power_sources: {rail} has a {LAYER} strap that is not vertical")
    points = []
    y = y0 + offset
    while y < y1:
        x = x0 + offset
        while x < x1:
            under = [s for s in straps
                     if abs((s[0] + s[2]) / 2 - x) <= PAD / 2 and s[1] <= y <= s[3]]
            if not under:
                sys.exit(f"power_sources: no {rail} strap under the bump at ({x:.1f}, {y:.1f})")
            for strap in sorted(under):
                steps = int(PAD / STEP)
                for index in range(steps + 1):
                    point_y = y - PAD / 2 + index * STEP
                    if strap[1] <= point_y <= strap[3]:
                        points.append(f'["{LAYER}", {(strap[0] + strap[2]) / 2:.3f}, {point_y:.3f}]')
            x += PITCH
        y += PITCH
    lines.append(f"sources.{rail} = [\n  " + ",\n  ".join(points) + ",\n]")

print("\n".join(lines))
