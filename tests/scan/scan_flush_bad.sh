#!/bin/bash
# Scan shift check of faulty lane netlists
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
cd "$ROOT"

fail() {
  echo "scan_flush_bad: FAIL, $*"
  exit 1
}

[ $# -eq 2 ] || fail "usage: tests/scan/scan_flush_bad.sh WORK_DIR LANE_NETLIST"
work=$1
netlist=$2
mkdir -p "$work"

# Check the netlist without a fault first, for its chains
echo "scan_flush_bad: checking $netlist without a fault"
tests/scan/scan_flush.sh "$work/good" smr_lane "$netlist" > "$work/good.log" 2>&1 \
  || { tail -n 5 "$work/good.log"; fail "the netlist fails without a fault, see $work/good.log"; }

# Put in each fault and look for the message that must report it
caught=0
total=0
for fault in swap tie invert stuck enable; do
  case $fault in
    swap) expected="on no chain" ;;
    tie) expected="cannot be traced" ;;
    invert|stuck|enable) expected="chains with mismatches" ;;
  esac
  total=$((total + 1))
  tclsh tests/scan/mutate.tcl "$fault" "$work/good/chains.txt" "$work/good/smr_lane.v" "$work/$fault.v" \
    || fail "cannot put the $fault fault into the netlist"
  tests/scan/scan_flush.sh "$work/$fault" smr_lane "$work/$fault.v" > "$work/$fault.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "$expected" "$work/$fault.log"; then
    caught=$((caught + 1))
    echo "scan_flush_bad: $fault caught: $(grep -m 1 "$expected" "$work/$fault.log")"
    grep "mismatches ([0-9]* unknown)$" "$work/$fault.log" | grep -v " 0 mismatches"
  else
    echo "scan_flush_bad: $fault not caught, exit status $status, see $work/$fault.log"
  fi
done

[ $caught -eq $total ] || fail "$caught of $total faults caught"
echo "scan_flush_bad: PASS, $caught of $total faults caught"
