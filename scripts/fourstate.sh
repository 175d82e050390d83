#!/usr/bin/env bash
# ============================================================================
# fourstate.sh  Four-state reset check in Icarus, RTL or netlist
# ============================================================================
# With --netlist FILE (.v or .odb) the check runs on that netlist instead of
# the RTL. Other arguments go to iverilog, for example
# -DFOURSTATE_NO_CORE_RESET.

set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "FOURSTATE FAIL: $*"
    exit 1
}

netlist=""
if [ "${1:-}" = "--netlist" ]; then
    [ -n "${2:-}" ] || fail "--netlist needs a file"
    netlist=$2
    shift 2
fi

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------
for tool in iverilog vvp "${PYTHON:-python3}"; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
models=$(ls tb/models/*.sv 2> /dev/null)
[ -n "$models" ] || fail "no SRAM models in tb/models"

if [ -z "$netlist" ]; then
    out=${FOURSTATE_BUILD:-build/fourstate}
    mkdir -p "$out"
    cell_dir="$FLOW_HOME/platforms/asap7/verilog/stdcell"
    seq_cells=$(ls "$cell_dir"/asap7sc7p5t_SEQ_RVT_*.v 2> /dev/null | head -n 1)
    [ -n "$seq_cells" ] || fail "no sequential cell models in $cell_dir"
    design=$("${PYTHON:-python3}" -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
        || fail "design.json not readable"
    libraries=(-l "$seq_cells")
else
    out=${FOURSTATE_BUILD:-build/sims/fourstate}
    rm -rf "$out"
    mkdir -p "$out"
    source scripts/gate_level.sh
    design=$out/netlist.v
    message=$(gate_netlist "$netlist" "$design") || fail "$message"

    # Flop outputs get 50 ps, so that the clock tree settles before data moves
    message=$(cell_models "$design" "$out/cells" 0.05) || fail "$message"
    libraries=()
    for model in "$out"/cells/*.v; do
        libraries+=(-l "$model")
    done
fi

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------
# The testbench comes first so that its timescale covers the design, and the
# cell files last, read as libraries.
# shellcheck disable=SC2086
iverilog -g2012 -s fourstate_tb -o "$out/fourstate.vvp" "$@" \
    tests/fourstate_tb.sv $models $design "${libraries[@]}" > "$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    grep -v "sorry: ifnone\|Timing checks are not supported" "$out/compile.log" | head -n 40
    fail "iverilog exited with $status"
fi

timeout 900 vvp -n "$out/fourstate.vvp" > "$out/run.log" 2>&1
status=$?
grep -v "^VCD info" "$out/run.log"

if [ $status -ne 0 ]; then
    fail "simulation exited with $status"
fi
grep -q "^FOURSTATE PASS" "$out/run.log" || fail "no pass line in the simulation log"
