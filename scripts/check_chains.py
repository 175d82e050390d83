# ============================================================================
# check_chains.py  Scan chain trace and rule check on a database
# ============================================================================
"""Runs inside OpenROAD's Python, which provides odb:
openroad -python -exit scripts/check_chains.py DATABASE [options]
"""

import argparse
import json
import os
import re
import sys

try:
    import odb
except ImportError:
    print("CHECK_CHAINS FAIL: run inside openroad -python, odb is missing")
    sys.exit(2)

LOCKUP_MASTER = re.compile(r"DLL")
SCAN_IN = re.compile(r"scan_in\[(\d+)\]$")


# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------
def signal_pins(inst, io):
    return [iterm for iterm in inst.getITerms()
            if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getIoType() == io]


def is_repeater(inst):
    return len(signal_pins(inst, "INPUT")) == 1 and len(signal_pins(inst, "OUTPUT")) == 1


def is_scan_flop(inst):
    master = inst.getMaster()
    return master.findMTerm("SI") is not None and master.findMTerm("SE") is not None


def is_lockup(inst):
    return LOCKUP_MASTER.match(inst.getMaster().getName()) is not None


def driver(net):
    for iterm in net.getITerms():
        if iterm.getIoType() == "OUTPUT":
            return iterm
    return None


