#!/usr/bin/env python3
# ============================================================================
# floorplan_cases.py  Bad-floorplan input for check_floorplan.py
# ============================================================================
"""Writes floorplan_pin_side.def and its floorplan report into tests/cases/.

The DEF holds the ten macros in their planned rows, their keep-outs and one
pin of each interface. Every target is met except that disp_valid sits on
the north edge instead of the east, so check_floorplan.py must report
exactly one miss. The files are committed together with this generator.
"""

from pathlib import Path

HERE = Path(__file__).resolve().parent
SCALE = 1000

DIE = (261.252, 174.150)
MARGIN = 2.16
HALO = 2.0
RING = ("fakeram7_64x256", 33.25, 46.8)
BANK = ("fakeram_256x128", 16.72, 84.0)
CHANNEL = 14.0
INTAKE = 36.0

# Pin name, x and y of its centre, layer. disp_valid belongs on the east edge.
PINS = (
    ("fill_valid", 90.0, DIE[1], "M5"),
    ("fetch_valid", 95.0, DIE[1], "M5"),
    ("argw_valid", 235.0, DIE[1], "M5"),
    ("disp_ready", DIE[0], 87.0, "M4"),
    ("disp_valid", 100.0, DIE[1], "M5"),
    ("core_clk", 100.0, 0.0, "M5"),
    ("reg_req", 230.0, 0.0, "M5"),
    ("tap_tms", 232.0, 0.0, "M5"),
    ("scan_en", 234.0, 0.0, "M5"),
)


def dbu(value):
    return round(value * SCALE)


def macros():
    """Ring pairs on the north and south edges and the bank pair north-east."""
    core_top = DIE[1] - MARGIN
    placed = []
    for row, (y, orients) in enumerate(((core_top - RING[2], ("FN", "N")), (MARGIN, ("S", "FS")))):
        for pair in range(2):
            x = MARGIN + pair * (2 * RING[1] + CHANNEL + INTAKE)
            for side in range(2):
                queue = 4 * row + 2 * pair + side
                placed.append((f"u_ring_q{queue}.u_sram", RING, x + side * (RING[1] + CHANNEL), y, orients[side]))
    x = DIE[0] - MARGIN - 2 * BANK[1] - CHANNEL - 0.054
    for side in range(2):
        placed.append((f"u_argstore.u_arg_bank{side}.u_sram", BANK, x + side * (BANK[1] + CHANNEL),
                       core_top - BANK[2], ("FN", "N")[side]))
    return placed


def write_def(path):
    placed = macros()
    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN barrow_cp ;",
        f"UNITS DISTANCE MICRONS {SCALE} ;",
        f"DIEAREA ( 0 0 ) ( {dbu(DIE[0])} {dbu(DIE[1])} ) ;",
        f"COMPONENTS {len(placed)} ;",
    ]
    for name, (master, _, _), x, y, orient in placed:
        lines.append(f"    - {name} {master} + FIXED ( {dbu(x)} {dbu(y)} ) {orient} ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(PINS)} ;")
    for name, x, y, layer in PINS:
        lines.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL")
        lines.append(f"      + PORT + LAYER {layer} ( -12 -12 ) ( 12 12 ) + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
    lines.append("END PINS")
    lines.append(f"BLOCKAGES {len(placed)} ;")
    for _, (_, width, height), x, y, _ in placed:
        box = (dbu(x - HALO), dbu(y - HALO), dbu(x + width + HALO), dbu(y + height + HALO))
        lines.append(f"    - PLACEMENT RECT ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} ) ;")
    lines.append("END BLOCKAGES")
    lines.append("END DESIGN")
    path.write_text("\n".join(lines) + "\n")


def write_report(path):
    path.write_text(f"{'die (um)':<28} {DIE[0]:10.3f} x {DIE[1]:.3f}\n{'utilization (%)':<28} {54.0:10.1f}\n")


if __name__ == "__main__":
    write_def(HERE / "floorplan_pin_side.def")
    write_report(HERE / "floorplan_pin_side.txt")
