#!/usr/bin/env bash
# Register names that Yosys with slang gives a level's RTL
#
# Sign-off's RTL check pairs the registers of the final netlist with those
# of the RTL by name, as Yosys with slang reads it. That reader takes an
# unpacked array that is reset or written as a whole as one vector with the
# first element in the high bits (entry_valid_q[7] is element 0 of
# entry_valid_q[8]), and names an array that it maps as a memory by word
# and bit (entry_value_q[5][30]). Synthesis names the registers after this
# list, so that both sides give a register the same name.
#
# Usage: register_names.sh TOP LIST BLACKBOX LIBERTY... -- RTL...
set -euo pipefail
top=$1
list=$2
blackbox=$3
shift 3
libs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  libs+=("$1")
  shift
done
[ "${1:-}" = "--" ] || { echo "register_names: FAIL no RTL files after --" >&2; exit 1; }
shift
[ $# -gt 0 ] || { echo "register_names: FAIL no RTL files" >&2; exit 1; }

work=$(dirname "$list")/register_names
mkdir -p "$work"
script="$work/names.ys"
{
  for lib in "${libs[@]}"; do
    [ -f "$lib" ] || { echo "register_names: FAIL missing $lib" >&2; exit 1; }
    echo "read_liberty -lib $lib"
  done
  options="--top $top -Irtl"
  [ -n "$blackbox" ] && options="$options --blackboxed-module $blackbox"
  echo "read_slang $options $*"
  echo "hierarchy -top $top"
  echo "proc"
  echo "flatten"
  echo "memory_collect"
  echo "memory_map"
  echo "opt_clean"
  echo "techmap"
  echo "opt_clean"
  echo "write_verilog -noattr -noexpr $work/netlist.v"
} > "$script"
if ! yosys -q -s "$script" > "$work/yosys.log" 2>&1; then
  tail -20 "$work/yosys.log" >&2
  echo "register_names: FAIL Yosys did not read $top" >&2
  exit 1
fi
python3 flow/scripts/register_list.py "$work/netlist.v" "$list"
