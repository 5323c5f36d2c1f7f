#!/bin/bash
# Equivalence of one level with the RTL
set -u

level=$1
shift
rtl_files=("$@")
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
cd "$ROOT"

fail() {
  echo "equiv: $level FAIL, $*"
  exit 1
}

template=tools/equiv/$level.job
[ -f "$template" ] || fail "no job template $template"
[ ${#rtl_files[@]} -gt 0 ] || fail "no RTL files given"
libs=${EQUIV_LIBS:?EQUIV_LIBS lists the Liberty files}
budget=${EQUIV_BUDGET:-600}

# Work in the real folder, since the checker refuses symbolic links
mkdir -p "build/equiv/$level"
work=$(realpath "build/equiv/$level")
rm -rf "$work/in" "$work"/*.log "$work"/*.out "$work/report.json" "$work/net_full.v"
mkdir -p "$work/in"

# Take a netlist or hints named for the level in place of the flow's
netlist_override=EQUIV_NETLIST_$level
hints_override=EQUIV_HINTS_$level
source=${!netlist_override:-}

# Pick the last netlist of the flow
results=build/$level/results
synth_netlist=build/$level/synth/synth.v
if [ -z "$source" ] && [ -f "$results/6_final.v" ]; then
  source=$results/6_final.v
fi
if [ -z "$source" ]; then
  for stage in 6_final 5_route 5_3_fillcell 4_cts 3_place 2_floorplan; do
    if [ -f "$results/$stage.odb" ]; then
      source=$results/$stage.odb
      break
    fi
  done
fi
if [ -z "$source" ] && [ -f "$synth_netlist" ]; then
  source=$synth_netlist
fi
[ -n "$source" ] || fail "no netlist in $results or $synth_netlist; run the flow first"
[ -f "$source" ] || fail "missing $source"
echo "equiv: $level, netlist $source ($(date -r "$source" '+%F %T'))"
if [ "$source" != "$synth_netlist" ] && [ "$synth_netlist" -nt "$source" ]; then
  echo "equiv: note, $synth_netlist is newer than $source"
fi

# Write the netlist of a layout database
case $source in
  *.odb)
    EQUIV_DB=$source EQUIV_NETLIST_OUT=$work/net_full.v laypnr -exit -no_splash tools/equiv/write_netlist.tcl \
      > "$work/write_netlist.log" 2>&1 || { tail -5 "$work/write_netlist.log"; fail "netlist not written from $source"; }
    ;;
  *)
    cp "$source" "$work/net_full.v"
    ;;
esac

# Take the scan outputs off the netlist copy and the reference
tclsh tools/equiv/remove_ports.tcl "$work/net_full.v" "$work/in/net.v" "$level" scan_out || fail "scan_out not removed"

lib_options=()
lib_list=""
for lib in $libs; do
  [ -f "$lib" ] || fail "missing library $lib"
  lib=$(realpath "$lib")
  lib_options+=(--lib "$lib")
  lib_list="$lib_list${lib_list:+, }'$lib'"
done
echo "equiv: $level, writing the reference from ${#rtl_files[@]} RTL files"
gatesyn ref --top "$level" "${lib_options[@]}" ${EQUIV_REF_OPTIONS:-} --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${rtl_files[@]}" > "$work/ref.log" 2>&1 \
  || { tail -5 "$work/ref.log"; fail "reference not written"; }
grep -E "^(x|z|undriven|latch|full_case|parallel_case) " "$work/in/ref.findings" | sed "s/^/equiv: reference finding, /"

# Fill in the job
sed -e "s|@LIBS@|$lib_list|" -e "s|@BUDGET@|$budget|" "$template" > "$work/job.yaml"
hints=${!hints_override:-build/$level/synth/stages}
if [ -d "$hints" ]; then
  cp -r "$hints" "$work/in/stages"
  echo "hints: ['in/stages']" >> "$work/job.yaml"
  echo "equiv: $level, hints from $hints"
else
  echo "equiv: $level, no hints in $hints"
fi

# Run the check
echo "equiv: $level, checking with a budget of $budget s"
start=$(date +%s)
(cd "$work" && eqcheck --config job.yaml > eqcheck.out 2>&1)
status=$?
elapsed=$(( $(date +%s) - start ))
grep -h "Verdict:" "$work/eqcheck.out" | sed 's/^.*Verdict: /equiv: /'
echo "equiv: $level, exit status $status after $elapsed s, report in $work/report.json"
if [ $status -ne 0 ]; then
  grep -h -m 8 "Found difference\|suspect" "$work/eqcheck.out" | sed 's/^.*\] /equiv: /'
  fail "exit status $status"
fi
echo "equiv: $level passed"
