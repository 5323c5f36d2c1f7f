#!/bin/bash
# Front-end unit tests in Verilator and in the simulator
set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${FRONT_END_WORK:-$ROOT/build/front_end}
HERE=$ROOT/tests/unit/front_end
mkdir -p "$BUILD"
cd "$ROOT" || exit 1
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

# Take the simulator command from the tool settings
SIM_CMD=$(printf 'include tools/tools.mk\nprint:\n\t@echo $(SIM_CMD)\n' | make -s --no-print-directory -f - print 2>/dev/null)

# Build the cases: random streams and the model's tile cases
echo "run.sh: generating cases"
CASES=""
for seed in 1 2 3 4 5 6; do
  python3 "$HERE/gen_stream.py" "$BUILD/random$seed" --seed $seed --tiles 6 > "$BUILD/gen_random$seed.log" 2>&1
  result "generate random$seed" $?
  CASES="$CASES random$seed"
done
for name in reference two_tiles realign near border grazing barrier same_pixel; do
  if [ -d "tests/cases/$name" ]; then
    python3 "$HERE/gen_stream.py" "$BUILD/case_$name" --case "tests/cases/$name" > "$BUILD/gen_$name.log" 2>&1
    result "convert tests/cases/$name" $?
    CASES="$CASES case_$name"
  else
    result "tests/cases/$name (missing)" 1
  fi
done

# Verilator
echo "run.sh: building the bench in Verilator"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_front_end \
  -f "$HERE/files.f" -Mdir "$BUILD/vl" -o tb_front_end > "$BUILD/vl_build.log" 2>&1
result "verilator build" $?

run_case() {
  local label=$1
  shift
  "$@" > "$BUILD/$label.log" 2>&1 && grep -q "^PASS" "$BUILD/$label.log"
  result "$label: $(grep -E '^(PASS|FAIL)' "$BUILD/$label.log" | head -1)" $?
}

index=0
for name in $CASES; do
  index=$((index + 1))
  stall=$(( (index * 17) % 60 ))
  gap=$(( (index * 11) % 40 ))
  run_case "verilator_$name" "$BUILD/vl/tb_front_end" +case="$BUILD/$name" +seed=$index +stall=$stall +gap=$gap
done
run_case "verilator_rate_reference" "$BUILD/vl/tb_front_end" +case="$BUILD/case_reference" +stall=0 +gap=0 +rate

# A corrupted expected beat must make the bench fail
rm -rf "$BUILD/corrupt"
cp -r "$BUILD/case_reference" "$BUILD/corrupt"
python3 - "$BUILD/corrupt/beats.hex" <<'EOF'
import sys
lines = open(sys.argv[1]).read().split("\n")
lines[100] = "%097x" % (int(lines[100], 16) ^ (1 << 200))
open(sys.argv[1], "w").write("\n".join(lines))
EOF
"$BUILD/vl/tb_front_end" +case="$BUILD/corrupt" > "$BUILD/verilator_corrupt.log" 2>&1
status=$?
grep -q "MISMATCH" "$BUILD/verilator_corrupt.log" && [ $status -ne 0 ]
result "verilator bench fails on a corrupted beat" $?

# Simulator, on a subset to keep the run short
if [ -z "$SIM_CMD" ]; then
  result "simulator command from tools/tools.mk" 1
else
  for name in case_reference case_realign random1; do
    run_case "simulator_$name" $SIM_CMD -f "$HERE/files.f" --top tb_front_end --seed 2 +case="$BUILD/$name" +stall=25 +gap=10
  done
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
