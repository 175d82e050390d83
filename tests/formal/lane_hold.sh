#!/usr/bin/env bash
# ============================================================================
# lane_hold.sh  Lane clock-gate hold proof, cover and bad inputs
# ============================================================================

set -uo pipefail

fail() {
    echo "LANE HOLD FAIL: $*"
    exit 1
}

cases=0
if [ "${1:-}" = "--cases" ]; then
    cases=1
    shift
fi
[ $# -eq 1 ] || fail "usage: lane_hold.sh [--cases] FOLDER"
mkdir -p "$1" || fail "cannot make $1"
folder=$(cd "$1" && pwd)

cd "$(dirname "$0")/../.."
root=$(pwd)

# sby stops a run at its own timeout of 600 s. The outer limit only catches
# a tool that hangs outside the engine.
run_limit=900

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------
for tool in sby yosys yosys-abc yosys-smtbmc yices-smt2 patch timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done

sources=(rtl/cp_clock_gate.sv rtl/cp_lane_queue.sv rtl/cp_lane.sv
         tests/formal/icg_model.sv tests/formal/lane_hold_checks.sv
         tests/formal/lane_hold.sv tests/formal/lane_hold.sby)
for file in "${sources[@]}"; do
    [ -f "$file" ] || fail "$file not found"
done

# ----------------------------------------------------------------------------
# One sby task
# ----------------------------------------------------------------------------
# sby reads the sources by paths relative to its working directory, so each
# task runs from the top of its own tree.
run_task() {
    local tree=$1
    local task=$2
    local name=$3
    local start=$SECONDS
    (cd "$tree" && timeout "$run_limit" sby -f tests/formal/lane_hold.sby "$task" -d "$folder/$name") \
        > "$folder/$name.log" 2>&1
    echo $? > "$folder/$name.status"
    echo $((SECONDS - start)) > "$folder/$name.time"
}

result() {
    local name=$1
    local expect=$2
    shift 2
    [ -f "$folder/$name.status" ] || return 1
    [ "$(cat "$folder/$name.status")" = "$expect" ] || return 1
    for text in "$@"; do
        grep -q -F -- "$text" "$folder/$name.log" || return 1
    done
}

report() {
    local name=$1
    local verdict=$2
    printf 'lane hold %-22s %-6s exit %s, %s s\n' "$name" "$verdict" \
        "$(cat "$folder/$name.status" 2> /dev/null || echo none)" \
        "$(cat "$folder/$name.time" 2> /dev/null || echo 0)"
}

# ----------------------------------------------------------------------------
# Proof and cover
# ----------------------------------------------------------------------------
if [ $cases -eq 0 ]; then
    rm -f "$folder"/{prove,cover}.{log,status,time}
    run_task "$root" prove prove &
    run_task "$root" cover cover &
    wait

    failed=""
    if result prove 0 "engine_0 (abc pdr) returned PASS" "DONE (PASS, rc=0)"; then
        report prove PASS
    else
        report prove FAIL
        grep -E "summary:|ERROR|Error" "$folder/prove.log" | tail -n 5 | sed 's/^/    /'
        failed="$failed prove"
    fi
    if result cover 0 "reached cover statement lane_hold.response " \
        "reached cover statement lane_hold.closed_after_response " "DONE (PASS, rc=0)"; then
        report cover PASS
        grep -F "reached cover statement" "$folder/cover.log" | sed 's/.*summary: */    /'
    else
        report cover FAIL
        grep -E "summary:|Unreached|ERROR|Error" "$folder/cover.log" | tail -n 5 | sed 's/^/    /'
        failed="$failed cover"
    fi

    [ -z "$failed" ] || fail "not passed:$failed"
    echo "LANE HOLD PASS"
    exit 0
fi

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each case patches a copy of the sources laid out as in the repository,
# runs one task and must fail it with the text given.
bad_inputs=(lane_hold_busy_without_line lane_hold_free_response lane_hold_no_grant)
declare -A bad_task=(
    [lane_hold_busy_without_line]=prove
    [lane_hold_free_response]=prove
    [lane_hold_no_grant]=cover
)
declare -A bad_text=(
    [lane_hold_busy_without_line]="failed assertion lane_hold.gate_hold "
    [lane_hold_free_response]="failed assertion lane_hold.gate_hold "
    [lane_hold_no_grant]="unreached cover statements:"
)

failed=""
for name in "${bad_inputs[@]}"; do
    tree=$folder/$name.tree
    rm -rf "$tree" "$folder/$name" "$folder/$name".{log,status,time}
    for file in "${sources[@]}"; do
        mkdir -p "$tree/$(dirname "$file")" && cp "$file" "$tree/$file"
    done
    if ! patch -p1 -s -d "$tree" < "tests/cases/$name.patch" > "$folder/$name.patch.log" 2>&1; then
        echo "lane hold $name: the patch does not apply"
        sed 's/^/    /' "$folder/$name.patch.log"
        failed="$failed $name"
    fi
done

# Two runs at a time
for name in "${bad_inputs[@]}"; do
    case " $failed " in
        *" $name "*) continue ;;
    esac
    while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
        wait -n
    done
    run_task "$folder/$name.tree" "${bad_task[$name]}" "$name" &
done
wait

for name in "${bad_inputs[@]}"; do
    case " $failed " in
        *" $name "*) continue ;;
    esac
    if result "$name" 2 "${bad_text[$name]}" "DONE (FAIL, rc=2)"; then
        report "$name" FAILS
        grep -E "summary: +(failed assertion|unreached cover|lane_hold\.)" "$folder/$name.log" \
            | sed 's/.*summary: */    /'
    else
        report "$name" "NOT CAUGHT"
        grep -E "summary:|ERROR|Error" "$folder/$name.log" | tail -n 5 | sed 's/^/    /'
        failed="$failed $name"
    fi
done

[ -z "$failed" ] || fail "bad inputs not caught:$failed"
echo "LANE HOLD CASES PASS: every bad input fails its run"
