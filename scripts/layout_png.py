# ============================================================================
# layout_png.py : small picture of a placed database
# ============================================================================

# Run as: openroad -python -exit scripts/layout_png.py DATABASE PICTURE.png [routed]
# Macros show as outlines and standard cells as the placement density map.
# With "routed", the density map gives way to the signal and clock wires,
# and with "congestion" to the global router's congestion map.

import os
import sys

from openroad import Design, Tech

WIDTH = 600

VIEW = """
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement ShowLegend 1
save_image -width {width} {picture}
"""

ROUTED = """
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -width {width} {picture}
"""

CONGESTION = """
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
save_image -width {width} {picture}
"""

VIEWS = {"routed": ROUTED, "congestion": CONGESTION}


def main():
    if len(sys.argv) not in (3, 4) or (len(sys.argv) == 4 and sys.argv[3] not in VIEWS):
        print("usage: layout_png.py DATABASE PICTURE.png [routed|congestion]")
        return 2
    database, picture = sys.argv[1:3]
    view = VIEWS[sys.argv[3]] if len(sys.argv) == 4 else VIEW
    if not os.path.isfile(database):
        print(f"layout_png: no database {database}")
        return 2
    os.environ.setdefault("QT_QPA_PLATFORM", "offscreen")
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    script = os.path.abspath(picture) + ".tcl"
    with open(script, "w") as handle:
        handle.write(view.format(width=WIDTH, picture=os.path.abspath(picture)))
    if os.path.exists(picture):
        os.remove(picture)
    design.evalTclString(f'gui::show "source {script}" false')
    os.remove(script)
    if not os.path.isfile(picture) or os.path.getsize(picture) == 0:
        print(f"layout_png: no picture written to {picture}")
        return 1
    print(f"layout_png: {picture}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
