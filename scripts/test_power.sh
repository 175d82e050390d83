#!/usr/bin/env bash
# ============================================================================
# test_power.sh  Power and static IR drop in scan and BIST
# ============================================================================
# Usage: test_power.sh --spef FILE --odb FILE --chains FILE [--out FOLDER]
#        [--shift-vcd FILE] [--capture-vcd FILE] [--bist-vcd FILE] NETLIST

set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "TEST_POWER FAIL: $*"
    exit 1
}

design=""
spef=""
odb=""
chains=""
out=build/sims/test_power
declare -A given=()
while [ $# -gt 0 ]; do
    case "$1" in
        --spef)        spef=${2:-}; shift 2 || fail "--spef needs a file" ;;
        --odb)         odb=${2:-}; shift 2 || fail "--odb needs a file" ;;
        --chains)      chains=${2:-}; shift 2 || fail "--chains needs a file" ;;
        --out)         out=${2:-}; shift 2 || fail "--out needs a folder" ;;
        --shift-vcd)   given[shift]=${2:-}; shift 2 || fail "--shift-vcd needs a file" ;;
        --capture-vcd) given[capture]=${2:-}; shift 2 || fail "--capture-vcd needs a file" ;;
        --bist-vcd)    given[bist]=${2:-}; shift 2 || fail "--bist-vcd needs a file" ;;
        -*)            fail "unknown option $1" ;;
        *)             design=$1; shift ;;
    esac
done

threads=${SIMS_THREADS:-3}
python=${PYTHON:-python3}
annotated_min=${ANNOTATED_MIN_PCT:-95}
drop_limit=${IR_DROP_MAX_PCT:-3}
macro_mw=${MACRO_MW:-3}

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------
for tool in openroad iverilog vvp verilator zcat "$python"; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -n "$design" ] || fail "no netlist given"
for input in "$design" "$spef" "$odb"; do
    [ -n "$input" ] && [ -f "$input" ] || fail "no netlist, SPEF or database at '$input'"
done
feeds=signoff/barrow_cp.feeds.toml
[ -f "$feeds" ] || fail "no bump feed points in $feeds"
for name in "${!given[@]}"; do
    [ -f "${given[$name]}" ] || fail "no $name activity file at ${given[$name]}"
done

