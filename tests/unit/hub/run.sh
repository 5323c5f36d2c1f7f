#!/bin/sh
# Build and run the hub unit test in Verilator and in the simulator
#
# SIMULATOR names the four-state simulator command (see tools/); it takes
# -f FILE, --top NAME and plusargs.
set -e
cd "$(dirname "$0")/../../.."
build=build/hub/unit
mkdir -p "$build"

# Verilator
echo "hub: building in $build/verilator"
verilator --binary --timing -j "${JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique \
  --Mdir "$build/verilator" --top-module tb_smr_hub -o tb_smr_hub \
  -f tests/unit/hub/hub.f > "$build/verilator_build.log" 2>&1 \
  || { tail -n 20 "$build/verilator_build.log"; echo "hub: FAIL (Verilator build)"; exit 1; }

for seed in 1 2 3; do
  echo "hub: Verilator, seed $seed"
  log="$build/verilator_$seed.log"
  "$build/verilator/tb_smr_hub" +verilator+rand+reset+2 +verilator+seed+$seed +seed=$seed > "$log" 2>&1 || true
  grep "^hub: " "$log" | tail -n 2
  grep -q "^hub: [0-9]* passed, 0 failed" "$log" || { echo "hub: FAIL (Verilator, seed $seed)"; exit 1; }
done

# A write two cycles late must break forwarding and fail the test
echo "hub: Verilator, writes two cycles late (must fail)"
log="$build/verilator_late.log"
"$build/verilator/tb_smr_hub" +seed=1 +write_delay=2 > "$log" 2>&1 || true
if grep -q "^hub: [0-9]* passed, 0 failed" "$log" || ! grep -q "^hub: [0-9]* passed, [1-9][0-9]* failed" "$log"; then
  echo "hub: FAIL (late writes were not caught)"
  exit 1
fi
grep "^hub: [0-9]* passed" "$log"

# Four-state simulator
if [ -z "$SIMULATOR" ]; then
  echo "hub: FAIL (SIMULATOR is not set, so the four-state run cannot start)"
  exit 1
fi
for seed in 1 2; do
  echo "hub: simulator, seed $seed"
  log="$build/simulator_$seed.log"
  $SIMULATOR -f tests/unit/hub/hub.f --top tb_smr_hub +seed=$seed > "$log" 2>&1 || true
  grep "^hub: " "$log" | tail -n 2
  grep -q "^hub: [0-9]* passed, 0 failed" "$log" || { echo "hub: FAIL (simulator, seed $seed)"; exit 1; }
done

echo "hub: PASS"