def input_port(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    return None


def trace_back(net):
    """First driver behind repeaters: an instance pin or an input port name."""
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        source = driver(net)
        if source is None:
            return input_port(net)
        inst = source.getInst()
        if not is_repeater(inst):
            return source
        net = signal_pins(inst, "INPUT")[0].getNet()
    return None


def clock_domain(iterm, cache):
    net = iterm.getNet()
    path = []
    while net is not None:
        name = net.getName()
        if name in cache:
            break
        path.append(name)
        source = driver(net)
        if source is None:
            cache[name] = input_port(net)
            break
        inst = source.getInst()
        if source.getMTerm().getName() == "GCLK":
            net = inst.findITerm("CLK").getNet()
        elif is_repeater(inst):
            net = signal_pins(inst, "INPUT")[0].getNet()
        else:
            cache[name] = None
            break
    domain = cache.get(net.getName()) if net is not None else None
    for name in path:
        cache[name] = domain
    return domain


def scan_successors(net):
    """Scan inputs, lockups and scan-out ports that a net reaches through repeaters."""
    found = []
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
                found.append(("port", bterm.getName()))
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if is_scan_flop(inst) and pin == "SI":
                found.append(("flop", inst))
            elif is_lockup(inst) and pin == "D":
                found.append(("lockup", inst))
            elif is_repeater(inst):
                stack.append(signal_pins(inst, "OUTPUT")[0].getNet())
    return found


def first_stage(inst, domain, reset_ports, cache):
    source = trace_back(inst.findITerm("D").getNet())
    if source is None:
        return False
    if isinstance(source, str):
        return source in reset_ports
    clock = source.getInst().findITerm("CLK")
    if clock is None or source.getMTerm().getName() == "GCLK":
        return False
    return clock_domain(clock, cache) != domain


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Chain order file
# ----------------------------------------------------------------------------
def read_chain_file(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            elements = [field.split(":", 1) for field in fields[5:]]
            chains[fields[1]] = {"out": fields[2], "length": int(fields[3]),
                                 "elements": [(kind, name) for kind, name in elements]}
    return chains


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--chains", help="chain order file to compare with the database")
    parser.add_argument("--count", type=int, default=16)
    args = parser.parse_args()

    misses = []

    def miss(text):
        misses.append(text)
        print(f"MISS  {text}")

    try:
        with open(args.design) as handle:
            design = json.load(handle)
        reset_ports = {reset["port"] for reset in [design["reset"]] + design.get("more_resets", [])}
        if not os.path.isfile(args.database):
            raise OSError(f"no database at {args.database}")
        db = odb.dbDatabase.create()
        odb.read_db(db, args.database)
        block = db.getChip().getBlock()
        listed = read_chain_file(args.chains) if args.chains else None
    except (OSError, KeyError, ValueError, AttributeError, IndexError) as error:
        print(f"CHECK_CHAINS FAIL: cannot run: {error}")
        return 2

    cache = {}
    flops = {inst.getName(): inst for inst in block.getInsts() if is_scan_flop(inst)}
    lockups = {inst.getName(): inst for inst in block.getInsts() if is_lockup(inst)}
    domain = {name: clock_domain(inst.findITerm("CLK"), cache) for name, inst in flops.items()}
    for name, inst in lockups.items():
        domain[name] = clock_domain(inst.findITerm("CLK"), cache)
    for name, value in domain.items():
        if value is None:
            miss(f"{plain(name)} has a clock pin that reaches no clock port")
    first = {name for name, inst in flops.items() if first_stage(inst, domain[name], reset_ports, cache)}

    ports = sorted((int(SCAN_IN.match(bterm.getName()).group(1)), bterm)
                   for bterm in block.getBTerms() if SCAN_IN.match(bterm.getName()))
    if len(ports) != args.count:
        miss(f"{len(ports)} scan_in ports, {args.count} expected")

    # Trace every chain from its scan_in port
    visits = {}
    chains = []
    for index, bterm in ports:
        name = f"chain{index}"
        expected_out = f"scan_out[{index}]"
        elements = []
        members = set()
        net = bterm.getNet()
        end = None
        while True:
            found = scan_successors(net)
            if len(found) != 1:
                where = elements[-1][1] if elements else bterm.getName()
                targets = ", ".join(plain(item.getName()) if kind != "port" else item for kind, item in found)
                miss(f"{name} forks or breaks after {plain(where)}: {len(found)} scan loads ({targets})")
                break
            kind, item = found[0]
            if kind == "port":
                end = item
                break
            item_name = item.getName()
            if item_name in members:
                miss(f"{name} loops back to {plain(item_name)}")
                break
            members.add(item_name)
            visits.setdefault(item_name, []).append(name)
            elements.append((kind, item_name))
            pin = "QN" if kind == "flop" else "Q"
            net = item.findITerm(pin).getNet()
            if net is None:
                miss(f"{name} ends at the unconnected {pin} of {plain(item_name)}")
                break
        if end is not None and end != expected_out:
            miss(f"{name} leaves through {end}, not {expected_out}")
        chains.append((index, name, bterm.getName(), end, elements))

    # Membership
    for flop in flops:
        count = len(visits.get(flop, []))
        if count == 0:
            miss(f"{plain(flop)} is on no chain")
        elif count > 1:
            miss(f"{plain(flop)} is on {count} chains")
    for lockup in lockups:
        if lockup not in visits:
            miss(f"lockup {plain(lockup)} is on no chain")

    # Lockups, domains and synchronizer stages
    lengths = []
    for index, name, port, end, elements in chains:
        flop_names = [item for kind, item in elements if kind == "flop"]
        lengths.append(len(flop_names))
        if elements and elements[0][0] == "lockup":
            miss(f"{name} starts on lockup {plain(elements[0][1])}")
        if elements and elements[-1][0] == "lockup":
            miss(f"{name} ends on lockup {plain(elements[-1][1])}")
        previous = None
        between = []
        for kind, item in elements:
            if kind == "lockup":
                between.append(item)
                continue
            if previous is not None:
                if domain[previous] != domain[item]:
                    if len(between) != 1:
                        miss(f"{name}: {len(between)} lockups from {plain(previous)} ({domain[previous]}) "
                             f"to {plain(item)} ({domain[item]})")
                    elif domain[between[0]] != domain[previous]:
                        miss(f"{name}: lockup {plain(between[0])} is clocked by {domain[between[0]]}, "
                             f"not by {domain[previous]} of the flop before it")
                    if previous in first:
                        miss(f"{name}: synchronizer first stage {plain(previous)} drives a lockup")
                elif between:
                    miss(f"{name}: lockup {plain(between[0])} inside {domain[item]}")
            previous = item
            between = []
        if flop_names and flop_names[-1] in first:
            miss(f"{name} ends on synchronizer first stage {plain(flop_names[-1])}")
        if flop_names and flop_names[0] in first:
            print(f"note  {name} starts on synchronizer first stage {plain(flop_names[0])}")

    if lengths and max(lengths) - min(lengths) > 1:
        miss(f"chain lengths range from {min(lengths)} to {max(lengths)}, more than one flop apart")

    # Scan enable
    sources = {}
    for flop, inst in flops.items():
        net = inst.findITerm("SE").getNet()
        key = net.getName() if net is not None else ""
        if key not in sources:
            sources[key] = trace_back(net)
        source = sources[key]
        if source != "scan_en":
            miss(f"{plain(flop)} has SE from {source if isinstance(source, str) else 'logic'}, not scan_en")

    # Chain order file against the database
    if listed is not None:
        for index, name, port, end, elements in chains:
            entry = listed.get(port)
            if entry is None:
                miss(f"the chain file has no chain from {port}")
                continue
            traced = [("F" if kind == "flop" else "L", plain(item)) for kind, item in elements]
            if entry["out"] != end:
                miss(f"the chain file has {port} to {entry['out']}, the database to {end}")
            if entry["length"] != len([1 for kind, _ in traced if kind == "F"]):
                miss(f"the chain file gives {port} {entry['length']} flops")
            for position, (expected, actual) in enumerate(zip(entry["elements"], traced)):
                if tuple(expected) != actual:
                    miss(f"the chain file differs from the database on {port} at element {position}: "
                         f"{expected[1]} listed, {actual[1]} traced")
                    break
            if len(entry["elements"]) != len(traced):
                miss(f"the chain file lists {len(entry['elements'])} elements on {port}, "
                     f"the database has {len(traced)}")
        for port in set(listed) - {port for _, _, port, _, _ in chains}:
            miss(f"the chain file lists {port}, which has no chain")

    # Figures
    print(f"{'chain':<8}{'scan in':<13}{'scan out':<14}{'flops':>6}{'lockups':>9}  domains")
    for (index, name, port, end, elements), length in zip(chains, lengths):
        counts = {}
        for kind, item in elements:
            if kind == "flop":
                counts[domain[item]] = counts.get(domain[item], 0) + 1
        lockup_count = sum(1 for kind, _ in elements if kind == "lockup")
        text = ", ".join(f"{key} {value}" for key, value in counts.items())
        print(f"{name:<8}{port:<13}{str(end):<14}{length:>6}{lockup_count:>9}  {text}")
    print(f"scan flops {len(flops)}, on chains {sum(lengths)}, lockups {len(lockups)}, "
          f"synchronizer first stages {len(first)}")
    if lengths:
        print(f"chain length {min(lengths)} to {max(lengths)}")

    if misses:
        print(f"CHECK_CHAINS FAIL: {len(misses)} misses")
        return 1
    print("CHECK_CHAINS PASS")
    return 0


sys.exit(main())
