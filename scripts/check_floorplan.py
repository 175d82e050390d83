#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Floorplan and scan targets on a placed design
# ============================================================================

import argparse
import glob
import os
import re
import sys

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
UTILIZATION = (50.0, 58.0)
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
ORIENTATIONS = {"N", "FN", "FS", "S"}
NORTH_PAIR = ("FN", "N")
SOUTH_PAIR = ("S", "FS")
DEF_ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
              "MY": "FN", "MX": "FS", "MYR90": "FE", "MXR90": "FW"}
DEF_STATUS = {"FIRM": "FIXED", "LOCKED": "FIXED", "COVER": "COVER", "PLACED": "PLACED",
              "SUGGESTED": "PLACED", "UNPLACED": "UNPLACED", "NONE": "UNPLACED"}
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"}
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
SUPPLY_LAYERS = SIGNAL_LAYERS | {"M8", "M9"}
CHAINS = 16
SIDES = (
    ("north", ("fetch_", "fill_", "argw_")),
    ("east", ("disp_",)),
    ("south", ("reg_", "tap_", "scan_", "core_clk", "tck", "trst_n", "rst_core_n", "rst_reg_n")),
)
LATCHES = ("DLL", "DHL")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def tcl_words(text):
    """Splits a Tcl list into its elements, keeping nested braces."""
    words, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                words.append(word)
                word = ""
        elif char.isspace() and not depth:
            if word:
                words.append(word)
                word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def read_settings(path):
    settings = {}
    lines = open(path).read().splitlines()
    index = 0
    while index < len(lines):
        line = lines[index].split("#")[0].rstrip()
        match = re.match(r"set\s+(\w+)\s+(.*)$", line)
        index += 1
        if not match:
            continue
        value = match.group(2)
        while value.count("{") > value.count("}") and index < len(lines):
            value += " " + lines[index].split("#")[0].strip()
            index += 1
        words = tcl_words(value.strip())
        settings[match.group(1)] = words[0] if len(words) == 1 else value.strip()
    return settings


