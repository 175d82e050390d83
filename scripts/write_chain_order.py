# ============================================================================
# write_chain_order.py  Chain order hand-off traced on the routed database
# ============================================================================
"""openroad -python -exit scripts/write_chain_order.py DATABASE --chains FILE
    --liberty FILE... --output FILE [--design design.json] [--count 16]
"""

import argparse
import gzip
import json
import os
import re
import sys

try:
    import odb
except ImportError:
    print("chain order FAIL: cannot run: odb is missing, run inside openroad -python")
    sys.exit(2)

SCAN_IN = re.compile(r"scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"scan_out\[\d+\]$")
FORMAT_VERSION = 1


class TraceError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def parse_expression(text):
    """Liberty Boolean expression as a nested tuple, with ! and ' before ^,
    ^ before * & and juxtaposition, and those before + |."""
    tokens = []
    for name, constant, symbol in TOKEN.findall(text.strip()):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol.strip():
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        if position == len(tokens):
            raise ValueError(f"'{text}' ends early")
        position += 1
        return tokens[position - 1]

    def primary():
        kind, value = take()
        if kind == "op" and value == "!":
            node = ("not", primary())
        elif kind == "op" and value == "(":
            node = either()
            if take() != ("op", ")"):
                raise ValueError(f"unbalanced parentheses in '{text}'")
        elif kind in ("name", "const"):
            node = (kind, value)
        else:
            raise ValueError(f"unexpected '{value}' in '{text}'")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, primary())
        return node

    def both():
        node = exclusive()
        while True:
            kind, value = peek()
            if kind == "op" and value in "*&":
                take()
            elif not (kind in ("name", "const") or value in ("!", "(")):
                return node
            node = ("and", node, exclusive())

    def either():
        node = both()
        while peek()[0] == "op" and peek()[1] in "+|":
            take()
            node = ("or", node, both())
        return node

    tree = either()
    if position != len(tokens):
        raise ValueError(f"cannot parse '{text}'")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "name":
        if tree[1] not in values:
            raise KeyError(tree[1])
        return values[tree[1]]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def names_in(tree):
    if tree[0] == "name":
        return {tree[1]}
    return set().union(*(names_in(node) for node in tree[1:] if isinstance(node, tuple)))


# ----------------------------------------------------------------------------
# Liberty cells
# ----------------------------------------------------------------------------
GROUP = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*?)\"?\s*;")
KEPT = {"direction", "function", "clocked_on", "next_state", "enable", "data_in",
        "clock_gating_integrated_cell", "clock_gate_clock_pin", "clock_gate_out_pin"}


class Cell:
    def __init__(self, name):
        self.name = name
        self.attributes = {}
        self.pins = {}
        self.storage = None
        self.storage_kind = None
        self.storage_names = ()


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    before = len(cells)
    stack = []
    cell = None
    with opener(path, "rt") as handle:
        for line in handle:
            opens = line.count("{")
            group = GROUP.match(line) if opens else None
            if group:
                kind = group.group(1)
                arguments = [part.strip().strip('"') for part in group.group(2).split(",")]
                stack.append((kind, arguments))
                opens -= 1
                if kind == "cell" and len(stack) == 2:
                    cell = Cell(arguments[0])
                    cells[cell.name] = cell
                elif cell and len(stack) == 3 and kind == "pin":
                    cell.pins[arguments[0]] = {}
                elif cell and len(stack) == 3 and kind in ("ff", "latch"):
                    cell.storage = {}
                    cell.storage_kind = kind
                    cell.storage_names = tuple(arguments)
            elif cell:
                attribute = ATTRIBUTE.match(line)
                if attribute and attribute.group(1) in KEPT:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if len(stack) == 2:
                        cell.attributes[key] = value
                    elif len(stack) == 3 and stack[-1][0] == "pin":
                        cell.pins[stack[-1][1][0]][key] = value
                    elif len(stack) == 3 and stack[-1][0] in ("ff", "latch"):
                        cell.storage[key] = value
            stack.extend([("", [])] * opens)
            for _ in range(line.count("}")):
                if not stack:
                    raise ValueError(f"{path} closes more groups than it opens")
                stack.pop()
                if len(stack) < 2:
                    cell = None
    if stack:
        raise ValueError(f"{path} ends inside a group")
    if len(cells) == before:
        raise ValueError(f"{path} holds no cell")


