#!/usr/bin/env bash
# ============================================================================
# fourstate.sh  Four-state reset check of the RTL in Icarus
# ============================================================================
# Extra arguments go to iverilog, for example -DFOURSTATE_NO_CORE_RESET.

set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "FOURSTATE FAIL: $*"
    exit 1
}

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------
for tool in iverilog vvp "${PYTHON:-python3}"; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cell_dir="$FLOW_HOME/platforms/asap7/verilog/stdcell"
seq_cells=$(ls "$cell_dir"/asap7sc7p5t_SEQ_RVT_*.v 2> /dev/null | head -n 1)
[ -n "$seq_cells" ] || fail "no sequential cell models in $cell_dir"

rtl=$("${PYTHON:-python3}" -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "design.json not readable"
models=$(ls tb/models/*.sv 2> /dev/null)
[ -n "$models" ] || fail "no SRAM models in tb/models"

out=build/fourstate
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------
# The testbench comes first so that its timescale covers the RTL, and the
# cell file last, read as a library.
# shellcheck disable=SC2086
iverilog -g2012 -s fourstate_tb -o "$out/fourstate.vvp" "$@" \
    tests/fourstate_tb.sv $models $rtl -l "$seq_cells" > "$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    grep -v "sorry: ifnone" "$out/compile.log" | head -n 40
    fail "iverilog exited with $status"
fi

timeout 300 vvp -n "$out/fourstate.vvp" > "$out/run.log" 2>&1
status=$?
grep -v "^VCD info" "$out/run.log"

if [ $status -ne 0 ]; then
    fail "simulation exited with $status"
fi
grep -q "^FOURSTATE PASS" "$out/run.log" || fail "no pass line in the simulation log"