# Constraints, dump scope and clock period in ns of each window. The shift
# bench clocks at 10 ns, and BIST runs at the mission period of core_clk.
core_period=$("$python" -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
[ -n "$core_period" ] || fail "design.json gives no core_clk period"
declare -A sdc=([shift]=constraints/barrow_cp_shift.sdc [capture]=constraints/barrow_cp_capture.sdc
                [bist]=constraints/barrow_cp_bist.sdc)
declare -A scope=([shift]=shift_tb/dut [capture]=shift_tb/dut [bist]=test_power_tb/bench/dut)
declare -A period=([shift]=10 [capture]=10 [bist]=$core_period)
if [ ${#given[@]} -gt 0 ]; then
    situations=$(for name in shift capture bist; do [ -n "${given[$name]:-}" ] && echo "$name"; done)
else
    [ -n "$chains" ] && [ -f "$chains" ] || fail "no chain order file at '$chains'"
    situations="shift capture bist"
fi

# Supply of the typical corner, where the sign-off judges power
tt_lib=$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
volts=$(zcat "$tt_lib" 2> /dev/null | sed -n 's/^\s*nom_voltage\s*:\s*\([0-9.]*\)\s*;.*$/\1/p' | head -n 1)
[ -n "$volts" ] || fail "no nominal voltage in $tt_lib"

mkdir -p "$out"
rm -f "$out"/*.sta.log "$out/report.txt"

# Feed points as voltage sources (x, y, size in um, voltage), each a square
# of the M9 strap width
"$python" - "$feeds" "$out" "$volts" << 'EOF' || fail "feed points not readable from $feeds"
import re
import sys
import tomllib

feeds, out, volts = sys.argv[1], sys.argv[2], float(sys.argv[3])
width = re.search(r"^set pdn_m9\s+\{width ([0-9.]+) ", open("flow/settings.tcl").read(), re.M)
if not width:
    sys.exit("no M9 strap width in flow/settings.tcl")
sources = tomllib.load(open(feeds, "rb"))["power"]["sources"]
for net, voltage in (("VDD", volts), ("VSS", 0.0)):
    points = sources.get(net, [])
    if not points or any(layer != "M9" for layer, _, _ in points):
        sys.exit(f"{net} has no feed points, or some off M9")
    with open(f"{out}/{net}.sources.csv", "w") as target:
        for _, x, y in points:
            target.write(f"{x:.3f},{y:.3f},{width.group(1)},{voltage}\n")
EOF

# ----------------------------------------------------------------------------
# Scan shift and capture on the netlist
# ----------------------------------------------------------------------------
# The shift simulation dumps each window in a run of its own after the
# check. The dump is cut at the window's end, and OpenSTA counts the time
# from its first to its last time stamp.
declare -A vcd=()
for name in "${!given[@]}"; do
    vcd[$name]=${given[$name]}
done

if [ ${#given[@]} -eq 0 ]; then
    start=$(date +%s)
    SHIFT_BUILD=$out/shift SHIFT_THREADS=1 bash scripts/shift_sim.sh \
        --activity shift="$out/shift.full.vcd" --activity capture="$out/capture.full.vcd" \
        "$design" "$chains" > "$out/shift_sim.log" 2>&1 \
        || { tail -n 5 "$out/shift_sim.log"; fail "shift simulation failed"; }
    for name in shift capture; do
        to=$(sed -n "s/^ACTIVITY ${name}_end_ns \([0-9.]*\)$/\1/p" "$out/shift/$name.log")
        [ -n "$to" ] || fail "$name run printed no window"
        "$python" scripts/idle_power_cut.py "$out/$name.full.vcd" "$out/$name.vcd" "$to" \
            || fail "$name dump not cut at $to ns"
        rm -f "$out/$name.full.vcd"
        vcd[$name]=$out/$name.vcd
    done
    echo "test_power: shift and capture windows in $(( $(date +%s) - start )) s"
fi

# ----------------------------------------------------------------------------
# BIST on the netlist
# ----------------------------------------------------------------------------
# Verilator runs the bench's BIST case inside test_power_tb, which finds the
# first pass. The C++ is compiled without optimization, as for idle power.
figure() {
    sed -n "s/^FIGURE $1 \([0-9.]*\)$/\1/p" "$2" | tail -n 1
}

if [ ${#given[@]} -eq 0 ]; then
    start=$(date +%s)
    bist_args=$("$python" -c '
import json
runs = [run for run in json.load(open("design.json"))["bench"]["plusargs"] if run.split()[0] == "+test=bist"]
print(runs[0] if len(runs) == 1 else "")')
    [ -n "$bist_args" ] || fail "design.json names no single +test=bist run"
    read -r -a plusargs <<< "$bist_args"

    source scripts/gate_level.sh
    netlist=$out/netlist.v
    message=$(gate_netlist "$design" "$netlist" "$threads") || fail "$message"
    rm -rf "$out/cells" "$out/obj"
    message=$(cell_models --register-models "$netlist" "$out/cells") || fail "$message"
    libraries=()
    for model in "$out"/cells/*.v; do
        libraries+=(-v "$model")
    done
    verilator --binary --timing --trace --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
        --top-module test_power_tb --timescale 1ns/1ps -Mdir "$out/obj" -o bench -j "$threads" \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
        tests/test_power_tb.sv tb/barrow_cp_tb.sv tb/models/*.sv "$netlist" "${libraries[@]}" \
        > "$out/build.log" 2>&1
    status=$?
    if [ $status -ne 0 ] || [ ! -x "$out/obj/bench" ]; then
        grep -A 3 "%Error" "$out/build.log" | head -n 40
        fail "Verilator exited with $status"
    fi

    timeout 1800 "$out/obj/bench" "${plusargs[@]}" > "$out/bist.window.log" 2>&1 \
        || fail "BIST run exited with $?"
    grep -q "^BENCH PASS" "$out/bist.window.log" || fail "BIST run did not pass on the netlist"
    from=$(figure bist_pass1_start_ns "$out/bist.window.log")
    to=$(figure bist_pass1_end_ns "$out/bist.window.log")
    [ -n "$from" ] && [ -n "$to" ] || fail "BIST run printed no first pass"

    timeout 1800 "$out/obj/bench" "${plusargs[@]}" +power_from_ns="$from" +power_to_ns="$to" \
        +power_vcd="$out/bist.full.vcd" > "$out/bist.log" 2>&1 || fail "BIST run with dump exited with $?"
    [ "$(figure bist_pass1_start_ns "$out/bist.log")" = "$from" ] || fail "BIST window moved between the two runs"
    grep -q "^POWER dump_end_ns" "$out/bist.log" || fail "BIST run ended inside its window"
    "$python" scripts/idle_power_cut.py "$out/bist.full.vcd" "$out/bist.vcd" "$to" \
        || fail "BIST dump not cut at $to ns"
    rm -f "$out/bist.full.vcd"
    vcd[bist]=$out/bist.vcd
    echo "test_power: BIST bench built and run twice in $(( $(date +%s) - start )) s"
fi

# ----------------------------------------------------------------------------
# Windows of the dumps
# ----------------------------------------------------------------------------
for name in $situations; do
    "$python" - "${vcd[$name]}" > "$out/$name.window" << 'EOF' || fail "$name activity file ${vcd[$name]} is not a dump"
import re
import sys

units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
first = last = None
scale = None
header = ""
with open(sys.argv[1], errors="replace") as dump:
    for line in dump:
        if scale is None:
            header += line
            found = re.search(r"\$timescale\s+(\d+)\s*(\w+)\s+\$end", header)
            if found and found.group(2) in units:
                scale = int(found.group(1)) * units[found.group(2)]
            continue
        if line.startswith("#") and line[1:].strip().isdigit():
            last = int(line[1:])
            if first is None:
                first = last
if scale is None or first is None or last <= first:
    sys.exit("no time scale, or fewer than two time stamps")
print(f"{first * scale:.3f} {last * scale:.3f}")
EOF
done

# ----------------------------------------------------------------------------
# Power and IR drop
# ----------------------------------------------------------------------------
# One OpenROAD session per window, side by side.
flavours=$(grep -o '_ASAP7_75t_[A-Z]*\b' "$design" | sort -u | sed 's/_ASAP7_75t_//' | tr '\n' ' ')
start=$(date +%s)
declare -A session=()
for name in $situations; do
    TEST_POWER_ODB=$odb TEST_POWER_SPEF=$spef TEST_POWER_FLAVOURS=$flavours TEST_POWER_SDC=${sdc[$name]} \
        TEST_POWER_VCD=${vcd[$name]} TEST_POWER_SCOPE=${scope[$name]} TEST_POWER_VOLTS=$volts \
        TEST_POWER_SOURCES_VDD=$out/VDD.sources.csv TEST_POWER_SOURCES_VSS=$out/VSS.sources.csv \
        TEST_POWER_MACRO_MW=$macro_mw FLOW_BUILD=${FLOW_BUILD:-build/flow} \
        timeout 2400 openroad -no_init -no_splash -exit -threads 1 scripts/test_power.tcl \
        > "$out/$name.sta.log" 2>&1 &
    session[$name]=$!
done
# Every session is waited for, so that none outlives a failure
broken=""
for name in $situations; do
    wait "${session[$name]}"
    status=$?
    if [ $status -ne 0 ] || ! grep -q "^TEST_POWER done" "$out/$name.sta.log" \
        || grep -q "^\[ERROR\|^Error" "$out/$name.sta.log"; then
        grep -v "^\[WARNING" "$out/$name.sta.log" | grep -v "^Warning" | tail -n 10
        echo "test_power: OpenROAD exited with $status on the $name window"
        broken="$broken $name"
    fi
done
[ -z "$broken" ] || fail "OpenROAD did not finish, or reported errors, on:$broken"
echo "test_power: OpenROAD in $(( $(date +%s) - start )) s"

# A SPEF written for another netlist names pins and nets that are not there
for name in $situations; do
    misses=$(grep -c -E '\.spef line [0-9]+, .* not found' "$out/$name.sta.log")
    [ "$misses" -eq 0 ] || fail "the SPEF does not fit the database, $misses names not found"
done

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
"$python" - "$out" "$volts" "$annotated_min" "$drop_limit" "$macro_mw" "$odb" "$spef" \
    "$(echo $situations)" "${period[shift]}" "${period[bist]}" << 'EOF'
import os
import re
import sys

out, volts, annotated_min, drop_limit, macro_mw, odb, spef, situations, test_period, core_period = sys.argv[1:11]
volts, annotated_min, drop_limit, macro_mw = map(float, (volts, annotated_min, drop_limit, macro_mw))
periods = {"shift": float(test_period), "capture": float(test_period), "bist": float(core_period)}
clocks = {
    "shift": f"core_clk, reg_clk, tck at {test_period} ns, scan_en 1",
    "capture": f"core_clk, reg_clk, tck at {test_period} ns, scan_en 0",
    "bist": f"core_clk at {core_period} ns ({1e3 / float(core_period):.0f} MHz), first pass",
}
failed = []


def refuse(reason):
    print(f"TEST_POWER FAIL: {reason}")
    sys.exit(1)


figures = {}
for name in situations.split():
    text = open(f"{out}/{name}.sta.log").read()
    start, end = map(float, open(f"{out}/{name}.window").read().split())

    section = re.search(r"^ANNOTATION\n((?:\S+\s+\d+\n)+)", text, re.M)
    if not section:
        refuse(f"{name}: no annotation section in the OpenROAD log")
    counts = {}
    for line in section.group(1).splitlines():
        key, count = line.split()
        counts[key] = int(count)
    # OpenSTA lists only the origins that some pin has
    share = 100.0 * counts.get("vcd", 0) / max(sum(counts.values()), 1)

    power = {}
    for group, fields in re.findall(r"^POWER (\w+) (.*)$", text, re.M):
        values = fields.split()
        if len(values) != 8 or values[0::2] != ["internal", "switching", "leakage", "total"]:
            refuse(f"{name}: unparsed power line: POWER {group} {fields}")
        power[group] = dict(zip(values[0::2], map(float, values[1::2])))
    if set(power) != {"total", "sequential", "combinational", "clock", "macro", "pad"}:
        refuse(f"{name}: power groups missing from the OpenROAD log")

    macros = re.findall(r"^MACRO (\S+) power (\S+) enable_duty (\S+) enable_origin (\S+)$", text, re.M)
    if len(macros) != 10:
        refuse(f"{name}: {len(macros)} macros in the OpenROAD log, not 10")
    active = [macro for macro, _, duty, origin in macros if float(duty) > 0 and origin == "vcd"]
    modelled_active = sum(float(value) for macro, value, _, _ in macros if macro in active)

    drops = {}
    for net, variant, report in re.findall(r"^IR (VDD|VSS) (modelled|specified)\n(.*?)^#{20,}\n", text, re.M | re.S):
        worst = re.search(r"^Worstcase IR drop:\s+(\S+) V$", report, re.M)
        total = re.search(r"^Total power\s+:\s+(\S+) W$", report, re.M)
        supply = re.search(r"^Supply voltage\s+:\s+(\S+) V$", report, re.M)
        if not worst or not total or not supply:
            refuse(f"{name}: unparsed IR report of {net} ({variant})")
        drops[(net, variant)] = (float(worst.group(1)), float(total.group(1)))
    expected = {(net, "modelled") for net in ("VDD", "VSS")}
    if active:
        expected |= {(net, "specified") for net in ("VDD", "VSS")}
    if set(drops) != expected:
        refuse(f"{name}: IR reports missing from the OpenROAD log")

    cells = {key: power["total"][key] - power["macro"][key] - power["pad"][key]
             for key in ("internal", "switching", "leakage", "total")}
    specified = power["macro"]["total"] - modelled_active + 1e-3 * macro_mw * len(active)
    figures[name] = dict(start=start, end=end, share=share, counts=counts, cells=cells,
                         macro=power["macro"]["total"], specified=specified, active=active, drops=drops)

    if share < annotated_min:
        failed.append(f"{name} annotates {share:.1f}% of pins from its dump")

    # PSM must have used the power of this session
    for (net, variant), (_, total) in drops.items():
        want = power["total"]["total"] if variant == "modelled" else cells["total"] + specified
        if abs(total - want) > 0.02 * want + 1e-6:
            failed.append(f"{name} {net} {variant}: the grid saw {1e3 * total:.2f} mW, not {1e3 * want:.2f} mW")

layers = re.findall(r"^LAYER (M8|M9) resistance (\S+)$", open(f"{out}/{situations.split()[0]}.sta.log").read(), re.M)
if len(layers) != 2 or any(float(value) <= 0 for _, value in layers):
    refuse("M8 or M9 has no resistance in the grid analysis")

feeds = {net: sum(1 for _ in open(f"{out}/{net}.sources.csv")) for net in ("VDD", "VSS")}
lines = [
    f"database     {os.path.basename(odb)}, parasitics {os.path.basename(spef)}",
    f"corner       TT, {volts:g} V (the corner of the sign-off power check); drops in % of {volts:g} V",
    f"feed points  {feeds['VDD']} for VDD, {feeds['VSS']} for VSS, on M9 under the bumps (make bump_feeds)",
    f"M8, M9       {', '.join(f'{float(value):.3f}' for _, value in layers)} ohm per square (flow settings)",
    f"limit        {drop_limit:g}% static drop per rail (specification)",
    "",
    f"{'window':<9}{'clock':<46}{'from (ns)':>11}{'to (ns)':>11}{'cycles':>8}{'pins from dump':>16}",
]
for name, item in figures.items():
    cycles = (item["end"] - item["start"]) / periods[name]
    lines.append(f"{name:<9}{clocks[name]:<46}{item['start']:>11.1f}{item['end']:>11.1f}{cycles:>8.0f}"
                 f"{item['share']:>15.1f}%")
lines += ["", f"{'power (mW)':<12}{'internal':>10}{'switching':>11}{'leakage':>9}{'cells':>9}"
          f"{'macros':>9}{'total':>9}{'active':>8}{'3 mW each':>11}{'total':>9}"]
for name, item in figures.items():
    cells = item["cells"]
    lines.append(f"{name:<12}{1e3 * cells['internal']:>10.3f}{1e3 * cells['switching']:>11.3f}"
                 f"{1e3 * cells['leakage']:>9.3f}{1e3 * cells['total']:>9.3f}{1e3 * item['macro']:>9.3f}"
                 f"{1e3 * (cells['total'] + item['macro']):>9.3f}{len(item['active']):>8}"
                 f"{1e3 * item['specified']:>11.3f}{1e3 * (cells['total'] + item['specified']):>9.3f}")
lines += ["", f"{'IR drop':<12}{'macros':<12}{'VDD (mV)':>10}{'VDD (%)':>9}{'VSS (mV)':>10}{'VSS (%)':>9}"]
for name, item in figures.items():
    for variant, label in (("modelled", "modelled"), ("specified", f"{macro_mw:g} mW each")):
        if ("VDD", variant) not in item["drops"]:
            continue
        vdd = item["drops"][("VDD", variant)][0]
        vss = item["drops"][("VSS", variant)][0]
        lines.append(f"{name:<12}{label:<12}{1e3 * vdd:>10.2f}{100 * vdd / volts:>9.2f}"
                     f"{1e3 * vss:>10.2f}{100 * vss / volts:>9.2f}")
        worst = 100 * max(vdd, vss) / volts
        if worst > drop_limit:
            failed.append(f"{name} ({label}) drops {worst:.2f}%, over {drop_limit:g}%")
lines.append("")
for name, item in figures.items():
    active = ", ".join(item["active"]) or "none"
    lines.append(f"{name} active macros: {active}")

report = "\n".join(lines) + "\n"
report += ("TEST_POWER FAIL: " + "; ".join(failed) if failed else "TEST_POWER PASS") + "\n"
open(f"{out}/report.txt", "w").write(report)
print(report, end="")
sys.exit(1 if failed else 0)
EOF
