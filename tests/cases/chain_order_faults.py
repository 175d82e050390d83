# ============================================================================
# chain_order_faults.py  Faulty inputs for the chain order writer
# ============================================================================
"""openroad -python -exit tests/cases/chain_order_faults.py CASE DATABASE CHAINS OUTPUT

flop_dropped   the scan stage's chain file loses one flop of chain 7
scan_link_cut  one flop of chain 5 loses the net at its SI pin
clock_cut      one flop of chain 3 takes its clock from another flop's QN
gate_scan_en   the scan_mode gate at the end of chain 9 is enabled by scan_en

The chain file goes to OUTPUT.txt, a changed database to OUTPUT.odb, and the
text that the writer must report to OUTPUT.expect.
"""

import sys

import odb


def plain(name):
    return name.replace("\\", "")


def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def chain_line(lines, port):
    for number, line in enumerate(lines):
        fields = line.split()
        if not line.startswith("#") and len(fields) > 5 and fields[1] == port:
            return number, fields
    raise SystemExit(f"handoff case: no chain from {port} in the chain file")


def flops_of(fields):
    return [field[2:] for field in fields[5:] if field.startswith("F:")]


def signal_inputs(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.getIoType() == "INPUT" and iterm.getSigType() not in ("POWER", "GROUND")]


def driver(net):
    for iterm in net.getITerms():
        if iterm.getIoType() == "OUTPUT":
            return iterm
    return None


def buffered(net):
    """The net behind an input port's buffer, where it has one."""
    loads = net.getITerms()
    if len(loads) == 1 and len(signal_inputs(loads[0].getInst())) == 1:
        outputs = [iterm for iterm in loads[0].getInst().getITerms() if iterm.getIoType() == "OUTPUT"]
        return outputs[0].getNet()
    return net


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def main():
    case, database, chains, output = sys.argv[1:5]
    lines = read_lines(chains)

    if case == "flop_dropped":
        number, fields = chain_line(lines, "scan_in[7]")
        flops = flops_of(fields)
        dropped = "F:" + flops[len(flops) // 2]
        fields.remove(dropped)
        fields[3] = str(int(fields[3]) - 1)
        lines[number] = " ".join(fields)
        write(output + ".txt", "\n".join(lines))
        expect = f"chain 7: {len(flops)} flops traced, {len(flops) - 1} in the scan stage's chain file"
        write(output + ".expect", expect + "\n")
        return

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    insts = {plain(inst.getName()): inst for inst in block.getInsts()}

    if case == "scan_link_cut":
        _, fields = chain_line(lines, "scan_in[5]")
        flops = flops_of(fields)
        middle = len(flops) // 2
        insts[flops[middle]].findITerm("SI").disconnect()
        expect = f"chain 5 cannot be traced past {flops[middle - 1]}: 0 scan loads"
    elif case == "clock_cut":
        _, fields = chain_line(lines, "scan_in[3]")
        flops = flops_of(fields)
        victim, source = insts[flops[100]], insts[flops[200]]
        clock = victim.findITerm("CLK")
        clock.disconnect()
        clock.connect(source.findITerm("QN").getNet())
        expect = (f"the clock of {flops[100]} cannot be traced: {flops[200]}/QN "
                  f"({source.getMaster().getName()}) is no repeater or clock gate")
    elif case == "gate_scan_en":
        _, fields = chain_line(lines, "scan_in[9]")
        chain_end = insts[flops_of(fields)[-1]].findITerm("QN").getNet()
        net = block.findBTerm("scan_out[9]").getNet()
        gate = None
        while gate is None:
            source = driver(net)
            if source is None:
                raise SystemExit("handoff case: no gate behind scan_out[9]")
            inputs = signal_inputs(source.getInst())
            if len(inputs) == 2:
                gate = source.getInst()
            else:
                net = inputs[0].getNet()
        enable = [iterm for iterm in signal_inputs(gate) if iterm.getNet().getName() != chain_end.getName()]
        if len(enable) != 1:
            raise SystemExit(f"handoff case: {plain(gate.getName())} is not fed by the end of chain 9")
        enable[0].disconnect()
        enable[0].connect(buffered(block.findBTerm("scan_en").getNet()))
        expect = f"chain 9: gate {plain(gate.getName())} is enabled from scan_en, not from scan_mode"
    else:
        raise SystemExit(f"handoff case: unknown case {case}")

    odb.write_db(db, output + ".odb")
    write(output + ".txt", "\n".join(lines))
    write(output + ".expect", expect + "\n")


main()
