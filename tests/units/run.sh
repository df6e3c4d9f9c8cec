#!/usr/bin/env bash
set -u

# RRT_ROOT can point the benches at another copy of rtl/ and models/, such as
# a deliberately broken one.
tests=$(cd "$(dirname "$0")" && pwd)
root=${RRT_ROOT:-$(cd "$tests/../.." && pwd)}
build=${RRT_UNITS_BUILD:-$(cd "$tests/../.." && pwd)/build/units}
flow=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
seq_lib=$flow/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib

rtl="$root/rtl/rrt_task_in.v $root/rtl/rrt_obs_in.v $root/rtl/rrt_path_out.v
     $root/rtl/rrt_regs.v $root/rtl/rrt_regport.v $root/rtl/rrt_sync.v
     $root/rtl/rrt_reset_sync.v $root/rtl/rrt_clock_gate.v
     $root/rtl/rrt_sram_256x128.v $root/rtl/rrt_sram_256x64.v $root/rtl/rrt_sram_128x64.v"
models="$root/models/fakeram_256x128.v $root/models/fakeram_256x64.v $root/models/fakeram7_128x64.v"
srams="$root/rtl/rrt_sram_256x128.v $root/rtl/rrt_sram_256x64.v $root/rtl/rrt_sram_128x64.v $models"

# The design's lane count, for the register bank's CONFIG word
lanes=$(python3 -c "import sys; sys.path.insert(0, '$tests/../../model'); import rrt_model; print(rrt_model.design_lanes('$root/rtl/cardinal_rrt.v'))") || {
    echo "FAIL lanes: no COLLISION_LANES in $root/rtl/cardinal_rrt.v"
    exit 1
}

# An optional argument keeps only the checks whose name contains it.
only=${1:-}
wanted() {
    [ -z "$only" ] || [[ $1 == *$only* ]]
}

mkdir -p "$build"
failed=()
passed=()

