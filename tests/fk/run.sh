#!/bin/sh
set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/fk}
CASES=${CASES:-200}
SEED=${SEED:-1}
RTL_DIR=${RTL_DIR:-$ROOT/rtl}
mkdir -p "$BUILD"

# SCHEDULE
python3 "$ROOT/scripts/gen_fk_schedule.py" --output "$BUILD/rrt_fk_schedule.v" --listing "$BUILD/listing"
if [ "$1" = "--update" ]; then
    cp "$BUILD/rrt_fk_schedule.v" "$ROOT/rtl/rrt_fk_schedule.v"
elif ! cmp -s "$BUILD/rrt_fk_schedule.v" "$RTL_DIR/rrt_fk_schedule.v"; then
    echo "FAIL rtl/rrt_fk_schedule.v differs from the generator output (rerun with --update)"
    exit 1
fi

# VECTORS
python3 "$ROOT/tests/fk/make_vectors.py" --cases "$CASES" --seed "$SEED" --out "$BUILD/vectors"

# BENCHES
RTL="$RTL_DIR/rrt_fk.v $RTL_DIR/rrt_fk_schedule.v $RTL_DIR/rrt_cordic.v $RTL_DIR/rrt_mac.v"
status=0

iverilog -g2012 -o "$BUILD/tb_cordic.vvp" "$ROOT/tests/fk/tb_cordic.v" "$RTL_DIR/rrt_cordic.v"
vvp -n "$BUILD/tb_cordic.vvp" +vectors="$BUILD/vectors/cordic.hex" +seed="$SEED" | tee "$BUILD/tb_cordic.log"
grep -q "^PASS tb_cordic" "$BUILD/tb_cordic.log" || status=1

iverilog -g2012 -o "$BUILD/tb_mac.vvp" "$ROOT/tests/fk/tb_mac.v" "$RTL_DIR/rrt_mac.v"
vvp -n "$BUILD/tb_mac.vvp" +vectors="$BUILD/vectors/mac.hex" +seed="$SEED" | tee "$BUILD/tb_mac.log"
grep -q "^PASS tb_mac" "$BUILD/tb_mac.log" || status=1

for lanes in 1 2 4; do
    iverilog -g2012 -P tb_fk.LANES=$lanes -P tb_fk.CASES="$CASES" -o "$BUILD/tb_fk_$lanes.vvp" \
        "$ROOT/tests/fk/tb_fk.v" $RTL
    vvp -n "$BUILD/tb_fk_$lanes.vvp" +vectors="$BUILD/vectors/fk_cases.hex" +seed="$SEED" \
        | tee "$BUILD/tb_fk_$lanes.log"
    grep -q "^PASS tb_fk lanes $lanes" "$BUILD/tb_fk_$lanes.log" || status=1
done

if [ $status -eq 0 ]; then
    echo "PASS tests/fk"
else
    echo "FAIL tests/fk"
fi
exit $status
