#!/usr/bin/env bash
# ============================================================================
# idle_power.sh  Idle share of standard-cell power, gated flops
# ============================================================================
# Usage: idle_power.sh [--spef FILE | --no-parasitics] [--out FOLDER]
#        [--workload-vcd FILE --idle-vcd FILE] [--window-cycles N] NETLIST

set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "IDLE_POWER FAIL: $*"
    exit 1
}

design=""
spef=""
parasitics=1
out=build/sims/idle_power
workload_vcd=""
idle_vcd=""
window_cycles=0
while [ $# -gt 0 ]; do
    case "$1" in
        --spef)          spef=${2:-}; shift 2 || fail "--spef needs a file" ;;
        --no-parasitics) parasitics=0; shift ;;
        --out)           out=${2:-}; shift 2 || fail "--out needs a folder" ;;
        --workload-vcd)  workload_vcd=${2:-}; shift 2 || fail "--workload-vcd needs a file" ;;
        --idle-vcd)      idle_vcd=${2:-}; shift 2 || fail "--idle-vcd needs a file" ;;
        --window-cycles) window_cycles=${2:-}; shift 2 || fail "--window-cycles needs a number" ;;
        -*)              fail "unknown option $1" ;;
        *)               design=$1; shift ;;
    esac
done

share_limit=${IDLE_SHARE_MAX_PCT:-15}
gated_limit=${GATED_MIN_PCT:-90}
threads=${SIMS_THREADS:-3}
python=${PYTHON:-python3}

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------
for tool in verilator sta "$python"; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -n "$design" ] || fail "no netlist given"
if [ $parasitics -eq 1 ]; then
    [ -n "$spef" ] || fail "no SPEF given"
    [ -f "$spef" ] || fail "no SPEF at $spef"
else
    spef=""
fi
[[ "$window_cycles" =~ ^[0-9]+$ ]] || fail "--window-cycles takes a whole number"
if [ -n "$workload_vcd$idle_vcd" ] && { [ -z "$workload_vcd" ] || [ -z "$idle_vcd" ]; }; then
    fail "--workload-vcd and --idle-vcd go together"
fi
for vcd in $workload_vcd $idle_vcd; do
    [ -f "$vcd" ] || fail "no activity file at $vcd"
done

# Top, period and the two runs from the design description
read -r top period workload_args idle_args < <("$python" - << 'EOF'
import json

design = json.load(open("design.json"))
runs = design["bench"]["plusargs"]
workload = [run for run in runs if run.split()[0] == "+test=workload"]
idle = [run for run in runs if run.split()[0] == "+test=idle"]
if design["bench"]["top"] == "barrow_cp_tb" and len(workload) == 1 and len(idle) == 1:
    print(design["top"], design["clocks"][0]["period_ns"], workload[0].replace(" ", ","),
          idle[0].replace(" ", ","))
EOF
)
[ -n "${idle_args:-}" ] || fail "design.json names no barrow_cp_tb with one workload and one idle run"

mkdir -p "$out"
source scripts/gate_level.sh
netlist=$out/netlist.v
message=$(gate_netlist "$design" "$netlist" "$threads") || fail "$message"