def sense(function, variable, others=({},)):
    """0 if the function follows the variable whatever the others are, 1 if
    it inverts it, None otherwise."""
    results = set()
    for value in (0, 1):
        for fixed in others:
            results.add((value, evaluate(function, dict(fixed, **{variable: value}))))
    if results == {(0, 0), (1, 1)}:
        return 0
    if results == {(0, 1), (1, 0)}:
        return 1
    return None


def every_value(names, **fixed):
    combinations = [dict(fixed)]
    for name in sorted(names):
        combinations = [dict(values, **{name: bit}) for values in combinations for bit in (0, 1)]
    return combinations


class Role:
    """What the trace needs from one master, taken from its Liberty cell."""

    def __init__(self, cell):
        self.kind = None
        inputs = [name for name, pin in cell.pins.items() if pin.get("direction") == "input"]
        outputs = [name for name, pin in cell.pins.items() if pin.get("direction") == "output"]
        gate_type = cell.attributes.get("clock_gating_integrated_cell", "")
        if gate_type.startswith(("latch_posedge", "latch_negedge")):
            # Both gate types pass the clock at its own polarity
            self.kind = "gate"
            self.clock_in = [name for name in inputs if cell.pins[name].get("clock_gate_clock_pin") == "true"]
            self.clock_out = [name for name in outputs if cell.pins[name].get("clock_gate_out_pin") == "true"]
            if len(self.clock_in) != 1 or len(self.clock_out) != 1:
                raise ValueError(f"{cell.name}: no single clock input and output among its pins")
        elif cell.storage_kind == "ff" and "SI" in inputs and "SE" in inputs:
            self.kind = "flop"
            self.storage(cell, outputs, "clocked_on", {0: "rise", 1: "fall"})
            self.shift(cell)
        elif cell.storage_kind == "latch":
            self.kind = "lockup"
            self.storage(cell, outputs, "enable", {0: "high", 1: "low"})
            data = parse_expression(cell.storage.get("data_in", ""))
            if len(names_in(data)) != 1:
                raise ValueError(f"{cell.name}: data_in is not one pin")
            self.data_in = names_in(data).pop()
            self.stores = sense(data, self.data_in)
        elif len(inputs) == 1 and len(outputs) == 1 and "function" in cell.pins[outputs[0]]:
            polarity = sense(parse_expression(cell.pins[outputs[0]]["function"]), inputs[0])
            if polarity is not None:
                self.kind = "repeater"
                self.input, self.output, self.inverts = inputs[0], outputs[0], polarity
        elif len(inputs) == 2 and len(outputs) == 1 and "function" in cell.pins[outputs[0]]:
            self.gate(parse_expression(cell.pins[outputs[0]]["function"]), inputs, outputs[0])

    def gate(self, function, inputs, output):
        # A gate whose output is constant while one input is 0 and follows
        # the other input while it is 1, as the AND before each scan_out
        self.passes = {}
        for enable in inputs:
            data = inputs[1 - inputs.index(enable)]
            closed = {evaluate(function, {enable: 0, data: bit}) for bit in (0, 1)}
            polarity = sense(function, data, ({enable: 1},))
            if len(closed) == 1 and polarity is not None:
                self.passes[data] = (enable, polarity)
        if self.passes:
            self.kind = "mode_gate"
            self.output = output

    def storage(self, cell, outputs, clock_key, levels):
        clock = parse_expression(cell.storage.get(clock_key, ""))
        if len(names_in(clock)) != 1:
            raise ValueError(f"{cell.name}: {clock_key} is not one pin")
        self.clock = names_in(clock).pop()
        self.active = levels[sense(clock, self.clock)]
        state, complement = cell.storage_names
        self.outputs = {}
        for name in outputs:
            function = parse_expression(cell.pins[name].get("function", ""))
            values = [evaluate(function, {state: bit, complement: 1 - bit}) for bit in (0, 1)]
            if values not in ([0, 1], [1, 0]):
                raise ValueError(f"{cell.name}: output {name} does not follow the stored state")
            self.outputs[name] = values[0]

    def shift(self, cell):
        # The state must follow SI with SE high as it follows D with SE low,
        # so that one value names the flop's content in shift and in capture.
        next_state = parse_expression(cell.storage.get("next_state", ""))
        others = names_in(next_state) - {"SE", "SI", "D"}
        shifted = sense(next_state, "SI", every_value(others | {"D"}, SE=1))
        captured = sense(next_state, "D", every_value(others | {"SI"}, SE=0))
        if shifted is None or shifted != captured:
            raise ValueError(f"{cell.name}: SE high does not shift SI as SE low captures D")
        self.stores = shifted


# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------
def plain(name):
    return name.replace("\\", "")


def is_signal(iterm):
    return iterm.getSigType() not in ("POWER", "GROUND")


def net_driver(net):
    for iterm in net.getITerms():
        if iterm.getIoType() == "OUTPUT" and is_signal(iterm):
            return iterm
    return None


def input_port(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    return None


class Design:
    def __init__(self, block, cells, clock_ports):
        self.block = block
        self.cells = cells
        self.clock_ports = clock_ports
        self.roles = {}
        self.clock_of_net = {}
        self.loads_of_net = {}
        self.unknown_of_net = {}

    def role(self, inst):
        master = inst.getMaster().getName()
        if master not in self.roles:
            self.roles[master] = Role(self.cells[master]) if master in self.cells else None
        return self.roles[master]

    def kind(self, inst):
        role = self.role(inst)
        return role.kind if role else None

    # Clocks
    def clock(self, inst):
        """Clock port and active edge, or open level for a latch, traced from
        the clock pin back through repeaters and clock gates."""
        role = self.role(inst)
        label = plain(inst.getName())
        net = inst.findITerm(role.clock).getNet()
        if net is None:
            raise TraceError(f"the clock pin {label}/{role.clock} is unconnected")
        port, inverted = self.clock_source(net, label)
        opposite = {"rise": "fall", "fall": "rise", "high": "low", "low": "high"}
        return port, opposite[role.active] if inverted else role.active

    def clock_source(self, net, label):
        path = []
        inverted = 0
        while True:
            name = net.getName()
            if name in self.clock_of_net:
                port, rest = self.clock_of_net[name]
                inverted ^= rest
                break
            path.append((name, inverted))
            driver = net_driver(net)
            if driver is None:
                port = input_port(net)
                if port not in self.clock_ports:
                    raise TraceError(f"the clock of {label} cannot be traced: net {plain(name)} "
                                     f"has {'port ' + port if port else 'no driver'}, not a clock port")
                break
            source = driver.getInst()
            role = self.role(source)
            pin = driver.getMTerm().getName()
            if role and role.kind == "gate" and pin == role.clock_out[0]:
                following = source.findITerm(role.clock_in[0]).getNet()
            elif role and role.kind == "repeater":
                following = source.findITerm(role.input).getNet()
                inverted ^= role.inverts
            else:
                raise TraceError(f"the clock of {label} cannot be traced: {plain(source.getName())}/{pin} "
                                 f"({source.getMaster().getName()}) is no repeater or clock gate")
            if following is None:
                raise TraceError(f"the clock of {label} cannot be traced: an input of "
                                 f"{plain(source.getName())} is unconnected")
            net = following
        for name, before in path:
            self.clock_of_net[name] = (port, inverted ^ before)
        return port, inverted

    # Scan path
    def scan_loads(self, net):
        """Scan inputs of flops and lockups, and scan_out ports, that a net
        reaches through repeaters and at most one mode gate, each with the
        parity of the way and the gate on it, as (instance, enable pin)."""
        key = net.getName()
        if key in self.loads_of_net:
            return self.loads_of_net[key]
        found = []
        unknown = set()
        stack = [(net, 0, ())]
        seen = set()
        while stack:
            net, inverted, gates = stack.pop()
            if net is None or net.getName() in seen:
                continue
            seen.add(net.getName())
            for bterm in net.getBTerms():
                if bterm.getIoType() == "OUTPUT" and SCAN_OUT.match(bterm.getName()):
                    found.append(("port", bterm.getName(), inverted, gates))
            for iterm in net.getITerms():
                if iterm.getIoType() != "INPUT" or not is_signal(iterm):
                    continue
                inst = iterm.getInst()
                role = self.role(inst)
                pin = iterm.getMTerm().getName()
                if role is None:
                    inputs = [other for other in inst.getITerms() if is_signal(other) and other.getIoType() == "INPUT"]
                    if inst.getMaster().getName() not in self.cells and len(inputs) <= 2:
                        unknown.add(inst.getMaster().getName())
                    continue
                if role.kind == "flop" and pin == "SI":
                    found.append(("flop", inst, inverted, gates))
                elif role.kind == "lockup" and pin == role.data_in:
                    found.append(("lockup", inst, inverted, gates))
                elif role.kind == "repeater":
                    stack.append((inst.findITerm(role.output).getNet(), inverted ^ role.inverts, gates))
                elif role.kind == "mode_gate" and pin in role.passes and not gates:
                    enable, inverts = role.passes[pin]
                    stack.append((inst.findITerm(role.output).getNet(), inverted ^ inverts,
                                  gates + ((inst, enable),)))
        self.loads_of_net[key] = found
        self.unknown_of_net[key] = unknown
        return found

    def scan_output(self, inst):
        """The one output that carries the chain on, and the parity from the
        element's scan input to it."""
        role = self.role(inst)
        outputs = [(inst.findITerm(pin).getNet(), role.stores ^ polarity) for pin, polarity in role.outputs.items()]
        outputs = [(net, parity) for net, parity in outputs if net is not None]
        leads = [(net, parity) for net, parity in outputs if self.scan_loads(net)]
        if len(leads) == 1:
            return leads[0]
        if not leads and len(outputs) == 1:
            return outputs[0]
        raise TraceError(f"{plain(inst.getName())} carries the chain on {len(leads)} of its outputs")

    def enable_source(self, net):
        """Input port behind a scan enable pin through repeaters, and the parity."""
        inverted = 0
        seen = set()
        while net is not None and net.getName() not in seen:
            seen.add(net.getName())
            driver = net_driver(net)
            if driver is None:
                return input_port(net), inverted
            role = self.role(driver.getInst())
            if not role or role.kind != "repeater":
                return None, inverted
            inverted ^= role.inverts
            net = driver.getInst().findITerm(role.input).getNet()
        return None, inverted

    def check_gates(self, index, end, gates):
        """A chain passes exactly one mode gate, opened by scan_mode at 1."""
        if len(gates) != 1:
            raise TraceError(f"chain {index} reaches {end} through {len(gates)} mode gates, not one")
        gate, enable = gates[0]
        label = plain(gate.getName())
        net = gate.findITerm(enable).getNet()
        port, inverted = self.enable_source(net)
        if port != "scan_mode" or inverted:
            if port is None:
                driver = net_driver(net) if net is not None else None
                source = f"{plain(driver.getInst().getName())}/{driver.getMTerm().getName()}" if driver else "nothing"
            else:
                source = port + (" inverted" if inverted else "")
            raise TraceError(f"chain {index}: gate {label} is enabled from {source}, not from scan_mode")


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------
def trace_chain(design, index, bterm, owner):
    """Elements from scan_in to scan_out, each with the parity of the link
    before it and through it, and the parity of the last link."""
    elements = []
    net = bterm.getNet()
    where = bterm.getName()
    if net is None:
        raise TraceError(f"chain {index} cannot be traced: {where} is unconnected")
    while True:
        found = design.scan_loads(net)
        if len(found) != 1:
            loads = ", ".join(item if kind == "port" else plain(item.getName()) for kind, item, _, _ in found)
            unknown = design.unknown_of_net.get(net.getName())
            raise TraceError(f"chain {index} cannot be traced past {plain(where)}: "
                             f"{len(found)} scan loads{' (' + loads + ')' if loads else ''}"
                             f"{', no Liberty cell for ' + ', '.join(sorted(unknown)) if unknown else ''}")
        kind, item, link, gates = found[0]
        if kind == "port":
            if item != f"scan_out[{index}]":
                raise TraceError(f"chain {index} leaves through {item}, not scan_out[{index}]")
            design.check_gates(index, item, gates)
            return elements, item, link
        label = plain(item.getName())
        if gates:
            raise TraceError(f"chain {index}: mode gate {plain(gates[0][0].getName())} before {label}")
        if label in owner:
            raise TraceError(f"chain {index} reaches {label} a second time, first on chain {owner[label]}")
        owner[label] = index
        try:
            clock, active = design.clock(item)
            net, through = design.scan_output(item)
        except TraceError as error:
            raise TraceError(f"chain {index}: {error}") from None
        elements.append({"kind": kind, "inst": label, "cell": item.getMaster().getName(), "clock": clock,
                         "active": active, "link": link, "through": through})
        where = label


def add_inversions(elements, last_link):
    """The parity from scan_in to each element's content and from the content
    to scan_out. A flop's content is the value it takes from SI in shift and
    from D in capture."""
    parity = 0
    for element in elements:
        parity ^= element["link"]
        element["in"] = parity
        parity ^= element["through"]
    parity = last_link
    for element in reversed(elements):
        element["out"] = parity ^ element["through"]
        parity ^= element["through"] ^ element["link"]


# ----------------------------------------------------------------------------
# Scan stage chain file
# ----------------------------------------------------------------------------
def read_stage_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) < 6 or not fields[3].isdigit():
                raise ValueError(f"{path}:{number} is no chain line")
            elements = []
            for field in fields[5:]:
                kind, _, inst = field.partition(":")
                if kind not in ("F", "L") or not inst:
                    raise ValueError(f"{path}:{number}: element {field} is neither F:NAME nor L:NAME")
                elements.append(("flop" if kind == "F" else "lockup", inst))
            chains[fields[1]] = {"out": fields[2], "length": int(fields[3]), "clocks": fields[4].split(","),
                                 "elements": elements}
    if not chains:
        raise ValueError(f"{path} lists no chain")
    return chains


