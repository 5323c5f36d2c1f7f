#!/bin/bash
# Lane unit tests: reciprocal sweep and lane bench, in Verilator and in the simulator
set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=$ROOT/build/lane
HERE=$ROOT/tests/unit/lane
mkdir -p "$BUILD"
passed=0
failed=0

result() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "run.sh: pass  $1"
  else
    failed=$((failed + 1))
    echo "run.sh: FAIL  $1"
  fi
}

LANE_RTL="$ROOT/rtl/smr_clock_gate.sv $ROOT/rtl/smr_recip.sv $ROOT/rtl/smr_lane_fifo.sv $ROOT/rtl/smr_lane_setup.sv
  $ROOT/rtl/smr_lane_raster.sv $ROOT/rtl/smr_lane_fragment.sv $ROOT/rtl/smr_lane_lookup.sv
  $ROOT/rtl/smr_lane_filter.sv $ROOT/rtl/smr_lane_depth.sv $ROOT/rtl/smr_lane.sv"
CELLS=$ROOT/tb/cells/sky130_fd_sc_hd__sdlclkp_1.sv
VERILATOR="verilator --binary --timing -Wno-fatal -Wno-DECLFILENAME -Wno-WIDTH -j ${JOBS:-4}"

# Take the simulator command from the tool settings unless the caller gives one
SIM_CMD=${SIM_CMD:-$(sed -n 's/^SIM_CMD *= *//p' "$ROOT/tools/tools.mk" 2>/dev/null)}
if [ -z "$SIM_CMD" ]; then
  echo "run.sh: no simulator command (SIM_CMD) found"
  exit 1
fi

# Generate the vectors
echo "run.sh: generating vectors"
python3 "$HERE/recip_vectors.py" "$BUILD/recip_vectors.hex" || exit 1
python3 "$HERE/lane_vectors.py" "$BUILD/cases" || exit 1
CASES="$BUILD/cases/*"
for name in lane_pass1 lane_pass2; do
  if [ -d "$ROOT/tests/cases/$name" ]; then
    CASES="$CASES $ROOT/tests/cases/$name"
  else
    result "tests/cases/$name (missing)" 1
  fi
done

# Reciprocal
echo "run.sh: building the reciprocal bench"
$VERILATOR --top-module tb_recip -Mdir "$BUILD/recip_vl" "$ROOT/rtl/smr_recip.sv" "$HERE/tb_recip.sv" > "$BUILD/recip_vl.log" 2>&1
result "verilator build tb_recip" $?
"$BUILD/recip_vl/Vtb_recip" +vectors="$BUILD/recip_vectors.hex" > "$BUILD/recip_run.log" 2>&1
result "verilator tb_recip" $?
(cd "$BUILD" && $SIM_CMD "$ROOT/rtl/smr_recip.sv" "$HERE/tb_recip.sv" --top tb_recip \
  +vectors="$BUILD/recip_vectors.hex" > "$BUILD/recip_sim.log" 2>&1)
result "simulator tb_recip" $?

# Lane, two pipes as in the package and one pipe from a package copy
mkdir -p "$BUILD/pipes1"
sed 's/parameter int PIPES_PER_LANE = 2;/parameter int PIPES_PER_LANE = 1;/' "$ROOT/rtl/smr_pkg.sv" > "$BUILD/pipes1/smr_pkg.sv"
for pipes in 2 1; do
  if [ $pipes -eq 2 ]; then package=$ROOT/rtl/smr_pkg.sv; else package=$BUILD/pipes1/smr_pkg.sv; fi
  echo "run.sh: building the lane bench, $pipes pipes"
  $VERILATOR --top-module tb_lane -Mdir "$BUILD/lane_vl_$pipes" $package $CELLS $LANE_RTL "$HERE/tb_lane.sv" \
    > "$BUILD/lane_vl_$pipes.log" 2>&1
  result "verilator build tb_lane, $pipes pipes" $?
  for case in $CASES; do
    name=$(basename "$case")
    "$BUILD/lane_vl_$pipes/Vtb_lane" +case="$case" > "$BUILD/lane_${pipes}_$name.log" 2>&1
    result "verilator tb_lane $name, $pipes pipes" $?
  done
done

# Rate guard: without stalls the model's pass-1 case ends by a fixed cycle
"$BUILD/lane_vl_2/Vtb_lane" +case="$ROOT/tests/cases/lane_pass1" +gap=0 +deny=0 +eop_limit=1262 \
  > "$BUILD/lane_rate.log" 2>&1
result "verilator tb_lane lane_pass1 rate" $?

for case in $CASES; do
  name=$(basename "$case")
  (cd "$BUILD" && $SIM_CMD "$ROOT/rtl/smr_pkg.sv" $CELLS $LANE_RTL "$HERE/tb_lane.sv" --top tb_lane \
    +case="$case" > "$BUILD/lane_sim_$name.log" 2>&1)
  result "simulator tb_lane $name" $?
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
