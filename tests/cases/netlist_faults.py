# ============================================================================
# netlist_faults.py  Faulty netlist copies for the simulation checks
# ============================================================================
"""python3 tests/cases/netlist_faults.py CASE NETLIST OUTPUT [--chains FILE]

broken_chain    one flop of the middle chain is skipped on the scan path
lost_reset      the first asynchronous-reset flop behind tap_tdo_en loses its reset
bypassed_gates  every clock gate becomes a buffer
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) ?\((.*?)\);\n", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}


# ----------------------------------------------------------------------------
# Netlist text
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, text):
        self.text = text
        self.cells = {}
        self.edits = []
        for match in INSTANCE.finditer(text):
            pins = dict(CONNECTION.findall(match.group(3)))
            self.cells[plain(match.group(2))] = (match.group(1), pins, match)
        if not self.cells:
            sys.exit("netlist_faults: no cell instances found")

    def drivers(self):
        found = {}
        for name, (master, pins, _) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    found[net.strip()] = name
        return found

    def replace(self, name, master, pins):
        match = self.cells[name][2]
        body = ",\n    ".join(f".{pin}({net})" for pin, net in pins.items())
        self.edits.append((match.start(), match.end(), f" {master} {match.group(2)} ({body});\n"))

    def write(self, path):
        text = self.text
        for start, end, new in sorted(self.edits, reverse=True):
            text = text[:start] + new + text[end:]
        with open(path, "w") as handle:
            handle.write(text)


def plain(name):
    return name.strip().lstrip("\\")


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
def broken_chain(netlist, chains):
    listed = [line.split() for line in open(chains) if line.strip() and not line.startswith("#")]
    fields = listed[len(listed) // 2]
    elements = [field.split(":", 1) for field in fields[5:]]
    for position in range(len(elements) // 2, len(elements) - 1):
        (kind, skipped), (next_kind, follower) = elements[position], elements[position + 1]
        if kind == next_kind == "F":
            break
    else:
        sys.exit(f"netlist_faults: no two adjacent flops on {fields[1]}")
    for name in (skipped, follower):
        if name not in netlist.cells:
            sys.exit(f"netlist_faults: {name} of the chain file is not in the netlist")
    master, pins, _ = netlist.cells[follower]
    pins = dict(pins, SI=netlist.cells[skipped][1]["SI"])
    netlist.replace(follower, master, pins)
    print(f"{fields[1]}: {follower} takes the scan input of {skipped}")
    return f"SHIFT FAIL: 1 of {len(listed)} chains"


def lost_reset(netlist):
    drivers = netlist.drivers()
    queue = ["tap_tdo_en"]
    seen = set()
    while queue:
        net = queue.pop(0)
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        name = drivers[net]
        master, pins, _ = netlist.cells[name]
        for pin in ("RESETN", "SETN"):
            if pin in pins and not pins[pin].strip().startswith("1'b"):
                netlist.replace(name, master, dict(pins, **{pin: "1'b1"}))
                print(f"{name}: {pin} tied high")
                return "samples had an unknown control output"
        queue.extend(net.strip() for pin, net in sorted(pins.items()) if pin not in OUTPUT_PINS)
    sys.exit("netlist_faults: no asynchronous-reset flop behind tap_tdo_en")


def bypassed_gates(netlist):
    count = 0
    for name, (master, pins, _) in netlist.cells.items():
        if master.startswith("ICG"):
            buffer = "BUFx4_" + master.split("_", 1)[1]
            netlist.replace(name, buffer, {"A": pins["CLK"], "Y": pins["GCLK"]})
            count += 1
    if count == 0:
        sys.exit("netlist_faults: no clock gates in the netlist")
    print(f"{count} clock gates replaced by buffers")
    return "flops behind a clock gate: 0 of"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=["broken_chain", "lost_reset", "bypassed_gates"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chains")
    args = parser.parse_args()

    netlist = Netlist(open(args.netlist).read())
    if args.case == "broken_chain":
        if not args.chains:
            sys.exit("netlist_faults: broken_chain needs --chains")
        expect = broken_chain(netlist, args.chains)
    elif args.case == "lost_reset":
        expect = lost_reset(netlist)
    else:
        expect = bypassed_gates(netlist)
    netlist.write(args.output)
    with open(f"{args.output}.expect", "w") as handle:
        handle.write(expect + "\n")


main()
