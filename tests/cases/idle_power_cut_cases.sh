#!/usr/bin/env bash
# ============================================================================
# idle_power_cut_cases.sh  The dump cut on small dumps, good and bad
# ============================================================================
# A dump whose signal codes start with '#' must come out with none that does,
# with every value change kept for its signal up to the end time. A dump with
# a value change of an undefined code, and one without a time scale, must be
# refused. Usage: idle_power_cut_cases.sh [PYTHON]

set -uo pipefail
cd "$(dirname "$0")/../.."
python=${1:-python3}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

cat > "$work/good.vcd" << 'VCD'
$timescale 1ps $end
$scope module tb $end
 $var real 64 #x* from_ns $end
 $var wire 1 ! clk $end
 $var wire 4 # bus [3:0] $end
$upscope $end
$enddefinitions $end
#0
$dumpvars
r2782 #x*
0!
b0000 #
$end
#1000
1!
b0101 #
#2000
0!
r5134 #x*
#3000
1!
VCD

# Value changes by signal name, up to a time in ps
changes() {
    "$python" - "$1" "$2" << 'PY'
import sys
names, out, time = {}, [], 0
end = int(sys.argv[2])
for line in open(sys.argv[1]):
    f = line.split()
    if f and f[0] == "$var":
        names[f[3]] = f[4]
    elif line.startswith("#"):
        time = int(line[1:])
    elif line[:1] in "01xz" and line.strip():
        out.append((time, names[line[1:].strip()], line[0]))
    elif line[:1] in "br":
        out.append((time, names[f[1]], f[0]))
for item in out:
    if item[0] <= end:
        print(*item)
PY
}

if "$python" scripts/idle_power_cut.py "$work/good.vcd" "$work/good_cut.vcd" 2.5; then
    if grep -E '^\s*\$var' "$work/good_cut.vcd" | awk '{print $4}' | grep -q '^#'; then
        echo "FAIL good dump: a code still starts with '#'"; failed=1
    elif [ "$(changes "$work/good.vcd" 2500)" != "$(changes "$work/good_cut.vcd" 2500)" ]; then
        echo "FAIL good dump: value changes differ from the source up to 2.5 ns"; failed=1
    elif ! tail -n 1 "$work/good_cut.vcd" | grep -qx '#2500'; then
        echo "FAIL good dump: not ended at #2500"; failed=1
    else
        echo "PASS good dump: codes renamed, changes kept, cut at 2.5 ns"
    fi
else
    echo "FAIL good dump: refused"; failed=1
fi

sed 's/^1!$/1?/' "$work/good.vcd" > "$work/undefined.vcd"
if "$python" scripts/idle_power_cut.py "$work/undefined.vcd" "$work/undefined_cut.vcd" 2.5 2> /dev/null; then
    echo "FAIL undefined code: accepted"; failed=1
else
    echo "PASS undefined code: refused"
fi

grep -v timescale "$work/good.vcd" > "$work/noscale.vcd"
if "$python" scripts/idle_power_cut.py "$work/noscale.vcd" "$work/noscale_cut.vcd" 2.5 2> /dev/null; then
    echo "FAIL no time scale: accepted"; failed=1
else
    echo "PASS no time scale: refused"
fi

exit $failed
