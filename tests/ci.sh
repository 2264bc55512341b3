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

# A step that runs in the background beside the next ones; its result is taken by collect
declare -A started
launch() {
    local name=$1
    shift
    echo "== $name (in the background): $*"
    started[$name]=$SECONDS
    ( "$@" >build/ci/$name.log 2>&1; echo "$? $SECONDS" >build/ci/$name.status ) &
}

collect() {
    local name=$1
    local log=build/ci/$name.log
    while [ ! -s build/ci/$name.status ]; do
        wait -n 2>/dev/null || sleep 5
    done
    local status end
    read -r status end <build/ci/$name.status
    if [ "$status" = 0 ]; then
        passed=$((passed + 1))
        echo "== $name: pass ($((end - started[$name])) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "== $name: FAIL ($((end - started[$name])) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/   | /'
    fi
}

# Clock-net audit on an INVx2 dummy load, which it must reject for that load alone
audit_clock_load() {
    local output status
    output=$(python3 scripts/cell_audit.py tests/cases/audit_clock_load.v)
    status=$?
    echo "$output"
    [ $status -eq 1 ] && [ "$(grep -c " x " <<<"$output")" -eq 1 ] &&
        grep -q "1 x INVx2_ASAP7_75t_L (pins A, Y on a clock net), e.g. u_dummy" <<<"$output"
}

# Spare check, and the chain rules of the floorplan check, on bad copies of the spare database and its
# chain list; each case must fail with the finding that its generator names, and each good copy (spares
# in use, spare flops stitched into the clk chains with their chain list) must pass
spare_bad_cases() {
    local folder=build/ci/spare_cases
    local checks=0 goods=0 result=0
    local fields
    rm -rf $folder
    openroad -no_init -threads 4 -exit -python tests/cases/spare_bad_inputs.py build/flow/3_4_spares.odb \
        build/flow/spares.txt build/flow/scan_chains.txt $folder || return 1
    while IFS=$'\t' read -r -a fields; do
        checks=$((checks + 1))
        local check=${fields[0]} database=${fields[1]} list=${fields[2]} finding=${fields[3]}
        local log=$folder/${checks}_$check.log
        if openroad -no_init -threads 4 -exit -python scripts/${check}_check.py "$database" "$list" "${fields[@]:4}" \
            >"$log" 2>&1; then
            echo "FAIL  $check check passed $database with $list ${fields[*]:4}"
            result=1
        elif grep -qxF "FAIL: $finding" "$log"; then
            echo "pass  $check check failed on $(basename "$database") with $(basename "$list"): $finding"
        else
            echo "FAIL  $check check on $database did not find: $finding"
            grep -E "^FAIL|check: " "$log" | head -n 5
            result=1
        fi
    done <$folder/cases.txt
    [ $checks -eq 20 ] || { echo "spare cases: $checks of 20 ran"; return 1; }
    while IFS=$'\t' read -r -a fields; do
        goods=$((goods + 1))
        local log=$folder/good_${goods}_${fields[0]}.log
        if openroad -no_init -threads 4 -exit -python scripts/${fields[0]}_check.py "${fields[@]:1}" >"$log" 2>&1; then
            echo "pass  ${fields[0]} check passed the good copy $(basename "${fields[1]}") with ${fields[*]:2}"
        else
            echo "FAIL  ${fields[0]} check failed the good copy ${fields[*]:1}, see $log"
            result=1
        fi
    done <$folder/good.txt
    [ $goods -eq 3 ] || { echo "spare good copies: $goods of 3 ran"; return 1; }
    return $result
}

# Sign-off of the sources: lock, design.json, every bench run, coverage, mutants; beside the flow
rm -f build/ci/*.status
launch function signoff run signoff/baltoro_phs.toml --only lock,design,bench,coverage,mutants --out build/ci/function

# Mutants of the spill enable's lines, which signoff's draw may miss
launch spill_mutants bash tests/mutants/spill_enable.sh --jobs 2

# Flow through placement, the early sign-off on the placed database, and the own checks
step flow make ci-flow
collect function
collect spill_mutants

# Bad inputs of the own checks that are generated or need more than an exit status
step audit_bad_case audit_clock_load
step spare_bad_case spare_bad_cases

# Four-state reset simulation on the synthesized netlist, and its bad case
step xcheck bash tests/xcheck/run.sh
step xcheck_bad_case bash tests/xcheck/run.sh bad

# Macro clock gates: each macro clock pin clocked exactly in its port's enabled cycles and in shift,
# which the bench cannot see, and its bad cases
step gating bash tests/gating/run.sh
step gating_bad_case bash tests/gating/run.sh --expect-fail-case

# Scan shift simulation through every chain of the placed netlist, and its bad cases
step scan bash tests/scan/run.sh build/flow/3_4_spares.v build/flow/scan_chains.txt
step scan_bad_case bash tests/scan/run.sh --expect-fail-case

echo "${failures[*]:-}" >build/ci/failures.txt
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
