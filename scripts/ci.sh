#!/bin/bash
# Runs each landing step, keeps going after a failure, and ends with the count
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@" >"build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "    pass ($(tail -n 1 "build/ci/$name.log"))"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "    FAIL, last lines of build/ci/$name.log:"
        tail -n 25 "build/ci/$name.log" | sed 's/^/    /'
    fi
}

run_signoff() {
    # signoff exits 0 on OPEN and PARTIAL too, so its verdict line is read as well
    set -o pipefail
    signoff "$@" | tee /dev/stderr | tail -n 1 | grep -Eq 'SIGNOFF (PASS|PARTIAL|OPEN)'
}

for level in ${CI_LEVELS:-plr_slice plr_top}; do
    step "function_$level" run_signoff run -j "${CI_JOBS:-8}" "signoff/$level.toml" --only "${CI_FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}" --out "build/ci/signoff_$level"
done

step checks_selftest make checks-selftest
step reset_fanout make reset-fanout
step unit sh tests/unit/run.sh
step scan_selftest make scan-shift-selftest
# Three seeds keep the step short, and make signoff runs all 24
step latency make --no-print-directory -C tests/latency latency fillwait SEEDS="1 2 3"
step place_slice make place-slice
step floorplan_check make check-floorplan
step early_plr_slice run_signoff run -j "${CI_JOBS:-8}" signoff/plr_slice.toml --early build/plr_slice/3_place.odb --out build/ci/early_plr_slice
step synth_top make synth-top
step reset_fanout_synth make reset-fanout-netlist RESET_FANOUT_NETLIST=build/plr_top/1_synth.v
step early_plr_top run_signoff run -j "${CI_JOBS:-8}" signoff/plr_top.toml --early build/plr_top/1_synth.v --out build/ci/early_plr_top

echo
[ ${#failures[@]} -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