def read_lefs(paths):
    sizes, directions = {}, {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, directions


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "routed_layers": set(), "scanchains": 0}
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    design["die"] = die
    design["rows"] = [
        (float(x) / scale, float(y) / scale)
        for x, y in re.findall(r"^ROW \S+ \S+ (\S+) (\S+)", text, re.M)
    ]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    for entry in section("COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", rest)
        source = re.search(r"\+\s+SOURCE\s+(\S+)", rest)
        design["components"][name.replace("\\", "")] = {
            "master": master,
            "xy": (float(place.group(2)) / scale, float(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
            "status": place.group(1) if place else "UNPLACED",
            "source": source.group(1) if source else "NETLIST",
        }

    for entry in section("PINS").split(";\n"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", rest)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", rest)
        use = re.search(r"\+\s+USE\s+(\S+)", rest)
        design["pins"].setdefault(name.replace("\\", ""), []).append({
            "layers": layers,
            "xy": (float(place.group(1)) / scale, float(place.group(2)) / scale) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        })

    for entry in section("BLOCKAGES").split(";"):
        if "PLACEMENT" in entry:
            for box in re.findall(r"RECT\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry):
                design["blockages"].append([float(v) / scale for v in box])

    for entry in section("NETS").split(";\n"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        design["nets"][name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)]
        design["routed_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", rest))

    design["scanchains"] = len(re.findall(r"^\s*-\s+\S+", section("SCANCHAINS"), re.M))
    return design


def read_database(path):
    """The parts of an OpenROAD database that the outline checks use, in DEF terms."""
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()

    def microns(box):
        return [box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale]

    design = {"components": {}, "pins": {}, "blockages": [], "sizes": {}}
    design["die"] = microns(block.getDieArea())
    design["core"] = microns(block.getCoreArea())
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        design["sizes"][name] = (master.getWidth() / scale, master.getHeight() / scale)
        status = DEF_STATUS.get(inst.getPlacementStatus(), "UNPLACED")
        box = microns(inst.getBBox())
        signals = [mterm for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")]
        design["components"][inst.getName().replace("\\", "")] = {
            "master": name,
            "xy": None if status == "UNPLACED" else (box[0], box[1]),
            "box": box,
            "orient": DEF_ORIENT.get(inst.getOrient(), inst.getOrient()),
            "status": status,
            "source": inst.getSourceType(),
            "macro": master.isBlock(),
            "physical": master.getType() in PHYSICAL_TYPES or master.getType().startswith("ENDCAP") or not signals,
        }
    for bterm in block.getBTerms():
        shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                shapes.append({
                    "layers": [layer.getName()] if layer else [],
                    "xy": ((box.xMin() + box.xMax()) / 2 / scale, (box.yMin() + box.yMax()) / 2 / scale),
                    "use": bterm.getSigType(),
                })
        if not shapes:
            shapes.append({"layers": [], "xy": None, "use": bterm.getSigType()})
        design["pins"][bterm.getName().replace("\\", "")] = shapes
    for blockage in block.getBlockages():
        design["blockages"].append(microns(blockage.getBBox()))
    return design


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.misses = []

    def item(self, passed, text):
        print(f"{'ok  ' if passed else 'MISS'}  {text}")
        if not passed:
            self.misses.append(text)

    def skip(self, text):
        print(f"skip  {text}")

    def figure(self, text):
        print(f"      {text}")


def inside(box, point):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def macro_box(component, sizes):
    if "box" in component:
        return component["box"]
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["xy"]
    return [x, y, x + width, y + height]


def read_floorplan_report(path):
    text = open(path).read()
    utilization = re.search(r"^utilization \(%\)\s+(\S+)", text, re.M)
    die = re.search(r"^die \(um\)\s+(\S+)\s+x\s+(\S+)", text, re.M)
    if not utilization or not die:
        raise ValueError(f"{path} gives no die or utilization line")
    return float(utilization.group(1)), (float(die.group(1)), float(die.group(2)))


def check_outline(report, design, sizes, settings, floorplan, routed):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    report.item(abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
                f"die {width:.3f} x {height:.3f} um, {width * height:.1f} um2, aspect {aspect:.3f} (target {ASPECT})")
    report.item(float(settings["fp_aspect"]) == ASPECT, f"flow setting fp_aspect {settings['fp_aspect']}")
    report.item(abs(float(settings["fp_utilization"]) * 100 - 54.0) < 1e-6,
                f"flow setting fp_utilization {settings['fp_utilization']}")

    if "core" in design:
        core = design["core"]
    else:
        margin = float(settings["fp_core_margin"])
        core = [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    if floorplan:
        utilization, floorplan_die = read_floorplan_report(floorplan)
        source = "at floorplan"
        if routed:
            same = abs(floorplan_die[0] - width) < 1e-3 and abs(floorplan_die[1] - height) < 1e-3
            report.item(same, f"die as at floorplan ({floorplan_die[0]:.3f} x {floorplan_die[1]:.3f} um)")
    else:
        area = 0.0
        for component in design["components"].values():
            master = component["master"]
            if component["source"] == "DIST" or master.startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            area += sizes[master][0] * sizes[master][1]
        utilization = 100.0 * area / core_area
        source = "of the placed cells"
    report.item(UTILIZATION[0] <= utilization <= UTILIZATION[1],
                f"utilization {utilization:.1f}% {source} (window {UTILIZATION[0]:.0f} to {UTILIZATION[1]:.0f}%)")

    # Figures of the routed design, which carries the tree, hold and repair cells
    if routed:
        cell_area = macro_area = 0.0
        cells = macros = 0
        for component in design["components"].values():
            width_um, height_um = sizes[component["master"]]
            if component["macro"]:
                macros += 1
                macro_area += width_um * height_um
            elif not component["physical"]:
                cells += 1
                cell_area += width_um * height_um
        report.figure(f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, {core_area:.1f} um2")
        report.figure(f"standard cells {cells}, {cell_area:.1f} um2, {100 * cell_area / core_area:.1f}% of the core")
        report.figure(f"macros {macros}, {macro_area:.1f} um2, {100 * macro_area / core_area:.1f}% of the core")
        report.figure(f"utilization routed {100 * (cell_area + macro_area) / core_area:.1f}%")
    return core


def find_macro(design, masters, name):
    for instance, component in design["components"].items():
        if component["master"] in masters and re.search(rf"{re.escape(name)}[./]", instance):
            return instance, component
    return None, None


def check_macros(report, design, sizes, settings, core):
    halo = float(settings["fp_macro_halo"])
    masters = set(tcl_words(settings["macro_masters"]))
    macros = {name: c for name, c in design["components"].items() if c["master"] in masters}
    report.item(len(macros) == 10, f"{len(macros)} macros of {sorted(masters)}")

    for name, component in sorted(macros.items()):
        if component["xy"] is None:
            report.item(False, f"{name} is not placed")
            continue
        box = macro_box(component, sizes)
        misses = []
        if component["orient"] not in ORIENTATIONS or component["status"] not in ("FIXED", "COVER"):
            misses.append("not fixed in R0, MY, MX or R180")
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            misses.append("outside the core")
        kept = [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]
        if not any(b[0] <= kept[0] + 1e-3 and b[1] <= kept[1] + 1e-3 and b[2] >= kept[2] - 1e-3
                   and b[3] >= kept[3] - 1e-3 for b in design["blockages"]):
            misses.append("keep-out not blocked")
        intruders = 0
        for cell in design["components"].values():
            if cell["master"] in masters or cell["xy"] is None or cell["master"] not in sizes:
                continue
            cell_box = macro_box(cell, sizes)
            if cell_box[0] < kept[2] and kept[0] < cell_box[2] and cell_box[1] < kept[3] and kept[1] < cell_box[3]:
                intruders += 1
        if intruders:
            misses.append(f"{intruders} cells in the keep-out")
        report.item(not misses, f"{name} {component['status']} {component['orient']} at ({box[0]:.3f}, {box[1]:.3f}), "
                    + (", ".join(misses) if misses else f"inside the core, {halo} um keep-out blocked and empty"))

    # The west macro of a pair is mirrored so that both face their pins into
    # the channel, and the south row is flipped as well.
    pairs = [(pair, NORTH_PAIR) for pair in tcl_words(settings["fp_north_pairs"]) + [settings["fp_bank_pair"]]]
    pairs += [(pair, SOUTH_PAIR) for pair in tcl_words(settings["fp_south_pairs"])]
    for pair, orients in pairs:
        west_name, east_name = tcl_words(pair)
        west, west_cell = find_macro(design, masters, west_name)
        east, east_cell = find_macro(design, masters, east_name)
        if not west or not east or west_cell["xy"] is None or east_cell["xy"] is None:
            report.item(False, f"pair {west_name} {east_name} not found")
            continue
        west_box, east_box = macro_box(west_cell, sizes), macro_box(east_cell, sizes)
        channel = east_box[0] - west_box[2]
        facing = ((west_cell["orient"], east_cell["orient"]) == orients
                  and abs(west_box[1] - east_box[1]) < 1e-3 and channel > 0)
        report.item(facing, f"pair {west_name} {west_cell['orient']} and {east_name} {east_cell['orient']} "
                            f"face a {channel:.2f} um channel" + ("" if facing else f", expected {' and '.join(orients)}"))


def check_pins(report, design):
    die = design["die"]
    misplaced, counted = [], {side: 0 for side, _ in SIDES}
    for name, shapes in design["pins"].items():
        if shapes[0]["use"] in ("POWER", "GROUND"):
            continue
        side = next((s for s, prefixes in SIDES if name.startswith(prefixes)), None)
        if shapes[0]["xy"] is None:
            misplaced.append(f"{name} is not placed")
            continue
        x, y = shapes[0]["xy"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        actual = min(distances, key=distances.get)
        if side is None:
            misplaced.append(f"{name} on the {actual} edge, of no interface with a side")
        elif actual != side:
            misplaced.append(f"{name} on the {actual} edge, expected {side}")
        else:
            counted[side] += 1
    report.item(not misplaced, "pins on their interface's side: "
                + ", ".join(f"{side} {count}" for side, count in counted.items())
                + (f", {len(misplaced)} elsewhere, first {misplaced[0]}" if misplaced else ""))
    for text in misplaced[:20]:
        print(f"      {text}")


def check_layers(report, design, settings):
    wrong = []
    for name, shapes in design["pins"].items():
        allowed = SUPPLY_LAYERS if shapes[0]["use"] in ("POWER", "GROUND") else SIGNAL_LAYERS
        wrong += [f"{name} on {layer}" for shape in shapes for layer in shape["layers"] if layer not in allowed]
    report.item(not wrong, "signal pins on M1 to M7, supply pins up to M9" + (f": {wrong[:5]}" if wrong else ""))
    above = sorted(design["routed_layers"] - SIGNAL_LAYERS)
    report.item(not above, "signal routing on M1 to M7" + (f": found {above}" if above else
                                                           ("" if design["routed_layers"] else " (not routed yet)")))
    for key in ("fp_pin_layer_ns", "fp_pin_layer_ew"):
        report.item(settings[key] in SIGNAL_LAYERS, f"flow setting {key} {settings[key]}")


def check_chains(report, design, directions):
    flops = {name for name, c in design["components"].items() if c["master"].startswith(("SDFH", "SDFL"))}
    drivers = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if instance == "PIN":
                if pin.startswith("scan_in"):
                    drivers[net] = ("PIN", pin)
                continue
            master = design["components"].get(instance, {}).get("master")
            if master and directions.get(master, {}).get(pin) == "OUTPUT":
                drivers[net] = (instance, pin)
    net_of = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net

    def source(instance, pin):
        """The flop or scan input that feeds a pin, through buffers, inverters and lockup latches."""
        for _ in range(64):
            driver = drivers.get(net_of.get((instance, pin)))
            if driver is None:
                return None
            if driver[0] == "PIN" or driver[0] in flops:
                return driver
            master = design["components"][driver[0]]["master"]
            inputs = [p for p, d in directions.get(master, {}).items() if d == "INPUT"]
            if master.startswith(LATCHES):
                inputs = ["D"]
            if master.startswith("TIE") or len(inputs) != 1:
                return None
            instance, pin = driver[0], inputs[0]
        return None

    following, heads, tied = {}, [], 0
    for flop in flops:
        found = source(flop, "SI")
        if found is None:
            tied += 1
        elif found[0] == "PIN":
            heads.append(flop)
        else:
            following[found[0]] = flop
    if tied == len(flops):
        report.skip(f"scan chains: not stitched yet ({len(flops)} scan flops with SI tied)")
        return
    lengths = []
    for head in heads:
        length, flop = 1, head
        while flop in following and length <= len(flops):
            flop = following[flop]
            length += 1
        lengths.append(length)
    balanced = lengths and max(lengths) - min(lengths) <= 1
    report.item(len(heads) == CHAINS and balanced and sum(lengths) == len(flops) and tied == 0,
                f"{len(heads)} scan chains, lengths {min(lengths, default=0)} to {max(lengths, default=0)}, "
                f"{sum(lengths)} of {len(flops)} scan flops chained, {tied} unchained")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Hold a placed design and the flow settings to the floorplan targets.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_path", help="placed DEF")
    source.add_argument("--db", help="OpenROAD database, read inside openroad -python")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", help="the floorplan stage's report, for its die and utilization")
    parser.add_argument("--routed", action="store_true",
                        help="outline, macros and pins of a routed design, against the floorplan report")
    args = parser.parse_args()
    name = "CHECK_OUTLINE" if args.routed else "CHECK_FLOORPLAN"
    path = args.db or args.def_path

    try:
        if args.routed and not args.floorplan:
            raise ValueError("a routed design is checked against the floorplan report, give --floorplan")
        if args.db and not args.routed:
            raise ValueError("a database is read for the routed checks only, give --routed")
        for needed in [path, args.settings] + ([args.floorplan] if args.floorplan else []):
            if not os.path.isfile(needed):
                raise OSError(f"missing {needed}")
        settings = read_settings(args.settings)
        if args.db:
            design = read_database(args.db)
            sizes = design["sizes"]
        else:
            platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
            lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
            lefs += [os.path.join(platform, f"{master}.lef") for master in tcl_words(settings["macro_masters"])]
            sizes, directions = read_lefs(lefs)
            design = read_def(args.def_path)
    except (OSError, KeyError, ValueError, AttributeError, ImportError) as error:
        print(f"{name} FAIL: cannot run: {error}")
        sys.exit(2)

    report = Report()
    print(f"{name.lower()}: {path}")
    core = check_outline(report, design, sizes, settings, args.floorplan, args.routed)
    check_macros(report, design, sizes, settings, core)
    check_pins(report, design)

    # Routing layers and chains of the routed design are measured by the
    # sign-off routing check and by check_chains.
    if not args.routed:
        check_layers(report, design, settings)
        check_chains(report, design, directions)

    if report.misses:
        print(f"{name} FAIL: {len(report.misses)} misses, first: {report.misses[0]}")
        sys.exit(1)
    print(f"{name} PASS")


if __name__ == "__main__":
    main()
