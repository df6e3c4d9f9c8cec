#!/usr/bin/env bash
set -u

project=$(cd "$(dirname "$0")/.." && pwd)
flow=${FLOW_HOME:-/opt/orfs/flow}
build=${SCAN_BUILD:-$project/build/scan}
threads=${SCAN_THREADS:-3}
tests=$project/tests/scan

fail() {
    echo "FAIL scan shift: $*"
    exit 1
}

# INPUT
# The default is the latest stage database of the base flow, whose netlist is
# written here first.
input=${1:-${SCAN_NETLIST:-}}
if [ -z "$input" ]; then
    input=$(ls "$project"/build/flow/results/asap7/cardinal_rrt/base/[3-6]_[a-z]*.odb 2>/dev/null | sort | tail -n 1)
fi
[ -n "$input" ] && [ -f "$input" ] || fail "no netlist or database '$input'"
input=$(cd "$(dirname "$input")" && pwd)/$(basename "$input")

rm -rf "$build"
mkdir -p "$build"
case $input in
    *.odb)
        netlist=$build/netlist.v
        echo "read_db {$input}
write_verilog {$netlist}" >"$build/write_netlist.tcl"
        openroad -no_init -no_splash -exit -threads 1 "$build/write_netlist.tcl" >"$build/write_netlist.log" 2>&1 ||
            fail "cannot write the netlist of $input, see $build/write_netlist.log"
        ;;
    *.v) netlist=$input ;;
    *) fail "$input is neither a Verilog netlist nor a database" ;;
esac
echo "netlist $netlist (from $input)"

# CELL MODELS
# Functions come from the kit's Liberty at every threshold voltage. Yosys
# leaves the clock gates empty, so they get latch models of their own.
libraries=$(ls "$flow"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_TT_nldm_*.lib* 2>/dev/null | grep -v FAKE)
[ -n "$libraries" ] || fail "no Liberty files under $flow/platforms/asap7/lib/NLDM"
gates=$(python3 "$tests/scan_chains.py" gates "$build/gates.v" $libraries) || fail "no clock-gate models"
reads=$(for library in $libraries; do echo "read_liberty -ignore_miss_func $library;"; done)
yosys -q -l "$build/cells.log" -p "$reads delete $gates; write_verilog -noattr $build/cells.v" >/dev/null 2>&1 ||
    fail "cell models, see $build/cells.log"

# CHAINS
# Each chain is traced back from its scan_out through buffers, inverters and
# scan flops, which gives the expected length and polarity.
python3 "$tests/scan_chains.py" trace "$netlist" "$build/chains.json" "$build/stubs.v" $libraries ||
    fail "cannot trace the chains of $netlist"
cycles=$(python3 -c '
import json, sys
table = json.load(open(sys.argv[1]))
lengths = [chain["length"] for chain in table["chains"] if chain["error"] is None]
broken = any(chain["error"] for chain in table["chains"])
print((table["scan_flops"] if broken or not lengths else max(lengths)) + 300)' "$build/chains.json") ||
    fail "unreadable chain table"

# SIMULATION
# The model runs a fraction of a second, so the C++ is compiled unoptimized
# to save most of the build time.
log=$build/verilator.log
timeout 1500 verilator --binary --timing -j "$threads" --top-module scan_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
    -GCYCLES="$cycles" --Mdir "$build/obj" \
    "$tests/scan_tb.sv" "$netlist" "$build/cells.v" "$build/gates.v" "$build/stubs.v" "$project"/models/*.v \
    >"$log" 2>&1 || fail "Verilator build, see $log"
timeout 900 "$build/obj/Vscan_tb" +streams="$build/streams.txt" >"$build/run.log" 2>&1 ||
    fail "simulation, see $build/run.log"

# RESULT
python3 "$tests/scan_chains.py" judge "$build/chains.json" "$build/streams.txt" | tee "$build/judge.log"
status=${PIPESTATUS[0]}
result=$(grep '^RESULT ' "$build/judge.log")
[[ $result =~ wrong=([0-9]+)\ on_chains=([0-9]+)\ scan_flops=([0-9]+)\ cycles=([0-9]+) ]] ||
    fail "no result from the judge (exit $status)"
figure="${BASH_REMATCH[1]} wrong chains, ${BASH_REMATCH[2]} of ${BASH_REMATCH[3]} scan flops on complete chains, $cycles shift cycles"
if [ "$status" -ne 0 ] || [ "${BASH_REMATCH[1]}" -ne 0 ] || [ "${BASH_REMATCH[2]}" -ne "${BASH_REMATCH[3]}" ]; then
    fail "$figure"
fi
echo "PASS scan shift: $figure"