# compile and run one bench: name, iverilog arguments, then -- and plusargs
bench() {
    local name=$1
    shift
    local sources=()
    while [ $# -gt 0 ] && [ "$1" != "--" ]; do
        sources+=("$1")
        shift
    done
    [ $# -gt 0 ] && shift
    wanted "$name" || return
    local log=$build/$name.log
    if ! iverilog -g2012 -o "$build/$name.vvp" "${sources[@]}" >"$log" 2>&1; then
        failed+=("$name (compile)")
        echo "FAIL $name: compile, see $log"
        return
    fi
    vvp -n "$build/$name.vvp" "$@" >>"$log" 2>&1
    if grep -q "^TEST PASSED" "$log" && ! grep -q "ERROR" "$log"; then
        passed+=("$name")
        echo "pass $name"
    else
        failed+=("$name")
        echo "FAIL $name: $(grep -m1 'ERROR\|FAILED' "$log")"
    fi
}

# SIMULATION
bench sync "$tests/tb_rrt_sync.v" $root/rtl/rrt_sync.v $root/rtl/rrt_reset_sync.v $root/rtl/rrt_clock_gate.v "$cells" -- +seed=11

bench sram_256x128 -Ptb_rrt_sram.ADDR_BITS=8 -Ptb_rrt_sram.DATA_BITS=128 "$tests/tb_rrt_sram.v" $srams -- +seed=12
bench sram_256x64 -Ptb_rrt_sram.ADDR_BITS=8 -Ptb_rrt_sram.DATA_BITS=64 "$tests/tb_rrt_sram.v" $srams -- +seed=13
bench sram_128x64 -Ptb_rrt_sram.ADDR_BITS=7 -Ptb_rrt_sram.DATA_BITS=64 "$tests/tb_rrt_sram.v" $srams -- +seed=14

bench task_in_lag0 -Ptb_rrt_task_in.BUSY_LAG=0 "$tests/tb_rrt_task_in.v" $root/rtl/rrt_task_in.v -- +seed=21
bench task_in_lag1 -Ptb_rrt_task_in.BUSY_LAG=1 "$tests/tb_rrt_task_in.v" $root/rtl/rrt_task_in.v -- +seed=22

bench obs_in_lag1 -Ptb_rrt_obs_in.BUSY_LAG=1 "$tests/tb_rrt_obs_in.v" $root/rtl/rrt_obs_in.v -- +seed=31
bench obs_in_lag2 -Ptb_rrt_obs_in.BUSY_LAG=2 "$tests/tb_rrt_obs_in.v" $root/rtl/rrt_obs_in.v -- +seed=32

bench path_out "$tests/tb_rrt_path_out.v" $root/rtl/rrt_path_out.v -- +seed=41

bench regs -Ptb_rrt_regs.LANES=$lanes "$tests/tb_rrt_regs.v" $root/rtl/rrt_regs.v $root/rtl/rrt_clock_gate.v "$cells" -- +seed=51

# The crossing runs with ideal synchronizers and with a model whose first
# stage resolves a late input change at random.
for seed in 61 62 63; do
    bench regport_$seed "$tests/tb_rrt_regport.v" $root/rtl/rrt_regport.v $root/rtl/rrt_sync.v $root/rtl/rrt_reset_sync.v -- +seed=$seed
done
for seed in 64 65 66; do
    bench regport_random_sync_$seed "$tests/tb_rrt_regport.v" $root/rtl/rrt_regport.v "$tests/rrt_sync_random.v" $root/rtl/rrt_reset_sync.v -- +seed=$seed
done

# Resets of about two port cycles, below the specified minimum, are the ones
# that end before the cancelled request has fallen at the core, so only they
# exercise the armed flop.
for seed in 67 68; do
    bench regport_short_resets_$seed -Ptb_rrt_regport.CORE_RESET_PS=8200 -Ptb_rrt_regport.REG_RESET_PS=8200 \
        -Ptb_rrt_regport.REQUIRE_COVERAGE=0 "$tests/tb_rrt_regport.v" $root/rtl/rrt_regport.v \
        "$tests/rrt_sync_random.v" $root/rtl/rrt_reset_sync.v -- +seed=$seed
done

# LINT
for top in rrt_task_in rrt_obs_in rrt_path_out rrt_regs rrt_regport rrt_sram_256x128 rrt_sram_256x64 rrt_sram_128x64; do
    wanted "lint_$top" || continue
    log=$build/lint_$top.log
    if verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-TIMESCALEMOD "$tests/lint.vlt" $rtl $models -v "$cells" --top-module $top >"$log" 2>&1; then
        passed+=("lint_$top")
        echo "pass lint_$top"
    else
        failed+=("lint_$top")
        echo "FAIL lint_$top: $(grep -m1 '%' "$log")"
    fi
done

# SYNTHESIS
if wanted yosys_rrt_regs; then
    log=$build/yosys.log
    cat >"$build/synth.ys" <<YOSYS
read_liberty -lib $seq_lib
read_verilog $(echo $rtl $models)
hierarchy -check -top rrt_regs
synth -top rrt_regs
check -assert
YOSYS
    if yosys -q -l "$log" "$build/synth.ys" >/dev/null 2>&1; then
        passed+=("yosys_rrt_regs")
        echo "pass yosys_rrt_regs"
    else
        failed+=("yosys_rrt_regs")
        echo "FAIL yosys_rrt_regs: $(grep -m1 -i 'error' "$log")"
    fi
fi

echo "${#passed[@]} passed, ${#failed[@]} failed"
if [ ${#passed[@]} -eq 0 ] && [ ${#failed[@]} -eq 0 ]; then
    echo "no check matches '$only'"
    exit 1
fi
if [ ${#failed[@]} -ne 0 ]; then
    printf '  %s\n' "${failed[@]}"
    exit 1
fi
