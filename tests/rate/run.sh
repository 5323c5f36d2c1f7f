#!/bin/bash
# Cycle accounting of the workload run
#
# usage: tests/rate/run.sh [PLUSARG ...]
#   Runs the top bench's workload in the simulator with the probe bound into
#   smr_tb, and prints the bench's figures and the probe's table per pass.
#   The probe reads lane and hub registers by name, so it is kept out of the
#   bench itself, which also runs on netlists.
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
cd "$ROOT"
work=${RATE_WORK:-build/rate}
sim_cmd=$(sed -n 's/^SIM_CMD *= *//p' tools/tools.mk 2>/dev/null)
if [ -z "$sim_cmd" ]; then
  echo "rate: FAIL, no SIM_CMD in tools/tools.mk"
  exit 1
fi

# Sources: the bench's list and the probe
mkdir -p "$work"
files=$work/rate.f
{
  echo rtl/smr_pkg.sv
  ls rtl/*.sv | grep -v '^rtl/smr_pkg\.sv$'
  ls tb/cells/*.sv tb/models/*.sv
  echo tb/smr_tb_axi_check.sv
  echo tb/smr_tb.sv
  echo tests/rate/smr_rate_lane.sv
  echo tests/rate/smr_rate_probe.sv
} > "$files"

# Run the workload and keep its log
echo "rate: workload with the probe, log in $work/workload.log"
$sim_cmd -f "$files" --top smr_tb --seed 1 +test=workload "$@" > "$work/workload.log" 2>&1
grep -E '^FIGURE|^RATE' "$work/workload.log"
if [ "$(grep -v '^RATE\|^- ' "$work/workload.log" | grep -c '^BENCH PASS')" -ne 1 ] \
    || ! grep -q '^RATE pass 2:' "$work/workload.log"; then
  echo "rate: FAIL, the workload did not pass or the probe printed nothing"
  exit 1
fi
echo "rate: PASS"
