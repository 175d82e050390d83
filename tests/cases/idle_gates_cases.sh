#!/usr/bin/env bash
# ============================================================================
# idle_gates_cases.sh  Idle clock gates on the RTL and on mutated copies
# ============================================================================
# Usage: idle_gates_cases.sh [FOLDER]. The RTL as it is must pass, and every
# mutated copy must fail with its gates named.

set -uo pipefail

fail() {
    echo "IDLE_GATES_CASES FAIL: $*"
    exit 1
}

mkdir -p "${1:-build/sims/idle_gates}" || fail "cannot make ${1:-build/sims/idle_gates}"
out=$(cd "${1:-build/sims/idle_gates}" && pwd)
cd "$(dirname "$0")/../.."
python=${PYTHON:-python3}
threads=${SIMS_THREADS:-3}
started=$SECONDS

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------
for tool in verilator timeout "$python"; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f tests/idle_gates_tb.sv ] || fail "tests/idle_gates_tb.sv not found"

# RTL, bench files, core_clk period and the idle run from the design description
read -r period idle_args bench_files rtl_files < <("$python" - << 'EOF'
import json

design = json.load(open("design.json"))
bench = design["bench"]
idle = [run for run in bench["plusargs"] if run.split()[0] == "+test=idle"]
if bench["top"] == "barrow_cp_tb" and len(idle) == 1:
    print(design["clocks"][0]["period_ns"], idle[0].replace(" ", ","), ",".join(bench["files"]),
          ",".join(design["files"]))
EOF
)
[ -n "${rtl_files:-}" ] || fail "design.json names no barrow_cp_tb with one idle run"
IFS=, read -r -a plusargs <<< "$idle_args"
plusargs+=("+period_ns=$period")
IFS=, read -r -a bench_files <<< "$bench_files"
IFS=, read -r -a rtl_files <<< "$rtl_files"
for file in "${bench_files[@]}" "${rtl_files[@]}"; do
    [ -f "$file" ] || fail "$file not found"
