# ============================================================================
# chain_order_faults.py  Faulty inputs for the chain order writer
# ============================================================================
"""openroad -python -exit tests/cases/chain_order_faults.py CASE DATABASE CHAINS OUTPUT

flop_dropped   the scan stage's chain file loses one flop of chain 7
scan_link_cut  one flop of chain 5 loses the net at its SI pin
clock_cut      one flop of chain 3 takes its clock from another flop's QN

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
    else:
        raise SystemExit(f"handoff case: unknown case {case}")

    odb.write_db(db, output + ".odb")
    write(output + ".txt", "\n".join(lines))
    write(output + ".expect", expect + "\n")


main()
