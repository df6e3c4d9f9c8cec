#!/bin/bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${NN_BUILD:-$root/build/nn}
seed=${1:-1}
rtl=("$root/rtl/rrt_nn.v" "$root/rtl/rrt_distance.v")

mkdir -p "$out"

# lint; the unused bits are the parent index, the bucket pointer, spare word bits and the top of carry-save rows
verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --assert --top-module rrt_nn "${rtl[@]}"

python3 "$here/gen_vectors.py" --seed "$seed" --out "$out/vectors.hex"

iverilog -g2012 -Wall -o "$out/rrt_nn_tb.vvp" -s rrt_nn_tb "$here/rrt_nn_tb.v" "${rtl[@]}"
vvp -n "$out/rrt_nn_tb.vvp" +vectors="$out/vectors.hex" > "$out/sim.log"
cat "$out/sim.log"

# Icarus reports a failed assertion as ERROR and carries on, so the log decides.
if grep -q 'ERROR' "$out/sim.log" || ! grep -qx 'PASS' "$out/sim.log"; then
    echo "rrt_nn: FAILED (seed $seed)"
    exit 1
fi
echo "rrt_nn: passed (seed $seed)"
