#!/bin/bash
# Scan shift simulation on the small netlists of tests/cases/scan and their edits
cd "$(dirname "$0")/../.."
PYTHON_EXE=${PYTHON_EXE:-python3}
SCAN_DIR=${SCAN_DIR:-build/scan/selftest}
SCAN_THREADS=${SCAN_THREADS:-2}
CASES=tests/cases/scan
mkdir -p "$SCAN_DIR"
passed=0
failed=0

# Runs one case and compares the verdict with the expected one, and for a
# fail also the reason, an extended regular expression
check() {
    local name=$1 level=$2 edit=$3 verdict=$4 reason=$5
    local netlist=$CASES/$level.v
    local log=$SCAN_DIR/$name.log
    local problem=""

    if [ "$edit" = missing ]; then
        netlist=$SCAN_DIR/missing.v
        rm -f "$netlist"
    elif [ "$edit" != none ]; then
        sed -f "$CASES/$edit" "$CASES/$level.v" > "$SCAN_DIR/$name.v"
        if cmp -s "$CASES/$level.v" "$SCAN_DIR/$name.v"; then
            problem="the edit $edit changes nothing"
        fi
        netlist=$SCAN_DIR/$name.v
    fi

    local blocks=()
    if [ "$level" = top ]; then
        blocks=(--block "plr_slice=$CASES/slice.v")
    fi
    "$PYTHON_EXE" tests/scan/scan_shift.py --top "plr_$level" "${blocks[@]}" --threads "$SCAN_THREADS" \
        --work "$SCAN_DIR/$name" "$netlist" > "$log" 2>&1
    local status=$?
    local last
    last=$(tail -n 1 "$log")

    if [ "$verdict" = PASS ] && { [ $status -ne 0 ] || [ "$last" != "SCAN PASS" ]; }; then
        problem=${problem:-"expected SCAN PASS, got \"$last\" with exit status $status"}
    elif [ "$verdict" = FAIL ]; then
        if [ $status -ne 1 ] || [ "$last" != "SCAN FAIL" ]; then
            problem=${problem:-"expected SCAN FAIL, got \"$last\" with exit status $status"}
        elif ! grep -qE "$reason" "$log"; then
            problem=${problem:-"SCAN FAIL without \"$reason\""}
        fi
    fi

    if [ -z "$problem" ]; then
        passed=$((passed + 1))
        echo "pass  $name: SCAN $verdict${reason:+, $(grep -m 1 -E "$reason" "$log")}"
    else
        failed=$((failed + 1))
        echo "FAIL  $name: $problem, see $log"
        sed 's/^/      /' "$log"
    fi
}

check slice slice none PASS
check top top none PASS
check off_chain slice off_chain.sed FAIL "1 of 19 scan flops are on no chain \(f41\)"
check fork slice fork.sed FAIL "chain 2 fans out to 2 scan inputs .* at net q20 after 1 flop$"
check stuck_enable slice stuck_enable.sed FAIL "^chain 5 .* fail "
check gate_enable slice gate_enable.sed FAIL "^chain 3 .* fail "
check slice_order top slice_order.sed FAIL "chain 6 threads the blocks as"
check split_flops top split_flops.sed FAIL "chain 3 threads .*gx after a block, with flops of its own ahead"
check parse_error slice parse_error.sed FAIL "parse_error.v:[0-9]+: "
check missing slice missing FAIL "missing.v does not exist"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