def compare_stage(index, port, end, elements, listed):
    entry = listed.get(port)
    name = f"chain {index}"
    if entry is None:
        return [f"{name}: the scan stage's chain file has no chain from {port}"]
    errors = []
    length = sum(1 for element in elements if element["kind"] == "flop")
    if entry["length"] != length:
        errors.append(f"{name}: {length} flops traced, {entry['length']} in the scan stage's chain file")
    if entry["out"] != end:
        errors.append(f"{name}: ends on {end}, on {entry['out']} in the scan stage's chain file")
    traced = [(element["kind"], element["inst"]) for element in elements]
    for position, (expected, actual) in enumerate(zip(entry["elements"], traced)):
        if expected != actual:
            errors.append(f"{name}: element {position} is {actual[1]} in the database, "
                          f"{expected[1]} in the scan stage's chain file")
            break
    if len(entry["elements"]) != len(traced):
        errors.append(f"{name}: {len(traced)} elements traced, {len(entry['elements'])} in the scan stage's "
                      "chain file")
    clocks = []
    for element in elements:
        if element["clock"] not in clocks:
            clocks.append(element["clock"])
    if clocks != entry["clocks"]:
        errors.append(f"{name}: clocks {','.join(clocks)} traced, {','.join(entry['clocks'])} in the scan "
                      "stage's chain file")
    return errors


