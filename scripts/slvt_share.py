# ============================================================================
# slvt_share.py : SLVT share of the standard cells
# ============================================================================

# Run as: openroad -python -exit scripts/slvt_share.py DATABASE [--bound PERCENT]
# Physical-only cells (taps, fill, decap, end caps) are counted out, and so
# are macros. A cell is SLVT when its master name ends in _SL.

import argparse
import os
import sys

import odb

BOUND = 35.0
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP",
                  "ENDCAP_PRE", "ENDCAP_POST", "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT",
                  "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
VT_SUFFIXES = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT"}


def vt_of(name):
    for suffix, vt in VT_SUFFIXES.items():
        if name.endswith(suffix):
            return vt
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--bound", type=float, default=BOUND)
    args = parser.parse_args()
    if not os.path.isfile(args.database):
        raise RuntimeError(f"no database {args.database}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, args.database) is None or db.getChip() is None:
        raise RuntimeError(f"cannot read {args.database}")
    block = db.getChip().getBlock()

    # Cell census
    counts = {"SLVT": 0, "LVT": 0, "RVT": 0}
    physical = macros = 0
    unknown = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            macros += 1
        elif master.getType() in PHYSICAL_TYPES or name.startswith(PHYSICAL_PREFIXES):
            physical += 1
        else:
            vt = vt_of(name)
            if vt is None:
                unknown.add(name)
            else:
                counts[vt] += 1
    if unknown:
        raise RuntimeError(f"masters of no known threshold: {sorted(unknown)[:6]}")
    cells = sum(counts.values())
    if cells == 0:
        raise RuntimeError("no standard cells in the database")

    share = 100.0 * counts["SLVT"] / cells
    state = "PASS" if share <= args.bound else "MISS"
    print(f"slvt_share: counted out {physical} physical-only cells and {macros} macros; "
          f"LVT {counts['LVT']}, RVT {counts['RVT']}, SLVT {counts['SLVT']}")
    print(f"slvt_share: {state} {share:.2f} % SLVT ({counts['SLVT']} of {cells} cells), "
          f"bound {args.bound:g} %")
    return 0 if state == "PASS" else 1


if __name__ == "__main__":
    try:
        status = main()
    except SystemExit as stop:
        status = 2 if stop.code else 0
    except Exception as error:
        print(f"slvt_share: FAIL could not run: {error}")
        status = 2
    sys.stdout.flush()
    sys.exit(status)
