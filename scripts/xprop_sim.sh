#!/usr/bin/env bash
set -u

# RRT_ROOT can point the bench at another copy of the design, such as one with
# a reset taken out.
project=$(cd "$(dirname "$0")/.." && pwd)
root=${RRT_ROOT:-$project}
build=${XPROP_BUILD:-$project/build/xprop}
flow=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mode=${1:-minimum}

fail() {
    echo "FAIL xprop ($mode): $*"
    exit 1
}

# RESET LENGTHS
# The minimum mode holds rst_core_n for max(16 x 938, 3 x 4000) ps and
# rst_reg_n for 3 x 4000 ps. In the short mode both pulses end before the first
# rising edge of their clock, so no synchronizer sees them and the run must fail.
case $mode in
    minimum) core_reset=15008; reg_reset=12000 ;;
    short) core_reset=400; reg_reset=2000 ;;
    *) fail "unknown mode, use minimum or short" ;;
esac

# SOURCES
[ -f "$root/design.json" ] || fail "no design.json in $root"
[ -f "$cells" ] || fail "no cell models at $cells"
files=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') ||
    fail "cannot read the file list of $root/design.json"
sources=()
for file in $files; do
    [ -f "$root/$file" ] || fail "missing $root/$file"
    sources+=("$root/$file")
done
# The macro models may already be on the list; each is added once.
for model in "$root"/models/*.v; do
    [[ " $files " == *" models/$(basename "$model") "* ]] || sources+=("$model")
done

# SIMULATION
mkdir -p "$build"
log=$build/xprop_$mode.log
if ! iverilog -g2012 -o "$build/xprop_$mode.vvp" -s xprop_tb \
        -Pxprop_tb.CORE_RESET_PS=$core_reset -Pxprop_tb.REG_RESET_PS=$reg_reset \
        "$project/tests/xprop/xprop_tb.v" "${sources[@]}" "$cells" >"$log" 2>&1; then
    fail "compile, see $log"
fi
# The kit's sequential models draw 'sorry' notes for their specify blocks, which Icarus ignores.
grep -v 'sorry: ifnone with an edge-sensitive path' "$log" | grep -i 'error\|sorry' && fail "compile messages, see $log"

timeout 900 vvp -n "$build/xprop_$mode.vvp" >>"$log" 2>&1
status=$?
[ $status -eq 0 ] || fail "simulation exit $status, see $log"

# RESULT
result=$(grep '^XPROP ' "$log" | tail -n 1)
[ -n "$result" ] || fail "no result line in $log"
read -r core_edges reg_edges unknown stimulus <<<"$(sed -E 's/.*core_edges=([0-9]+) reg_edges=([0-9]+) unknown=([0-9]+) stimulus_errors=([0-9]+).*/\1 \2 \3 \4/' <<<"$result")"
[[ $core_edges =~ ^[0-9]+$ && $unknown =~ ^[0-9]+$ && $stimulus =~ ^[0-9]+$ ]] || fail "unparsed result '$result'"
grep -B1 '^XPROP ' "$log" | head -n 1
grep ' edge: ' "$log" | head -n 5

# Icarus reports a failed immediate assertion as ERROR with the RTL line.
assertions=$(grep -cE '^ERROR: .*\.s?v:[0-9]+:' "$log")
grep -m 1 -A1 -E '^ERROR: .*\.s?v:[0-9]+:' "$log"

figure="$unknown unknown control outputs in $core_edges clk_core and $reg_edges clk_reg edges, $stimulus stimulus errors, $assertions assertion failures (core reset $core_reset ps, port reset $reg_reset ps)"
if [ "$unknown" -ne 0 ] || [ "$stimulus" -ne 0 ] || [ "$assertions" -ne 0 ] || [ "$core_edges" -lt 400 ]; then
    fail "$figure"
fi
echo "PASS xprop ($mode): $figure"