# ----------------------------------------------------------------------------
# Chain order file
# ----------------------------------------------------------------------------
def write_order(path, top, database, enable, chains):
    rule = "# " + "=" * 76
    lines = [
        rule,
        f"# {os.path.basename(path)}  Scan chain order of {top}",
        rule,
        f"# Generated by scripts/write_chain_order.py from {os.path.basename(database)}, not edited.",
        f"format       chain_order {FORMAT_VERSION}",
        f"design       {top}",
        f"database     {os.path.basename(database)}",
        f"shift_enable {enable[0]} {enable[1]}",
        f"chains       {len(chains)}",
    ]
    for index, port, end, elements in chains:
        length = sum(1 for element in elements if element["kind"] == "flop")
        lines.append(f"chain        {index} {port} {end} {length} {len(elements) - length}")
        position = 0
        for element in elements:
            if element["kind"] == "flop":
                fields = (position, element["in"], element["out"])
                position += 1
            else:
                fields = ("-", "-", "-")
            lines.append(f"{element['kind']:<12} {fields[0]:>4} {element['clock']:<8} {element['active']:<4} "
                         f"{fields[1]} {fields[2]} {element['cell']:<18} {element['inst']}")
        lines.append(f"end          {index}")
    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(path + ".part", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(path + ".part", path)


# A file left from an earlier run is removed, so that a failed run leaves none.
def discard(path):
    if os.path.exists(path):
        os.remove(path)
        print(f"removed {path}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--chains", required=True, help="chain file of the scan stage")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--count", type=int, default=16)
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            clock_ports = {clock["port"] for clock in json.load(handle)["clocks"]}
        listed = read_stage_chains(args.chains)
        cells = {}
        for path in args.liberty:
            read_liberty(path, cells)
        if not os.path.isfile(args.database):
            raise OSError(f"no database at {args.database}")
        db = odb.dbDatabase.create()
        odb.read_db(db, args.database)
        block = db.getChip().getBlock()
        design = Design(block, cells, clock_ports)
        scan_flops = [inst for inst in block.getInsts() if design.kind(inst) == "flop"]
    except (OSError, KeyError, ValueError, AttributeError) as error:
        discard(args.output)
        print(f"chain order FAIL: cannot run: {error}")
        return 2

    errors = []
    ports = sorted((int(SCAN_IN.match(bterm.getName()).group(1)), bterm)
                   for bterm in block.getBTerms() if SCAN_IN.match(bterm.getName()))
    if [index for index, _ in ports] != list(range(args.count)):
        errors.append(f"scan_in ports {[index for index, _ in ports]}, not 0 to {args.count - 1}")

    # Chains
    owner = {}
    chains = []
    for index, bterm in ports:
        try:
            elements, end, last_link = trace_chain(design, index, bterm, owner)
        except TraceError as error:
            errors.append(str(error))
            continue
        add_inversions(elements, last_link)
        chains.append((index, bterm.getName(), end, elements))
        errors += compare_stage(index, bterm.getName(), end, elements, listed)
    for port in sorted(set(listed) - {bterm.getName() for _, bterm in ports}):
        errors.append(f"the scan stage's chain file lists {port}, which is no scan_in port")
    unlisted = [plain(inst.getName()) for inst in scan_flops if plain(inst.getName()) not in owner]
    if unlisted and len(chains) == len(ports):
        errors.append(f"{len(unlisted)} scan flops on no chain, first {unlisted[0]}")

    # Scan enable
    enables = set()
    for inst in scan_flops:
        port, inverted = design.enable_source(inst.findITerm("SE").getNet())
        enables.add((port, 1 ^ inverted))
    if len(enables) != 1 or None in {port for port, _ in enables}:
        errors.append(f"the SE pins come from {sorted(enables, key=str)}, not from one port")

    # Report
    print(f"{'chain':<7}{'scan in':<13}{'scan out':<14}{'flops':>6}{'lockups':>9}  clocks")
    for index, port, end, elements in chains:
        flops = [element for element in elements if element["kind"] == "flop"]
        counts = {}
        for element in flops:
            key = f"{element['clock']} {element['active']}"
            counts[key] = counts.get(key, 0) + 1
        text = ", ".join(f"{key} {value}" for key, value in counts.items())
        print(f"{index:<7}{port:<13}{end:<14}{len(flops):>6}{len(elements) - len(flops):>9}  {text}")
    for error in errors:
        print(f"error: {error}")
    if errors:
        discard(args.output)
        print(f"chain order FAIL: {len(errors)} errors, first: {errors[0]}")
        return 1
    write_order(args.output, block.getName(), args.database, enables.pop(), chains)
    print(f"chain order PASS: {len(chains)} chains, {len(owner)} elements, written to {args.output}")
    return 0


sys.exit(main())
