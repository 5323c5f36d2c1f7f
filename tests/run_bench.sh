#!/bin/bash
# Testbench runs in Verilator and in the simulator
#
# usage: tests/run_bench.sh [top|lane] [NAME]
#   NAME picks one run (for example reset_core); SIMULATORS="verilator sim"
#   chooses the simulators, SEED sets the random start of the registers,
#   BENCH_WORK the build folder (build/tb) and BENCH_JOBS the build jobs (4).
set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
cd "$ROOT"

bench=${1:-top}
only=${2:-}
simulators=${SIMULATORS:-verilator sim}
seed=${SEED:-1}
work=${BENCH_WORK:-build/tb}

case $bench in
  top)
    top=smr_tb
    bench_files="tb/smr_tb_axi_check.sv tb/smr_tb.sv"
    runs=("test=workload" "test=two_tiles" "test=stalls seed=1" "test=axi" "test=reset_core" "test=reset_axi"
          "test=reset_both" "test=border" "test=near case=near,clamps,far_clamp" "test=grazing case=grazing,sun_limit pass_gap=600" "test=same_pixel" "test=realign")
    ;;
  lane)
    top=smr_lane_tb
    bench_files="tb/smr_lane_tb.sv"
    runs=("test=pass1" "test=pass2" "test=alternate" "test=stalls" "test=gaps" "test=corners1" "test=corners2" "test=clamps1" "test=clamps2"
          "test=rate")
    ;;
  *)
    echo "usage: $0 [top|lane] [NAME]"
    exit 2
    ;;
esac

# the simulator's command stands in the tools' make include
sim_cmd=$(sed -n 's/^SIM_CMD *= *//p' tools/tools.mk 2>/dev/null)

# Sources: the package first, then the RTL, the cell and SRAM models, the bench
mkdir -p "$work"
files=$work/$top.f
{
  echo rtl/smr_pkg.sv
  ls rtl/*.sv | grep -v '^rtl/smr_pkg\.sv$'
  ls tb/cells/*.sv tb/models/*.sv
  for file in $bench_files; do echo "$file"; done
} > "$files"

passed=0
failed=0
declare -a summary

# Record one run's verdict from its log: the last line must be BENCH PASS.
# Verilator's own closing lines start with "- " and are left out.
verdict() {
  local label=$1 log=$2 status=$3 seconds=$4
  if [ "$status" -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] \
      && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    summary+=("PASS  $label  ${seconds} s")
  else
    failed=$((failed + 1))
    summary+=("FAIL  $label  ${seconds} s  (see $log)")
  fi
  echo "${summary[-1]}"
}

# Build once per simulator, then run each selected run.
for simulator in $simulators; do
  out=$work/$simulator-$top
  mkdir -p "$out"
  case $simulator in
    verilator)
      echo "building $top in Verilator"
      if ! verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
          -j "${BENCH_JOBS:-4}" --top-module "$top" -Mdir "$out/obj" -o "$top" -f "$files" > "$out/build.log" 2>&1; then
        failed=$((failed + 1))
        summary+=("FAIL  $simulator build  (see $out/build.log)")
        echo "${summary[-1]}"
        continue
      fi
      ;;
    sim)
      if [ -z "$sim_cmd" ]; then
        failed=$((failed + 1))
        summary+=("FAIL  simulator: no SIM_CMD in tools/tools.mk")
        echo "${summary[-1]}"
        continue
      fi
      ;;
    *)
      failed=$((failed + 1))
      summary+=("FAIL  unknown simulator $simulator")
      echo "${summary[-1]}"
      continue
      ;;
  esac

  for run in "${runs[@]}"; do
    name=${run%% *}
    name=${name#test=}
    if [ -n "$only" ] && [ "$name" != "$only" ]; then
      continue
    fi
    plusargs=$(echo "$run" | sed 's/\([^ ]*\)/+\1/g')
    log=$out/${run// /_}.log
    log=${log//=/-}
    start=$(date +%s.%N)
    case $simulator in
      verilator)
        "$out/obj/$top" $plusargs +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1
        status=$?
        ;;
      sim)
        $sim_cmd -f "$files" --top "$top" --seed "$seed" $plusargs > "$log" 2>&1
        status=$?
        ;;
    esac
    seconds=$(echo "$(date +%s.%N) - $start" | bc | xargs printf "%.1f")
    verdict "$simulator $run" "$log" "$status" "$seconds"
  done
done

if [ $((passed + failed)) -eq 0 ]; then
  echo "no run matched ${only:-any name}"
  failed=1
fi
echo
for line in "${summary[@]}"; do echo "$line"; done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
