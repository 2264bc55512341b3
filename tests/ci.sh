#!/usr/bin/env bash
# Steps of the CI run; every step runs, and any failure fails the run
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/   | /'
    fi
}

# Sign-off of the sources: lock, design.json, every bench run, coverage, mutants
step function signoff run signoff/baltoro_phs.toml --only lock,design,bench,coverage,mutants --out build/ci/function

# Flow through placement, the early sign-off on the placed database, and the own checks
step flow make ci-flow

# Four-state reset simulation on the synthesized netlist, and its bad case
step xcheck bash tests/xcheck/run.sh
step xcheck_bad_case bash tests/xcheck/run.sh bad

# Scan shift simulation through every chain of the placed netlist, and its bad cases
step scan bash tests/scan/run.sh build/flow/3_3_place.v build/flow/scan_chains.txt
step scan_bad_case bash tests/scan/run.sh --expect-fail-case

echo "${failures[*]:-}" >build/ci/failures.txt
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
