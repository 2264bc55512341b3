#!/usr/bin/env bash
# Four-state reset check in Icarus: xcheck_tb on the RTL and on each netlist given (the synthesized
# one by default), or with 'bad' on the bad cases in tests/cases, each of which must be caught
# Usage: tests/xcheck/run.sh [NETLIST ...]
#        tests/xcheck/run.sh bad
set -uo pipefail
cd "$(dirname "$0")/../.."

mode=netlist
[ "${1:-}" = "bad" ] && mode=bad
netlists=("$@")
[ ${#netlists[@]} -eq 0 ] && netlists=(build/flow/1_synth.v)
out=build/xcheck
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
passed=0
failed=0

finish() {
    echo "xcheck: $passed passed, $failed failed"
    if [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]; then
        exit 0
    fi
    exit 1
}

missing() {
    echo "xcheck: missing $1"
    failed=$((failed + 1))
    finish
}

command -v iverilog >/dev/null || missing "iverilog"
command -v vvp >/dev/null || missing "vvp"
[ -n "${FLOW_HOME:-}" ] || missing "FLOW_HOME"
for file in "$cells"/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE}_RVT_TT_201020.v "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$cells"/empty.v \
            models/fakeregfile_128x64.v models/fakeram7_64x256.v tests/xcheck/xcheck_tb.sv; do
    [ -f "$file" ] || missing "$file"
done
if [ "$mode" = "netlist" ]; then
    for netlist in "${netlists[@]}"; do
        [ -f "$netlist" ] || missing "$netlist"
    done
fi
mkdir -p "$out"

# One simulation; it passes when it prints XCHECK PASS and no XCHECK FAIL
simulate() {
    local name=$1
    shift
    local log=$out/$name.log
    if vvp -n "$@" >"$log" 2>&1 && grep -q "^XCHECK PASS$" "$log" && ! grep -q "XCHECK FAIL" "$log"; then
        echo "pass  $name: $(grep '^xcheck:' "$log" | tail -n 1)"
        return 0
    fi
    echo "FAIL  $name: $(grep -m 1 'XCHECK FAIL' "$log" || tail -n 1 "$log")"
    return 1
}

if [ "$mode" = "bad" ]; then
    # Each bad case must be caught by the check that it targets
    while read -r name expected; do
        bad=tests/cases/$name.v
        [ -f "$bad" ] || missing "$bad"
        if ! iverilog -g2012 -o "$out/$name.vvp" -s xcheck_tb tests/xcheck/xcheck_tb.sv "$bad" >"$out/${name}_compile.log" 2>&1; then
            echo "FAIL  $name does not compile, see $out/${name}_compile.log"
            failed=$((failed + 1))
            continue
        fi
        if simulate "$name" "$out/$name.vvp"; then
            echo "FAIL  $name passed the check"
            failed=$((failed + 1))
        elif grep -q "XCHECK FAIL.*$expected" "$out/$name.log"; then
            echo "pass  $name was caught"
            passed=$((passed + 1))
        else
            echo "FAIL  $name was not caught on $expected"
            failed=$((failed + 1))
        fi
    done <<'CASES'
xcheck_unreset_ready cmp_ready x
xcheck_unreset_core dsp_core
CASES
    finish
fi

# RTL, with the kit's clock-gate model and our macro models
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
[ -n "$rtl_files" ] || missing "the RTL files of design.json"
if ! iverilog -g2012 -o "$out/rtl.vvp" -s xcheck_tb tests/xcheck/xcheck_tb.sv \
        models/fakeregfile_128x64.v models/fakeram7_64x256.v \
        "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v $rtl_files >"$out/rtl_compile.log" 2>&1; then
    echo "FAIL  RTL does not compile, see $out/rtl_compile.log"
    failed=$((failed + 1))
    finish
fi
for order in together apart; do
    plusargs=()
    [ "$order" = "apart" ] && plusargs=(+apart)
    if simulate "rtl_$order" "$out/rtl.vvp" "${plusargs[@]}"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done

# Each netlist with the kit's cell models; empty.v holds the tap, fill and decap cells, which
# have no pins and no function. The netlists use the LVT and SLVT cells and the kit's Verilog
# has the RVT views only. Their function is the same, so a run-time copy of each netlist is
# renamed to RVT.
for netlist in "${netlists[@]}"; do
    name=$(basename "$netlist" .v)
    sed -E 's/(_ASAP7_75t_)(L|SL)\b/\1R/g' "$netlist" >"$out/${name}_rvt.v"
    if ! iverilog -g2012 -o "$out/$name.vvp" -s xcheck_tb tests/xcheck/xcheck_tb.sv \
            models/fakeregfile_128x64.v models/fakeram7_64x256.v \
            "$cells"/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE}_RVT_TT_201020.v "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
            "$cells"/empty.v "$out/${name}_rvt.v" >"$out/${name}_compile.log" 2>&1; then
        echo "FAIL  $netlist does not compile, see $out/${name}_compile.log"
        failed=$((failed + 1))
        continue
    fi
    for order in together apart; do
        plusargs=()
        [ "$order" = "apart" ] && plusargs=(+apart)
        if simulate "${name}_$order" "$out/$name.vvp" "${plusargs[@]}"; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
        fi
    done
done
finish