done
models=(tb/models/*.sv)
[ -f "${models[0]}" ] || fail "no SRAM models in tb/models"

# The clock gate wrapper instantiates a kit cell, which the register models
# of the netlist simulations cover.
source scripts/gate_level.sh
register_models > "$out/cells.v"
grep -q "^module ICGx1_ASAP7_75t_R" "$out/cells.v" || fail "no clock gate model in the register models"

# ----------------------------------------------------------------------------
# One design
# ----------------------------------------------------------------------------
# check NAME RTL_FOLDER builds the bench with the wrapper on the RTL in
# RTL_FOLDER, finds the idle window in a first run and watches the gates
# in a second. It leaves NAME.log and NAME.status in the output folder.
# The C++ is compiled without optimization, since a build takes far longer
# than the runs.
check() {
    local name=$1
    local rtl=$2
    local folder=$out/$name
    local sources=()
    local from
    local to
    local file

    rm -rf "$folder/obj" "$out/$name.log" "$out/$name.status"
    mkdir -p "$folder"
    for file in "${rtl_files[@]}"; do
        sources+=("$rtl/$(basename "$file")")
    done
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
        --top-module idle_gates_tb --timescale 1ns/1ps -Mdir "$folder/obj" -o bench -j "$threads" \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
        tests/idle_gates_tb.sv "${bench_files[@]}" "${models[@]}" "${sources[@]}" "$out/cells.v" \
        > "$folder/build.log" 2>&1
    if [ $? -ne 0 ] || [ ! -x "$folder/obj/bench" ]; then
        grep -A 3 "%Error" "$folder/build.log" | head -n 20 > "$out/$name.log"
        echo "build failed" > "$out/$name.status"
        return
    fi

    timeout 300 "$folder/obj/bench" "${plusargs[@]}" > "$folder/window.log" 2>&1
    from=$(sed -n 's/^FIGURE idle_start_ns \([0-9]*\)$/\1/p' "$folder/window.log" | tail -n 1)
    to=$(sed -n 's/^FIGURE idle_end_ns \([0-9]*\)$/\1/p' "$folder/window.log" | tail -n 1)
    if [ -z "$from" ] || [ -z "$to" ]; then
        grep -E "^BENCH|^FIGURE" "$folder/window.log" > "$out/$name.log"
        echo "no idle window in the first run" > "$out/$name.status"
        return
    fi

    timeout 300 "$folder/obj/bench" "${plusargs[@]}" +gates_from_ns="$from" +gates_to_ns="$to" \
        > "$folder/gates.log" 2>&1
    echo "exit $?" > "$out/$name.status"
    grep -E "^BENCH|^FIGURE|^IDLE_GATES" "$folder/gates.log" > "$out/$name.log"
    if ! grep -q -x "FIGURE idle_start_ns $from" "$out/$name.log" \
        || ! grep -q -x "FIGURE idle_end_ns $to" "$out/$name.log"; then
        echo "window moved between the two runs" > "$out/$name.status"
    fi
}

# mutate NAME FILE SED_SCRIPT TEXT COUNT edits the copy of FILE in NAME and
# checks that TEXT then stands on COUNT lines of it.
mutate() {
    local copy=$out/$1/rtl/$(basename "$2")
    sed -i "$3" "$copy"
    [ "$(grep -c -F -- "$4" "$copy")" -eq "$5" ]
}

copy_rtl() {
    rm -rf "$out/$1/rtl"
    mkdir -p "$out/$1/rtl"
    cp "${rtl_files[@]}" "$out/$1/rtl/"
}

# ----------------------------------------------------------------------------
# RTL as it is
# ----------------------------------------------------------------------------
failed=""
summary=()

check good rtl
if [ "$(cat "$out/good.status")" = "exit 0" ] && grep -q "^IDLE_GATES PASS" "$out/good.log" \
    && grep -q "^BENCH PASS" "$out/good.log" && ! grep -q "FAIL" "$out/good.log"; then
    echo "idle gates good RTL: passes"
    summary+=("good RTL passes")
else
    echo "idle gates good RTL: does not pass, $(cat "$out/good.status")"
    failed="$failed good"
fi
sed 's/^/    /' "$out/good.log" | grep -v "FIGURE"

# A window that the run never reaches, with the same build
if [ -x "$out/good/obj/bench" ] && [[ "$failed" != *good* ]]; then
    end=$(sed -n 's/^IDLE_GATES window_end_ns \([0-9]*\).*$/\1/p' "$out/good.log")
    timeout 300 "$out/good/obj/bench" "${plusargs[@]}" +gates_from_ns=$((end + 100000)) \
        +gates_to_ns=$((end + 200000)) > "$out/late_window.log" 2>&1
    if grep -q "^IDLE_GATES FAIL: the run ended at .* before the window" "$out/late_window.log" \
        && ! grep -q "^IDLE_GATES PASS" "$out/late_window.log"; then
        echo "idle gates late window: fails as it must"
        summary+=("late window fails")
    else
        echo "idle gates late window: not refused"
        failed="$failed late_window"
    fi
    grep "^IDLE_GATES" "$out/late_window.log" | sed 's/^/    /'
fi

# ----------------------------------------------------------------------------
# Mutated copies
# ----------------------------------------------------------------------------
# cp_lane_queue serves all eight queues, so the surviving mutant gets a
# parameter that only the busy term reads, set by the copy of cp_lane for
# u_queue0 of lane 2 alone. line_valid_q and its other readers stay as they
# are, which is the mutant as the sign-off mutation check makes it.
mutant=surviving_mutant
copy_rtl $mutant
if mutate $mutant rtl/cp_lane_queue.sv \
        's/^module cp_lane_queue (/module cp_lane_queue #(\n  parameter bit BUSY_LINE_STUCK = 1'"'"'b0\n) (/' \
        "parameter bit BUSY_LINE_STUCK" 1 \
    && mutate $mutant rtl/cp_lane_queue.sv \
        's/^\(  assign busy *= state_busy || \)line_valid_q ||/\1(line_valid_q || BUSY_LINE_STUCK) ||/' \
        "(line_valid_q || BUSY_LINE_STUCK)" 1 \
    && mutate $mutant rtl/cp_lane.sv \
        's/^  cp_lane_queue u_queue0 (/  cp_lane_queue #(.BUSY_LINE_STUCK (LANE == 2)) u_queue0 (/' \
        "BUSY_LINE_STUCK (LANE == 2)" 1; then
    check $mutant "$out/$mutant/rtl"
else
    echo "mutation does not apply" > "$out/$mutant.status"
    : > "$out/$mutant.log"
fi

# Lane 0's gate and the reg_clk port gate held open in one copy
held=held_open
copy_rtl $held
if mutate $held rtl/cp_lane.sv 's/^\(  assign lane_enable = \)rst ||/\1(LANE == 0) || rst ||/' \
        "(LANE == 0) || rst ||" 1 \
    && mutate $held rtl/cp_regport.sv 's/^\(    \.enable *(\)rst | reg_req |/\11'"'"'b1 | rst | reg_req |/' \
        "1'b1 | rst | reg_req |" 1; then
    check $held "$out/$held/rtl"
else
    echo "mutation does not apply" > "$out/$held.status"
    : > "$out/$held.log"
fi

# expect_open NAME LABEL GATE... passes when NAME's run failed with exactly
# the gates given open in the window
expect_open() {
    local name=$1
    local label=$2
    local gate
    local caught=1
    shift 2
    if [ "$(cat "$out/$name.status")" = "exit 0" ] && ! grep -q "^IDLE_GATES PASS" "$out/$name.log"; then
        for gate in "$@"; do
            grep -q -F "clock gate idle_gates_tb.bench.dut.$gate open at" "$out/$name.log" || caught=0
        done
        [ "$(grep -c " open at " "$out/$name.log")" -eq $# ] || caught=0
    else
        caught=0
    fi
    if [ $caught -eq 1 ]; then
        echo "idle gates $label: fails as it must"
        summary+=("$label fails")
    else
        echo "idle gates $label: not caught, $(cat "$out/$name.status")"
        failed="$failed $name"
    fi
    sed 's/^/    /' "$out/$name.log" | grep -v "FIGURE"
}

expect_open $mutant "surviving mutant (lane 2 queue 0 line_valid_q stuck at 1 in busy)" \
    "g_lane[2].u_lane.u_lane_gate"
expect_open $held "lane 0 and reg_clk port gates held open" \
    "g_lane[0].u_lane.u_lane_gate" "u_regport.u_gate_port"

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
if [ -n "$failed" ]; then
    echo "IDLE_GATES_CASES FAIL:$failed, in $((SECONDS - started)) s"
    exit 1
fi
summary_line=$(printf '%s, ' "${summary[@]}")
echo "IDLE_GATES_CASES PASS: ${summary_line%, }, in $((SECONDS - started)) s"
