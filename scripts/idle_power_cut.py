# ============================================================================
# idle_power_cut.py  Value-change dump cut at a given time
# ============================================================================
"""python3 scripts/idle_power_cut.py SOURCE TARGET END_NS"""

import re
import sys

source, target, end_ns = sys.argv[1], sys.argv[2], float(sys.argv[3])
units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}

header = []
with open(source) as dump:
    for line in dump:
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
        cut.write(f"#{end}\n")

if stamps == 0:
    sys.exit("idle_power_cut: no time stamps before the end")
