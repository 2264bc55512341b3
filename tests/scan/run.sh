#!/usr/bin/env bash
# Scan shift simulation of a stitched netlist through every chain
# Usage: tests/scan/run.sh [NETLIST [CHAINS]]
#        tests/scan/run.sh --expect-fail-case [NETLIST [CHAINS]]
set -uo pipefail
cd "$(dirname "$0")/../.."
out=build/scan
mkdir -p "$out"
start=$SECONDS

# Icarus shows unknown values but takes about 9 minutes, so Verilator is the default
simulator=${SCAN_SIMULATOR:-verilator}
case $simulator in
    verilator | iverilog) ;;
    *) echo "scan: SCAN_SIMULATOR must be verilator or iverilog"; exit 1 ;;
esac

lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
libs=()
for vt in LVT RVT SLVT; do
    libs+=("$lib/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz" "$lib/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz"
           "$lib/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz" "$lib/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz"
           "$lib/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib")
done
models=(models/fakeregfile_128x64.v models/fakeram7_64x256.v)
sources=(tests/scan/scan_tb.sv tests/scan/icg.v tests/scan/chains.py)

need() {
    local missing=0
    for file in "$@"; do
        if [ ! -f "$file" ]; then
            echo "scan: missing $file"
            missing=1
        fi
    done
    for tool in yosys python3 $simulator; do
        if ! command -v $tool >/dev/null; then
            echo "scan: missing tool $tool"
            missing=1
        fi
    done
    return $missing
}

# Cell models from the Liberty
# read_liberty skips the clock gates, whose function is a state table, so tests/scan/icg.v adds them.
cell_models() {
    [ -s $out/cells.v ] && return 0
    local script=""
    for file in "${libs[@]}"; do
        script+="read_liberty -ignore_miss_func $file; "
    done
    yosys -q -l $out/cells.log -p "$script write_verilog -noattr $out/cells.v.tmp" >/dev/null &&
        mv $out/cells.v.tmp $out/cells.v
}

# One netlist and chain list through the shift bench; prints one line a chain
simulate() {
    local netlist=$1 chains=$2
    need "$netlist" "$chains" "${models[@]}" "${sources[@]}" "${libs[@]}" || return 1
    cell_models || { echo "scan: cell models failed, see $out/cells.log"; return 1; }

    # The model is compiled once for each netlist and bench
    local key
    key=$(cat "$netlist" $out/cells.v "${models[@]}" "${sources[@]}" | sha256sum | cut -c1-12)
    local work=$out/sim_$key
    mkdir -p $work
    python3 tests/scan/chains.py "$netlist" "$chains" >$work/chains.args || {
        echo "scan: chain list $chains does not match $netlist"
        return 1
    }

    # Tap cells and other pinless masters get empty modules
    awk '/^ [A-Za-z0-9_]+ [^ ]+ \(\);$/ {print $1}' "$netlist" | sort -u |
        awk '{print "module " $1 "; endmodule"}' >$work/physical.v
    local files=($out/cells.v tests/scan/icg.v $work/physical.v "${models[@]}" "$netlist" tests/scan/scan_tb.sv)

    local run
    if [ $simulator = iverilog ]; then
        if [ ! -f $work/scan.vvp ]; then
            iverilog -g2012 -s scan_tb -o $work/scan.vvp "${files[@]}" >$work/iverilog.log 2>&1 || {
                echo "scan: Icarus failed on $netlist, see $work/iverilog.log"
                return 1
            }
        fi
        run=(vvp -n $work/scan.vvp)
    else
        # The C++ is built at -O0: at -Os the build took 77 s against 12, for a run of under a second
        if [ ! -x $work/scan_sim ]; then
            verilator --binary --timing -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
                -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --timescale 1ns/1ps --top-module scan_tb \
                -Mdir $work/obj -o scan_sim "${files[@]}" >$work/verilator.log 2>&1 || {
                echo "scan: Verilator failed on $netlist, see $work/verilator.log"
                return 1
            }
            mv $work/obj/scan_sim $work/scan_sim
            rm -rf $work/obj
        fi
        run=($work/scan_sim)
    fi

    local log=$work/$(basename "$chains" .txt).log
    "${run[@]}" $(cat $work/chains.args) >$log 2>&1
    local status=$?
    grep -E "^(chain|scan:) " $log
    local count
    count=$(sed -n 's/^+chains=//p' $work/chains.args)
    [ $status -eq 0 ] && grep -qx "scan: $count passed, 0 failed" $log
}

# Bad inputs must fail on the chains they break and on no other
expect_fail() {
    local name=$1 netlist=$2 chains=$3 broken=$4
    echo "== $name: chains $broken must fail"
    local lines
    lines=$(simulate "$netlist" "$chains")
    local status=$?
    echo "$lines"
    local failing
    failing=$(echo "$lines" | awk '/^chain .*FAIL/ {printf "%s%s", sep, $2; sep=" "}')
    if [ $status -ne 0 ] && [ "$failing" = "$broken" ]; then
        echo "== $name: failed as expected"
        return 0
    fi
    echo "== $name: expected chains $broken to fail, found '${failing}' (status $status)"
    return 1
}

if [ "${1:-}" = "--expect-fail-case" ]; then
    netlist=${2:-build/flow/3_3_place.v}
    chains=${3:-build/flow/scan_chains.txt}
    need "$netlist" "$chains" tests/cases/scan_bad_inputs.py || exit 1
    python3 tests/cases/scan_bad_inputs.py "$netlist" "$chains" $out/cases || exit 1
    result=0
    expect_fail "chains swapped in the list" "$netlist" $out/cases/chains_swapped.txt "2 7" || result=1
    expect_fail "open and inverted links" $out/cases/netlist_broken.v "$chains" "1 5" || result=1
    echo "scan: bad cases done in $((SECONDS - start)) s"
    exit $result
fi

netlist=${1:-build/flow/3_3_place.v}
chains=${2:-build/flow/scan_chains.txt}
simulate "$netlist" "$chains"
result=$?
echo "scan: $netlist in $((SECONDS - start)) s"
exit $result
