#!/bin/bash
# Unknown-output check of smr_top in Poppy
set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
cd "$ROOT"

KIT_MODELS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
BENCH=tests/xcheck/smr_xcheck_tb.sv
SIM="poppy sim --threads 4 --seed 1"

fail() {
  echo "xcheck: FAIL, $*"
  exit 1
}

# Collect the sources of the chosen view
kind=${1:-rtl}
case $kind in
  rtl)
    rtl_dir=${2:-rtl}
    [ -f "$rtl_dir/smr_top.sv" ] || fail "no smr_top.sv in $rtl_dir"
    if [ "$rtl_dir" = rtl ]; then
      name=rtl
    else
      name=rtl-$(basename "$rtl_dir")
    fi
    work=build/xcheck/$name
    mkdir -p "$work"
    {
      echo "$rtl_dir/smr_pkg.sv"
      ls "$rtl_dir"/*.sv | grep -v '/smr_pkg\.sv$'
      ls tb/cells/*.sv tb/models/*.sv
      echo "$BENCH"
    } > "$work/files.f"
    options=""
    ;;
  netlist)
    [ $# -eq 3 ] || fail "netlist needs the top and the lane netlist"
    for file in "$2" "$3"; do
      [ -f "$file" ] || fail "missing netlist $file, run the synthesis first"
    done
    [ -f "$KIT_MODELS/sky130_fd_sc_hd.v" ] || fail "missing cell models in $KIT_MODELS"
    name=netlist
    work=build/xcheck/$name
    mkdir -p "$work"
    {
      echo "$KIT_MODELS/primitives.v"
      echo "$KIT_MODELS/sky130_fd_sc_hd.v"
      ls tb/models/*.sv
      echo "$2"
      echo "$3"
      echo "$BENCH"
    } > "$work/files.f"
    # Run the cells without timing: the check is about reset values
    options="-nospecify"
    ;;
  *)
    fail "usage: tools/xcheck.sh rtl [RTL_DIR] | netlist TOP_NETLIST LANE_NETLIST"
    ;;
esac

# Compile and run
echo "xcheck: $name, sources in $work/files.f, log in $work/sim.log"
start=$(date +%s)
$SIM $options -f "$work/files.f" --top smr_xcheck_tb > "$work/sim.log" 2>&1
status=$?
echo "xcheck: $name ran in $(( $(date +%s) - start )) s, exit status $status"
grep "^xcheck:" "$work/sim.log"

if [ $status -ne 0 ] || ! grep -q "^xcheck: PASS" "$work/sim.log"; then
  grep -m 10 -i "error" "$work/sim.log"
  fail "$name"
fi
echo "xcheck: $name passed"
