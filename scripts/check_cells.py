# ============================================================================
# check_cells.py  Vt mix and hold-buffer area on a database
# ============================================================================
"""Runs inside OpenROAD's Python, which provides odb:
openroad -python -exit scripts/check_cells.py DATABASE
"""

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    print("CHECK_CELLS FAIL: run inside openroad -python, odb is missing")
    sys.exit(2)

# The specification's limits, in percent
SLVT_MAX = 35.0
HOLD_BELOW = 8.0

VT_SUFFIX = re.compile(r"_(R|L|SL)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
HOLD_NAME = re.compile(r"hold\d")
HOLD_MASTER = re.compile(r"HB\d")
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"}


# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------
def cell_class(master):
    """macro, physical (taps, fill, decap, end caps) or standard."""
    if master.isBlock():
        return "macro"
    kind = master.getType()
    signals = [mterm for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")]
    if kind in PHYSICAL_TYPES or kind.startswith("ENDCAP") or not signals:
        return "physical"
    if kind.startswith("CORE"):
        return "standard"
    return None


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    args = parser.parse_args()

    try:
        if not os.path.isfile(args.database):
            raise OSError(f"no database at {args.database}")
        db = odb.dbDatabase.create()
        odb.read_db(db, args.database)
        block = db.getChip().getBlock()
        scale = block.getDbUnitsPerMicron()
    except (OSError, AttributeError) as error:
        print(f"CHECK_CELLS FAIL: cannot run: {error}")
        return 2

    misses = []
    count = {"standard": 0, "macro": 0, "physical": 0, "RVT": 0, "LVT": 0, "SLVT": 0,
             "hold": 0, "hold named": 0, "delay cells": 0}
    area = {"standard": 0.0, "macro": 0.0, "physical": 0.0, "hold": 0.0}
    unknown = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = cell_class(master)
        if kind is None:
            unknown.setdefault(f"class {master.getType()}", master.getName())
            continue
        size = master.getWidth() * master.getHeight() / scale / scale
        count[kind] += 1
        area[kind] += size
        if kind != "standard":
            continue

        vt = VT_SUFFIX.search(master.getName())
        if vt is None:
            unknown.setdefault("threshold voltage", master.getName())
        else:
            count[VT_NAMES[vt.group(1)]] += 1

        # A delay cell counts wherever it sits, whoever inserted it
        named = HOLD_NAME.match(inst.getName()) is not None
        delay = HOLD_MASTER.match(master.getName()) is not None
        if named or delay:
            count["hold"] += 1
            count["hold named"] += named
            count["delay cells"] += delay
            area["hold"] += size

    for what, example in unknown.items():
        misses.append(f"unknown {what} of {example}")

    # Figures
    cells = count["standard"]
    print(f"check_cells: {args.database}")
    print(f"{'standard cells':<28}{cells:>10}{area['standard']:>12.1f} um2")
    print(f"{'macros':<28}{count['macro']:>10}{area['macro']:>12.1f} um2")
    print(f"{'physical-only cells':<28}{count['physical']:>10}{area['physical']:>12.1f} um2")
    for vt in ("RVT", "LVT", "SLVT"):
        print(f"{vt + ' cells':<28}{count[vt]:>10}{100.0 * count[vt] / max(cells, 1):>11.1f}%")
    print(f"{'hold buffers':<28}{count['hold']:>10}{area['hold']:>12.1f} um2"
          f"{100.0 * area['hold'] / max(area['standard'], 1e-9):>7.2f}% of cell area")
    print(f"{'  named hold*':<28}{count['hold named']:>10}")
    print(f"{'  delay cells HB*':<28}{count['delay cells']:>10}")

    if cells == 0:
        misses.append("no standard cells in the database")
    else:
        slvt = 100.0 * count["SLVT"] / cells
        hold = 100.0 * area["hold"] / area["standard"]
        if slvt > SLVT_MAX:
            misses.append(f"SLVT share {slvt:.1f}% of cells, above {SLVT_MAX:.0f}%")
        if hold >= HOLD_BELOW:
            misses.append(f"hold-buffer area {hold:.2f}% of cell area, not under {HOLD_BELOW:.0f}%")

    if misses:
        for text in misses:
            print(f"MISS  {text}")
        print(f"CHECK_CELLS FAIL: {'; '.join(misses)}")
        return 1
    print(f"CHECK_CELLS PASS (SLVT at most {SLVT_MAX:.0f}% of cells, hold buffers under {HOLD_BELOW:.0f}% of area)")
    return 0


sys.exit(main())
