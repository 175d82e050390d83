# ============================================================================
# idle_power_cut.py  Value-change dump cut at a given time
# ============================================================================
"""python3 scripts/idle_power_cut.py SOURCE TARGET END_NS

Copies a value-change dump up to END_NS and gives every signal a new
identifier code that does not start with '#'. OpenSTA's reader takes a token
that starts with '#' for a time stamp, so a vector or real value of a signal
whose code starts with '#' (such as 'r2782 #x*') stops it with 'Error: stoll'.
Which codes the simulator hands out depends on the number of signals, so the
netlist of run 10 met it and the scan netlist did not.
"""

import re
import sys

source, target, end_ns = sys.argv[1], sys.argv[2], float(sys.argv[3])
units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}

# Printable codes without '#', shortest first
ALPHABET = [chr(c) for c in range(33, 127) if chr(c) != "#"]


def code(index):
    text = ""
    while True:
        text = ALPHABET[index % len(ALPHABET)] + text
        index = index // len(ALPHABET) - 1
        if index < 0:
            return text


codes = {}


def renamed(old):
    if old not in codes:
        codes[old] = code(len(codes))
    return codes[old]


def var_line(line):
    # $var TYPE WIDTH CODE NAME [RANGE] $end
    fields = line.split()
    if len(fields) < 6 or fields[-1] != "$end":
        sys.exit(f"idle_power_cut: unparsed definition: {line.strip()}")
    fields[3] = renamed(fields[3])
    indent = line[: len(line) - len(line.lstrip())]
    return indent + " ".join(fields) + "\n"


def change_line(line):
    if line[0] in "01xzXZ":
        return line[0] + renamed(line[1:].rstrip("\n")) + "\n"
    if line[0] in "bBrR":
        value, old = line.split()
        return f"{value} {renamed(old)}\n"
    return None


header = []
with open(source) as dump:
    for line in dump:
        if line.lstrip().startswith("$var"):
            line = var_line(line)
        header.append(line)
        if line.startswith("$enddefinitions"):
            break
    scale = re.search(r"\$timescale\s+(\d+)\s*(\w+)\s+\$end", "".join(header))
    if not scale or scale.group(2) not in units:
        sys.exit("idle_power_cut: no time scale in the dump")
    end = round(end_ns / (int(scale.group(1)) * units[scale.group(2)]))

    stamps = 0
    with open(target, "w") as cut:
        cut.writelines(header)
        for line in dump:
            if line.startswith("#"):
                if int(line[1:]) > end:
                    break
                stamps += 1
                cut.write(line)
                continue
            if not line.strip() or line.startswith("$"):
                cut.write(line)
                continue
            before = len(codes)
            changed = change_line(line)
            if changed is None or len(codes) != before:
                sys.exit(f"idle_power_cut: unparsed value change: {line.strip()}")
            cut.write(changed)
        cut.write(f"#{end}\n")

if stamps == 0:
    sys.exit("idle_power_cut: no time stamps before the end")
