#!/bin/bash
# Scan shift check of one level
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
cd "$ROOT"

fail() {
  echo "scan_flush: FAIL, $*"
  exit 1
}

[ $# -ge 3 ] || fail "usage: tests/scan/scan_flush.sh WORK_DIR smr_lane|smr_top [LANE_NETLIST] NETLIST"
work=$1
level=$2
shift 2
SCAN_TIMEOUT=${SCAN_TIMEOUT:-600}
KIT_MODELS=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
bench=tests/scan/${level}_scan_tb.sv

# Check the tools and inputs before any work
for tool in tclsh timeout; do
  command -v $tool > /dev/null || fail "$tool is not on the path"
done
[ -n "${SCAN_SIM:-}" ] || fail "SCAN_SIM does not name the simulator's run script"
[ -x "${SCAN_SIM%% *}" ] || fail "missing simulator run script ${SCAN_SIM%% *}"
[ -f "$KIT_MODELS/sky130_fd_sc_hd.v" ] || fail "missing cell models in $KIT_MODELS"
[ -f "$bench" ] || fail "no bench for $level"
case $level in
  smr_lane) [ $# -eq 1 ] || fail "smr_lane takes one netlist"; names=(smr_lane) ;;
  smr_top) [ $# -eq 2 ] || fail "smr_top takes the lane netlist and the top netlist"; names=(smr_lane smr_top) ;;
  *) fail "unknown level $level" ;;
esac
mkdir -p "$work"

# Copy each netlist, or write it from the database beside it
netlists=()
for netlist in "$@"; do
  copy=$work/${names[${#netlists[@]}]}.v
  database=${netlist%.v}.odb
  if [ -f "$netlist" ]; then
    cp "$netlist" "$copy"
  elif [ -f "$database" ] && [ -n "${SCAN_PNR:-}" ]; then
    echo "scan_flush: no $netlist, writing it from $database"
    SCAN_DATABASE=$database SCAN_NETLIST=$copy timeout "$SCAN_TIMEOUT" $SCAN_PNR tests/scan/write_netlist.tcl \
      > "$copy.log" 2>&1 || fail "cannot write a netlist from $database, see $copy.log"
  else
    fail "missing netlist $netlist"
  fi
  echo "scan_flush: $netlist, $(grep -c "^ sky130_fd_sc_hd__" "$copy") cells, in $copy"
  netlists+=("$copy")
done

# Trace the chains
echo "scan_flush: tracing the chains of $level"
timeout "$SCAN_TIMEOUT" tclsh tests/scan/trace_chains.tcl "$level" "$work/lengths.txt" "${netlists[@]}" > "$work/trace.log" 2>&1
status=$?
grep "^trace_chains:" "$work/trace.log"
[ $status -eq 124 ] && fail "$level, chain trace timed out after $SCAN_TIMEOUT s"
[ $status -eq 0 ] || fail "$level, chains cannot be traced"
chains=$(wc -l < "$work/lengths.txt")

# Sources: the kit's functional models with a unit delay on every flop and
# latch. Without the delay a flop behind a clock gate or clock buffers can
# take its neighbour's new value in the same time step.
{
  echo "+define+FUNCTIONAL"
  echo "+define+UNIT_DELAY=#1"
  echo "$KIT_MODELS/primitives.v"
  echo "$KIT_MODELS/sky130_fd_sc_hd.v"
  [ "$level" = smr_top ] && ls tb/models/*.sv
  printf '%s\n' "${netlists[@]}"
  echo tests/scan/scan_flush.sv
  echo "$bench"
} > "$work/files.f"

# Shift through every chain
echo "scan_flush: shifting $chains chains of $level, log in $work/sim.log"
start=$(date +%s)
timeout "$SCAN_TIMEOUT" $SCAN_SIM "$work/files.f" "${level}_scan_tb" "$chains" "$work/lengths.txt" > "$work/sim.log" 2>&1
status=$?
echo "scan_flush: $level simulated in $(( $(date +%s) - start )) s, exit status $status"
grep "^scan_flush:" "$work/sim.log" | grep -v "cycles shifted$"
[ $status -eq 124 ] && fail "$level, simulation timed out after $SCAN_TIMEOUT s"
if [ $status -ne 0 ] || ! grep -q "^scan_flush: PASS" "$work/sim.log"; then
  grep -m 10 -i "error" "$work/sim.log" || tail -n 5 "$work/sim.log"
  fail "$level"
fi
echo "scan_flush: $level passed"
