#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Floorplan and scan targets on a placed DEF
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
PINS_EAST = {"FN", "S"}
PINS_WEST = {"N", "FS"}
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


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.misses = 0

    def item(self, passed, text):
        print(f"{'ok  ' if passed else 'MISS'}  {text}")
        self.misses += not passed

    def skip(self, text):
        print(f"skip  {text}")


def inside(box, point):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def macro_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["xy"]
    return [x, y, x + width, y + height]


def check_outline(report, design, sizes, settings, floorplan):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    report.item(abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
                f"die {width:.2f} x {height:.2f} um, aspect {aspect:.3f} (target {ASPECT})")
    report.item(float(settings["fp_aspect"]) == ASPECT, f"flow setting fp_aspect {settings['fp_aspect']}")
    report.item(abs(float(settings["fp_utilization"]) * 100 - 54.0) < 1e-6,
                f"flow setting fp_utilization {settings['fp_utilization']}")

    margin = float(settings["fp_core_margin"])
    core = [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]
    if floorplan:
        found = re.search(r"utilization \(%\)\s+(\S+)", open(floorplan).read())
        utilization = float(found.group(1))
        source = "at floorplan"
    else:
        area = 0.0
        for component in design["components"].values():
            master = component["master"]
            if component["source"] == "DIST" or master.startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            area += sizes[master][0] * sizes[master][1]
        utilization = 100.0 * area / ((core[2] - core[0]) * (core[3] - core[1]))
        source = "of the placed cells"
    report.item(UTILIZATION[0] <= utilization <= UTILIZATION[1],
                f"utilization {utilization:.1f}% {source} (window {UTILIZATION[0]:.0f} to {UTILIZATION[1]:.0f}%)")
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

    pairs = tcl_words(settings["fp_north_pairs"]) + tcl_words(settings["fp_south_pairs"]) + [settings["fp_bank_pair"]]
    for pair in pairs:
        west_name, east_name = tcl_words(pair)
        west, west_cell = find_macro(design, masters, west_name)
        east, east_cell = find_macro(design, masters, east_name)
        if not west or not east or west_cell["xy"] is None or east_cell["xy"] is None:
            report.item(False, f"pair {west_name} {east_name} not found")
            continue
        west_box, east_box = macro_box(west_cell, sizes), macro_box(east_cell, sizes)
        channel = east_box[0] - west_box[2]
        facing = (west_cell["orient"] in PINS_EAST and east_cell["orient"] in PINS_WEST
                  and abs(west_box[1] - east_box[1]) < 1e-3 and channel > 0)
        report.item(facing, f"pair {west_name} {west_cell['orient']} and {east_name} {east_cell['orient']} "
                            f"face a {channel:.2f} um channel")


def check_pins(report, design):
    die = design["die"]
    misplaced, counted = [], {side: 0 for side, _ in SIDES}
    for name, shapes in design["pins"].items():
        if shapes[0]["use"] in ("POWER", "GROUND"):
            continue
        side = next((s for s, prefixes in SIDES if name.startswith(prefixes)), None)
        x, y = shapes[0]["xy"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        actual = min(distances, key=distances.get)
        if side is None or actual != side:
            misplaced.append(f"{name} on the {actual} edge, expected {side}")
        else:
            counted[side] += 1
    report.item(not misplaced, "pins on their interface's side: "
                + ", ".join(f"{side} {count}" for side, count in counted.items()))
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
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow settings to the floorplan targets.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", help="the floorplan stage's report, for its utilization")
    args = parser.parse_args()

    for path in [args.def_path, args.settings] + ([args.floorplan] if args.floorplan else []):
        if not os.path.isfile(path):
            sys.exit(f"check_floorplan: missing {path}")
    settings = read_settings(args.settings)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, f"{name}.lef") for name in tcl_words(settings["macro_masters"])]
    sizes, directions = read_lefs(lefs)
    design = read_def(args.def_path)

    report = Report()
    print(f"check_floorplan: {args.def_path}")
    core = check_outline(report, design, sizes, settings, args.floorplan)
    check_macros(report, design, sizes, settings, core)
    check_pins(report, design)
    check_layers(report, design, settings)
    check_chains(report, design, directions)
    print(f"check_floorplan: {report.misses} misses")
    sys.exit(1 if report.misses else 0)


if __name__ == "__main__":
    main()
