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
INVERTER_MASTER = re.compile(r"(CK)?INV")
HOLD_MASTER = re.compile(r"HB\d")
HOLD_NAME = re.compile(r"hold\d")
GATE_MASTER = re.compile(r"AND2x\d")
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


def is_hold_buffer(inst):
    return HOLD_NAME.match(inst.getName()) is not None or HOLD_MASTER.match(inst.getMaster().getName()) is not None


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
    """Scan inputs, lockups and scan-out ports that a net reaches through repeaters
    and at most one two-input AND, each with the inverters, repeaters and hold
    buffers on the way and the AND with the pin that the chain enters."""
    found = []
    stack = [(net, 0, 0, 0, ())]
    seen = set()
    while stack:
        net, inverters, repeaters, holds, gates = stack.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        link = (inverters, repeaters, holds, gates)
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
                found.append(("port", bterm.getName(), link))
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if is_scan_flop(inst) and pin == "SI":
                found.append(("flop", inst, link))
            elif is_lockup(inst) and pin == "D":
                found.append(("lockup", inst, link))
            elif is_repeater(inst):
                inverted = INVERTER_MASTER.match(inst.getMaster().getName()) is not None
                stack.append((signal_pins(inst, "OUTPUT")[0].getNet(), inverters + inverted,
                              repeaters + 1, holds + is_hold_buffer(inst), gates))
            elif GATE_MASTER.match(inst.getMaster().getName()) and not gates:
                stack.append((signal_pins(inst, "OUTPUT")[0].getNet(), inverters, repeaters, holds,
                              gates + ((inst, pin),)))
    return found


def gate_enable(inst, chain_pin):
    """What drives the gate's other input, through repeaters: an input port or
    an instance pin, and the inverters on the way."""
    others = [iterm for iterm in signal_pins(inst, "INPUT") if iterm.getMTerm().getName() != chain_pin]
    if len(others) != 1:
        return f"{len(others)} other inputs", 0
    net = others[0].getNet()
    inverters = 0
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        source = driver(net)
        if source is None:
            return input_port(net) or f"undriven net {plain(net.getName())}", inverters
        inst = source.getInst()
        if not is_repeater(inst):
            return f"{plain(inst.getName())}/{source.getMTerm().getName()}", inverters
        inverters += INVERTER_MASTER.match(inst.getMaster().getName()) is not None
        net = signal_pins(inst, "INPUT")[0].getNet()
    return "no net", inverters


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


def write_chain_file(path, block, database, chains, links, domain):
    """One line per element in shift order, with the inversions that a tester applies."""
    lines = [
        f"# Scan chain order of {block.getName()}, generated by scripts/check_chains.py from",
        f"# {os.path.basename(database)} after its chains passed the check.",
        "# One line per chain element in shift order, scan-in first: chain, scan-in port,",
        "# scan-out port, shift position of the flop counted from scan-in, kind (F scan",
        "# flop, L lockup latch), clock, inversions from scan-in to the flop and from the",
        "# flop's captured value to scan-out (1 odd, 0 even), instance. A lockup latch",
        "# takes no shift position.",
    ]
    for index, name, port, end, elements in chains:
        # Every flop inverts at QN, and inverters on the links count as well
        link_inversions = [link[0] for link in links[name]]
        inversions_in, inversions_out = {}, {}
        running = 0
        for position, (kind, item) in enumerate(elements):
            running += link_inversions[position]
            if kind == "flop":
                inversions_in[item] = running % 2
                running += 1
        running = link_inversions[len(elements)]
        for position in range(len(elements) - 1, -1, -1):
            kind, item = elements[position]
            if kind == "flop":
                inversions_out[item] = (running + 1) % 2
                running += 1
            running += link_inversions[position]
        shift = 0
        for kind, item in elements:
            if kind == "flop":
                fields = [str(shift), "F", domain[item], str(inversions_in[item]), str(inversions_out[item])]
                shift += 1
            else:
                fields = ["-", "L", domain[item], "-", "-"]
            lines.append(" ".join([name, port, end] + fields + [plain(item)]))
    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(path + ".part", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(path + ".part", path)


# An order file left from an earlier pass is removed when the check fails.
def discard(path):
    if path and os.path.exists(path):
        os.remove(path)
        print(f"removed {path}, which no longer comes from a passing check")


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--chains", help="chain order file to compare with the database")
    parser.add_argument("--count", type=int, default=16)
    parser.add_argument("--write", help="chain order file to write from the traced chains when they pass")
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
        discard(args.write)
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
    links = {}
    for index, bterm in ports:
        name = f"chain{index}"
        expected_out = f"scan_out[{index}]"
        elements = []
        links[name] = []
        members = set()
        net = bterm.getNet()
        end = None
        while True:
            found = scan_successors(net)
            if len(found) != 1:
                where = elements[-1][1] if elements else bterm.getName()
                targets = ", ".join(plain(item.getName()) if kind != "port" else item for kind, item, _ in found)
                miss(f"{name} forks or breaks after {plain(where)}: {len(found)} scan loads ({targets})")
                break
            kind, item, link = found[0]
            links[name].append(link)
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

    # scan_mode gates, which hold scan_out at 0 outside scan test
    gate_count = 0
    for index, name, port, end, elements in chains:
        for link in links[name][:len(elements)]:
            for gate, _ in link[3]:
                miss(f"{name}: AND gate {plain(gate.getName())} inside the chain")
        if end is None:
            continue
        gates = links[name][-1][3]
        if len(gates) != 1:
            miss(f"{name} reaches {end} through {len(gates)} AND gates, not through one scan_mode gate")
        for gate, pin in gates:
            gate_count += 1
            source, inverters = gate_enable(gate, pin)
            if source != "scan_mode" or inverters % 2:
                inverted = " inverted" if inverters % 2 else ""
                miss(f"{name}: gate {plain(gate.getName())} takes its other input from {source}{inverted}, "
                     f"not from scan_mode")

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
    print(f"{'chain':<8}{'scan in':<13}{'scan out':<14}{'flops':>6}{'lockups':>9}{'buffers':>9}{'hold':>6}  domains")
    totals = [0, 0, 0]
    for (index, name, port, end, elements), length in zip(chains, lengths):
        counts = {}
        for kind, item in elements:
            if kind == "flop":
                counts[domain[item]] = counts.get(domain[item], 0) + 1
        lockup_count = sum(1 for kind, _ in elements if kind == "lockup")
        link_totals = [sum(link[field] for link in links[name]) for field in range(3)]
        totals = [total + value for total, value in zip(totals, link_totals)]
        text = ", ".join(f"{key} {value}" for key, value in counts.items())
        print(f"{name:<8}{port:<13}{str(end):<14}{length:>6}{lockup_count:>9}"
              f"{link_totals[1]:>9}{link_totals[2]:>6}  {text}")
    print(f"scan flops {len(flops)}, on chains {sum(lengths)}, lockups {len(lockups)}, "
          f"synchronizer first stages {len(first)}")
    print(f"repeaters on scan links {totals[1]}, of them hold buffers {totals[2]} and inverters {totals[0]}")
    print(f"scan_mode gates at scan_out {gate_count}")
    if lengths:
        print(f"chain length {min(lengths)} to {max(lengths)}")

    if misses:
        discard(args.write)
        print(f"CHECK_CHAINS FAIL: {len(misses)} misses, first: {misses[0]}")
        return 1
    if args.write:
        write_chain_file(args.write, block, args.database, chains, links, domain)
        print(f"chain order written to {args.write}")
    print("CHECK_CHAINS PASS")
    return 0


sys.exit(main())
