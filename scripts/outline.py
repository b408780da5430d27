# ============================================================================
# outline.py : utilisation, aspect and the 50 % outline
# ============================================================================

# Run as: openroad -python -exit scripts/outline.py DATABASE --band LOW HIGH
# Cell area counts taps and every other standard cell but fill, which is
# FILLER and DECAP as the platform inserts them. Utilisation is cells and
# macros over the core.

import argparse
import math
import os
import sys

import odb

ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
TARGET_UTILISATION = 0.50
FILL_PREFIXES = ("FILLER", "DECAP")


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def snap(value, step):
    return round(value / step) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--band", type=float, nargs=2, required=True, metavar=("LOW", "HIGH"))
    args = parser.parse_args()
    if not os.path.isfile(args.database):
        raise RuntimeError(f"no database {args.database}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, args.database) is None or db.getChip() is None:
        raise RuntimeError(f"cannot read {args.database}")
    block = db.getChip().getBlock()

    # Outline
    die = block.getDieArea()
    core = block.getCoreArea()
    die_width, die_height = um(block, die.dx()), um(block, die.dy())
    core_width, core_height = um(block, core.dx()), um(block, core.dy())
    if core_width <= 0 or core_height <= 0:
        raise RuntimeError("the database has no core area")
    core_area = core_width * core_height
    rows = list(block.getRows())
    if not rows:
        raise RuntimeError("the database has no rows")
    site = rows[0].getSite()
    site_width, row_height = um(block, site.getWidth()), um(block, site.getHeight())

    # Areas
    macro_area = cell_area = tap_area = fill_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = um(block, master.getWidth()) * um(block, master.getHeight())
        if master.isBlock():
            macro_area += area
        elif master.getName().startswith(FILL_PREFIXES):
            fill_area += area
        else:
            cell_area += area
            if master.getType() == "CORE_WELLTAP":
                tap_area += area
    used = cell_area + macro_area
    utilisation = 100.0 * used / core_area
    aspect = core_height / core_width

    # Outline at 50 %
    target_area = used / TARGET_UTILISATION
    target_width = snap(math.sqrt(target_area / ASPECT), site_width)
    target_height = snap(ASPECT * target_width, row_height)

    print(f"outline: die {die_width:.3f} x {die_height:.3f} um ({die_width * die_height:.0f} um2), "
          f"core {core_width:.3f} x {core_height:.3f} um ({core_area:.0f} um2)")
    print(f"outline: macros {macro_area:.0f} um2, cells {cell_area:.0f} um2 "
          f"(taps {tap_area:.0f} included, fill {fill_area:.0f} excluded)")
    print(f"outline: at {100 * TARGET_UTILISATION:.0f} % and aspect {ASPECT} the core would be "
          f"{target_width:.3f} x {target_height:.3f} um (site {site_width:.3f}, row {row_height:.3f} um), "
          f"aspect {target_height / target_width:.4f}, "
          f"utilisation {100 * used / (target_width * target_height):.2f} %")

    low, high = args.band
    aspect_ok = abs(aspect - ASPECT) <= ASPECT_TOLERANCE * ASPECT
    band_ok = low <= utilisation <= high
    state = "PASS" if aspect_ok and band_ok else "MISS"
    print(f"outline: {state} utilisation {utilisation:.2f} % (band {low:g} to {high:g} %), "
          f"aspect {aspect:.4f} (target {ASPECT} within {100 * ASPECT_TOLERANCE:g} %)")
    return 0 if state == "PASS" else 1


if __name__ == "__main__":
    try:
        status = main()
    except SystemExit as stop:
        status = 2 if stop.code else 0
    except Exception as error:
        print(f"outline: FAIL could not run: {error}")
        status = 2
    sys.stdout.flush()
    sys.exit(status)
