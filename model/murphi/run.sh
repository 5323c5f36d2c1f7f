#!/usr/bin/env bash
# Murphi checks of the crossbar protocol

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=$root/build/murphi
threads=${MURPHI_THREADS:-4}
time_limit=300
failures=0

for tool in rumur gcc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool is not installed (apt-get install rumur gcc coreutils)"
    exit 1
  fi
done
mkdir -p "$build"

fail() {
  echo "FAIL $1: $2"
  failures=$((failures + 1))
}

# check NAME MODEL EXPECT [CONSTANT=VALUE | --RUMUR-OPTION | no-liveness] ...
# EXPECT is "pass", or the text of the error that the variant must report.
# A variant runs on one thread, so that its trace is the same on every run.
check() {
  local name=$1 model=$2 expect=$3
  shift 3
  local source=$build/$name.m
  local log=$build/$name.log
  local options=(--threads "$threads")
  if [ "$expect" != pass ]; then
    options=(--threads 1)
  fi
  local setting key value status summary message

  # write the variant
  cp "$here/$model.m" "$source"
  for setting in "$@"; do
    case $setting in
      --*)
        options+=("$setting")
        ;;
      no-liveness)
        sed -i '/^liveness /d' "$source"
        ;;
      *)
        key=${setting%%=*}
        value=${setting#*=}
        if ! grep -q "^  $key: " "$source"; then
          fail "$name" "$model.m has no constant $key"
          return
        fi
        sed -i "s/^  $key: [^;]*;/  $key: $value;/" "$source"
        ;;
    esac
  done

  # generate and compile the verifier
  if ! rumur "${options[@]}" --output "$build/$name.c" "$source" > "$build/$name.rumur.log" 2>&1; then
    fail "$name" "rumur could not generate the verifier (see $build/$name.rumur.log)"
    return
  fi
  if ! gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.gcc.log" 2>&1; then
    fail "$name" "the verifier did not compile (see $build/$name.gcc.log)"
    return
  fi

  # run it
  timeout "$time_limit" "$build/$name" > "$log" 2>&1
  status=$?
  summary=$(grep -v 'explored in' "$log" | grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in' | tail -1 | sed 's/^[[:space:]]*//')
  if [ "$status" -eq 124 ]; then
    fail "$name" "ran past $time_limit s"
    return
  fi
  if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
      echo "PASS $name: no error, $summary"
    else
      message=$(grep -v 'explored in' "$log" | grep -A2 -E 'error trace for the error|violated|Assertion failed' | head -3 | tr -s ' \t\n' ' ')
      fail "$name" "error found: $message (trace in $log)"
    fi
  else
    if [ "$status" -ne 0 ] && grep -v 'explored in' "$log" | grep -qF "$expect"; then
      echo "PASS $name: found \"$expect\" as expected, $summary"
    else
      fail "$name" "expected the error \"$expect\" (exit status $status, see $log)"
    fi
  fi
}

echo "Murphi checks, verifiers in $build"

# specified design
check crossbar crossbar pass
check depth-two-banks depth_pipeline pass BANK_COUNT=2 ADDRESS_COUNT=1
check depth-two-addresses depth_pipeline pass BANK_COUNT=1 ADDRESS_COUNT=2

# margins of the specified design
check crossbar-quiet-8 crossbar pass QUIET_CYCLES=8 no-liveness
check crossbar-tie-every-cycle crossbar pass TIE_MOVES_ON_TIE=0 no-liveness
check crossbar-fixed-priority crossbar pass RISING_PRIORITY=0 no-liveness
check depth-quiet-8 depth_pipeline pass QUIET_CYCLES=8
check depth-window-7 depth_pipeline pass WINDOW_CYCLES=7
check depth-whole-word-both-halves depth_pipeline pass CORRUPT_WHOLE_WORD=1 WRITE_BOTH_HALVES=1

# variants that must fail
check crossbar-collision crossbar "footprint starves" DENIAL_LIMIT=0 no-liveness
check crossbar-fixed-priority-rotating crossbar "footprint starves" RISING_PRIORITY=0 TIE_MOVES_ON_TIE=0 DENIAL_LIMIT=8 no-liveness
check crossbar-no-mask crossbar "fragment retired out of issue order" MASK_AFTER_DENIAL=0 no-liveness
check crossbar-credits-5 crossbar "hub queue overflows" LANE_CREDITS=5 no-liveness
check crossbar-skid-1 crossbar "hub queue overflows" SKID_DEPTH=1 no-liveness
check crossbar-no-markers crossbar "lookup_open reaches a lane still in pass 1" BARRIER_WAITS_FOR_MARKERS=0 no-liveness
check crossbar-quiet-7 crossbar "read-out starts with a camera write in flight" QUIET_CYCLES=7 no-liveness
check crossbar-early-close crossbar "a tile always reaches its read-out" LOOKUP_OPEN_HELD=0
check depth-no-substitution depth_pipeline "returned old value differs" SUBSTITUTE_SAME_EDGE=0 REQUESTS_PER_PASS=2
check depth-bank-blind depth_pipeline "returned old value differs" MATCH_BANK=0
check depth-address-blind depth_pipeline "returned old value differs" BANK_COUNT=1 ADDRESS_COUNT=2 MATCH_ADDRESS=0
check depth-half-blind depth_pipeline "returned old value differs" MATCH_HALF=0
check depth-window-by-count depth_pipeline "returned old value differs" WINDOW_BY_AGE=0 REQUESTS_PER_PASS=1
check depth-window-6 depth_pipeline "returned old value differs" WINDOW_CYCLES=6 REQUESTS_PER_PASS=2
check depth-window-7-no-substitution depth_pipeline "returned old value differs" WINDOW_CYCLES=7 SUBSTITUTE_SAME_EDGE=0 REQUESTS_PER_PASS=2
check depth-whole-word depth_pipeline "returned old value differs" CORRUPT_WHOLE_WORD=1 REQUESTS_PER_PASS=2
check depth-quiet-7 depth_pipeline "memory at the pass-1 barrier differs" QUIET_CYCLES=7

if [ "$failures" -ne 0 ]; then
  echo "FAIL: $failures Murphi check(s) failed"
  exit 1
fi
echo "PASS: every Murphi check"
