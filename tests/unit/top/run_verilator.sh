#!/bin/sh
# Build and run the clock, reset and register-file bench in Verilator
set -e
cd "$(dirname "$0")/../../.."
build=build/top/unit_verilator
mkdir -p "$build"

echo "tb_clock_control: building in $build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique \
  --Mdir "$build" --top-module tb_clock_control \
  -f tests/unit/top/files.f > "$build/build.log" 2>&1

# Run from random start states
for seed in 1 2 3; do
  echo "tb_clock_control: seed $seed"
  "$build/Vtb_clock_control" +verilator+rand+reset+2 +verilator+seed+$seed > "$build/run_$seed.log" 2>&1 || true
  tail -n 20 "$build/run_$seed.log" | grep -q "^BENCH PASS" || { grep -m5 "ERROR\|FAIL" "$build/run_$seed.log"; echo "tb_clock_control: FAIL"; exit 1; }
done
echo "tb_clock_control: PASS"
