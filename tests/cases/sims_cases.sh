#!/usr/bin/env bash
# ============================================================================
# sims_cases.sh  Bad inputs of the netlist simulations and power
# ============================================================================
# sims_cases.sh NETLIST CHAINS SPEF FOLDER, with the routed database in
# SIMS_ODB. Every case must end its check with exit status 1 and the
# expected text in the log.

set -uo pipefail
cd "$(dirname "$0")/../.."

netlist=$1
chains=$2
spef=$3
folder=$4
cases=$folder/cases
activity=$folder/idle_power
python=${PYTHON:-python3}
failed=""

expect_failure() {
    local name=$1
    local expect=$2
    shift 2
    "$@" > "$cases/$name.log" 2>&1
    local status=$?
    if [ $status -eq 1 ] && grep -q -F -- "$expect" "$cases/$name.log"; then
        echo "sims case $name: fails as it must"
        grep -m 1 -F -- "$expect" "$cases/$name.log" | sed 's/^/    /'
    else
        echo "sims case $name: exit $status, without \"$expect\""
        tail -n 5 "$cases/$name.log" | sed 's/^/    /'
        failed="$failed $name"
    fi
}

fault() {
    "$python" tests/cases/netlist_faults.py "$1" "$cases/netlist.v" "$cases/$1.v" --chains "$chains" \
        > "$cases/$1.build.log" 2>&1 || { cat "$cases/$1.build.log"; failed="$failed $1"; return 1; }
}

rm -rf "$cases"
mkdir -p "$cases"
source scripts/gate_level.sh
message=$(gate_netlist "$netlist" "$cases/netlist.v") || { echo "sims cases: $message"; exit 1; }

# ----------------------------------------------------------------------------
# Shift and four-state simulations
# ----------------------------------------------------------------------------
if fault broken_chain; then
    expect_failure broken_chain "$(cat "$cases/broken_chain.v.expect")" \
        env SHIFT_BUILD="$cases/shift" SHIFT_THREADS=1 bash scripts/shift_sim.sh "$cases/broken_chain.v" "$chains"
fi

# The first chain loses its last flop in a copy of the chain file.
awk '!/^#/ && !done { $4 = $4 - 1; NF = NF - 1; done = 1 } { print }' "$chains" > "$cases/unlisted_flop.txt"
expect_failure unlisted_flop "scan cells unlisted" \
    env SHIFT_BUILD="$cases/shift" SHIFT_THREADS=1 bash scripts/shift_sim.sh "$cases/netlist.v" "$cases/unlisted_flop.txt"

if fault lost_reset; then
    expect_failure lost_reset "$(cat "$cases/lost_reset.v.expect")" \
        env FOURSTATE_BUILD="$cases/fourstate" bash scripts/fourstate.sh --netlist "$cases/lost_reset.v"
fi

expect_failure rtl_without_core_reset "samples had an unknown control output" \
    env FOURSTATE_BUILD="$cases/fourstate_rtl" bash scripts/fourstate.sh -DFOURSTATE_NO_CORE_RESET

# ----------------------------------------------------------------------------
# Idle power
# ----------------------------------------------------------------------------
# The activity of the last idle_power run is reused, and made first when
# there is none.
if [ ! -f "$activity/workload.vcd" ] || [ ! -f "$activity/idle.vcd" ]; then
    echo "sims cases: no activity in $activity, running idle_power first"
    bash scripts/idle_power.sh --spef "$spef" --out "$activity" "$netlist" > "$cases/idle_power.log" 2>&1
fi

expect_failure no_spef "IDLE_POWER FAIL: no SPEF given" \
    bash scripts/idle_power.sh --out "$cases/no_spef" --workload-vcd "$activity/workload.vcd" \
    --idle-vcd "$activity/idle.vcd" "$netlist"

# The share is 100% with any parasitics, and the gate count needs none.
expect_failure busy_idle "idle share of standard-cell power: 100.0%" \
    bash scripts/idle_power.sh --no-parasitics --out "$cases/busy_idle" --workload-vcd "$activity/workload.vcd" \
    --idle-vcd "$activity/workload.vcd" "$netlist"

if fault bypassed_gates; then
    expect_failure bypassed_gates "$(cat "$cases/bypassed_gates.v.expect")" \
        bash scripts/idle_power.sh --no-parasitics --out "$cases/bypassed_gates" \
        --workload-vcd "$activity/workload.vcd" --idle-vcd "$activity/idle.vcd" "$cases/bypassed_gates.v"
fi

# The SPEF of the real netlist does not fit the one with bypassed gates.
if [ -f "$cases/bypassed_gates.v" ]; then
    expect_failure foreign_spef "IDLE_POWER FAIL: the SPEF does not fit the netlist" \
        bash scripts/idle_power.sh --spef "$spef" --out "$cases/foreign_spef" \
        --workload-vcd "$activity/workload.vcd" --idle-vcd "$activity/idle.vcd" "$cases/bypassed_gates.v"
fi

# ----------------------------------------------------------------------------
# Test power
# ----------------------------------------------------------------------------
# An empty dump, and a dump of another design under the shift bench's scope
odb=${SIMS_ODB:-}
if [ -f "$odb" ]; then
    : > "$cases/empty.vcd"
    expect_failure empty_activity "is not a dump" \
        bash scripts/test_power.sh --spef "$spef" --odb "$odb" --out "$cases/empty_activity" \
        --shift-vcd "$cases/empty.vcd" "$netlist"

    cat > "$cases/foreign.vcd" << 'EOF'
$timescale 1ps $end
$scope module shift_tb $end
$scope module dut $end
$var wire 1 ! clock $end
$var wire 4 " count [3:0] $end
$upscope $end
$upscope $end
$enddefinitions $end
#0
$dumpvars
0!
b0000 "
$end
#5000
1!
b0001 "
#10000
0!
EOF
    expect_failure foreign_activity "TEST_POWER FAIL: shift annotates" \
        bash scripts/test_power.sh --spef "$spef" --odb "$odb" --out "$cases/foreign_activity" \
        --shift-vcd "$cases/foreign.vcd" "$netlist"
else
    echo "sims cases: no database in SIMS_ODB for the test power cases"
    failed="$failed empty_activity foreign_activity"
fi

if [ -n "$failed" ]; then
    echo "sims cases not shown:$failed"
    exit 1
fi
echo "sims cases: every check failed on its bad input"