# ----------------------------------------------------------------------------
# Testbench on the netlist
# ----------------------------------------------------------------------------
# Verilator runs the bench, which Icarus cannot compile. idle_power_tb wraps
# it and dumps from a time given in plusargs. Nets named with a leading
# underscore are dumped too, since most of the netlist's nets are. The C++
# is compiled without optimization, which saves minutes of build for seconds
# of run time.
if [ -z "$workload_vcd" ]; then
    rm -rf "$out/cells" "$out/obj"
    message=$(cell_models --register-models "$netlist" "$out/cells") || fail "$message"
    libraries=()
    for model in "$out"/cells/*.v; do
        libraries+=(-v "$model")
    done
    bench_files=$("$python" -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
    start=$(date +%s)
    # shellcheck disable=SC2086
    verilator --binary --timing --trace --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
        --top-module idle_power_tb --timescale 1ns/1ps -Mdir "$out/obj" -o bench -j "$threads" \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
        tests/idle_power_tb.sv $bench_files tb/models/*.sv "$netlist" "${libraries[@]}" \
        > "$out/build.log" 2>&1
    status=$?
    if [ $status -ne 0 ] || [ ! -x "$out/obj/bench" ]; then
        grep -A 3 "%Error" "$out/build.log" | head -n 40
        fail "Verilator exited with $status"
    fi
    echo "idle_power: bench built on the netlist in $(( $(date +%s) - start )) s"
fi

# ----------------------------------------------------------------------------
# Activity windows
# ----------------------------------------------------------------------------
# A first run of each test finds its window in the FIGURE lines that the
# bench prints. The second run dumps from the window's start and must print
# the same start and pass. Verilator keeps dumping after $dumpoff, so the
# dump is cut at the window's end. OpenSTA counts the time from the first
# to the last time stamp of a dump.
figure() {
    sed -n "s/^FIGURE $1 \([0-9.]*\)$/\1/p" "$2" | tail -n 1
}

simulate() {
    local name=$1
    local first=$3
    local last=$4
    local plusargs
    local from
    local to

    IFS=, read -r -a plusargs <<< "$2"
    plusargs+=("+period_ns=$period")
    timeout 1200 "$out/obj/bench" "${plusargs[@]}" > "$out/$name.window.log" 2>&1 \
        || fail "$name run exited with $?"
    grep -q "^BENCH PASS" "$out/$name.window.log" || fail "$name run did not pass on the netlist"
    from=$(figure "$first" "$out/$name.window.log")
    to=$(figure "$last" "$out/$name.window.log")
    [ -n "$from" ] && [ -n "$to" ] || fail "$name run printed no $first and $last"
    if [ "$name" = workload ] && [ "$window_cycles" -gt 0 ]; then
        to=$("$python" -c "print(min($to, $from + round($window_cycles * $period)))")
    fi

    timeout 1200 "$out/obj/bench" "${plusargs[@]}" +power_from_ns="$from" +power_to_ns="$to" \
        +power_vcd="$out/$name.full.vcd" > "$out/$name.log" 2>&1 || fail "$name run with dump exited with $?"
    grep -q "^BENCH PASS" "$out/$name.log" || fail "$name run with dump did not pass"
    [ "$(figure "$first" "$out/$name.log")" = "$from" ] || fail "$name window moved between the two runs"
    grep -q "^POWER dump_end_ns" "$out/$name.log" || fail "$name run ended inside its window"

    "$python" scripts/idle_power_cut.py "$out/$name.full.vcd" "$out/$name.vcd" "$to" \
        || fail "$name dump not cut at $to ns"
    rm -f "$out/$name.full.vcd"
    echo "$name $from $to" >> "$out/windows.txt"
}

windows=""
if [ -z "$workload_vcd" ]; then
    start=$(date +%s)
    windows=$out/windows.txt
    rm -f "$windows"
    simulate workload "$workload_args" workload_start_ns workload_end_ns
    simulate idle "$idle_args" idle_start_ns idle_end_ns
    workload_vcd=$out/workload.vcd
    idle_vcd=$out/idle.vcd
    echo "idle_power: four bench runs in $(( $(date +%s) - start )) s"
fi

# ----------------------------------------------------------------------------
# Power and gated flops
# ----------------------------------------------------------------------------
flavours=$(grep -o '_ASAP7_75t_[A-Z]*\b' "$netlist" | sort -u | sed 's/_ASAP7_75t_//' | tr '\n' ' ')
start=$(date +%s)
IDLE_POWER_NETLIST=$netlist IDLE_POWER_SPEF=$spef IDLE_POWER_FLAVOURS=$flavours FLOW_TOP=$top \
    IDLE_POWER_SCOPE=idle_power_tb/bench/dut IDLE_POWER_ACTIVITY="workload $workload_vcd idle $idle_vcd" \
    FLOW_BUILD=${FLOW_BUILD:-build/flow} timeout 1800 sta -no_splash -exit scripts/idle_power.tcl \
    > "$out/sta.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q "^POWER idle " "$out/sta.log"; then
    grep -v "^Warning" "$out/sta.log" | tail -n 20
    fail "OpenSTA exited with $status"
fi
if grep -q "^Error" "$out/sta.log"; then
    grep "^Error" "$out/sta.log" | head -n 10
    fail "OpenSTA reported errors"
fi
echo "idle_power: OpenSTA in $(( $(date +%s) - start )) s"

# A SPEF written for another netlist names pins and nets that are not there
misses=$(grep -c -E '\.spef line [0-9]+, .* not found' "$out/sta.log")
if [ "$misses" -gt 0 ]; then
    grep -m 3 -E '\.spef line [0-9]+, .* not found' "$out/sta.log"
    fail "the SPEF does not fit the netlist, $misses names not found"
fi

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
"$python" - "$out/sta.log" "$windows" "$share_limit" "$gated_limit" "$period" "${spef:-none}" << 'EOF'
import os
import re
import sys

log, windows, share_limit, gated_limit, period, spef = sys.argv[1:7]
share_limit, gated_limit, period = float(share_limit), float(gated_limit), float(period)
text = open(log).read()

gates = re.search(r"^GATES flops (\d+) gated (\d+)$", text, re.M)
power = {name: dict(zip(fields.split()[::2], map(float, fields.split()[1::2])))
         for name, fields in re.findall(r"^POWER (\w+) (.*)$", text, re.M)}
annotation = {name: (int(vcd), int(unannotated)) for name, vcd, unannotated
              in re.findall(r"^ANNOTATION (\w+)\n(?:.*\n)*?vcd\s+(\d+)\n(?:.*\n)*?unannotated\s+(\d+)$", text, re.M)}
if not gates or set(power) != {"workload", "idle"} or set(annotation) != {"workload", "idle"}:
    print("IDLE_POWER FAIL: the OpenSTA log lacks the gate count, a power figure or an annotation count")
    sys.exit(1)

print(f"parasitics: {spef}")
if windows:
    for line in open(windows):
        name, start, end = line.split()
        cycles = (float(end) - float(start)) / period
        print(f"{name} window: {start} to {end} ns, {cycles:.0f} core_clk cycles")
else:
    print("windows: activity files given, not simulated")

print(f"{'run':<10}{'standard cells (mW)':>21}{'sequential':>12}{'combinational':>15}{'clock':>9}"
      f"{'macros, left out':>18}{'pins from dump':>16}")
for name in ("workload", "idle"):
    figures = power[name]
    annotated, unannotated = annotation[name]
    print(f"{name:<10}{1e3 * figures['standard_cell']:>21.3f}{1e3 * figures['sequential']:>12.3f}"
          f"{1e3 * figures['combinational']:>15.3f}{1e3 * figures['clock']:>9.3f}{1e3 * figures['macro']:>18.3f}"
          f"{100.0 * annotated / max(annotated + unannotated, 1):>15.1f}%")

failed = []
workload = power["workload"]["standard_cell"]
share = 100.0 * power["idle"]["standard_cell"] / workload if workload > 0 else float("inf")
verdict = "PASS" if share <= share_limit else "FAIL"
print(f"idle share of standard-cell power: {share:.1f}%, at most {share_limit:g}%: {verdict}")
if verdict == "FAIL":
    failed.append("idle share")

free = ", ".join(f"{count} on {clock}" for clock, count in re.findall(r"^GATES clock (\S+) free (\d+)$", text, re.M))
print(f"flops on no clock gate: {free or 'none'}")
flops, gated = int(gates.group(1)), int(gates.group(2))
gated_share = 100.0 * gated / flops if flops else 0.0
verdict = "PASS" if flops and gated_share >= gated_limit else "FAIL"
print(f"flops behind a clock gate: {gated} of {flops}, {gated_share:.1f}%, at least {gated_limit:g}%: {verdict}")
if verdict == "FAIL":
    failed.append("gated flops")

print("IDLE_POWER FAIL: " + ", ".join(failed) if failed else "IDLE_POWER PASS")
sys.exit(1 if failed else 0)
EOF
