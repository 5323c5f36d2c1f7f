#!/usr/bin/env bash
# Sign-off step
set -u
steps=$1
name=$2
needs=$3
shift 3
mkdir -p "$steps"
log=$steps/$name.log
status=$steps/$name.status
rm -f "$status"

# Skip a step whose inputs failed, so that a failed layout is not run
# again. A stage run alone has no status of the earlier steps.
for need in ${needs//,/ }; do
  if [ -f "$steps/$need.status" ] && [ "$(cat "$steps/$need.status")" != 0 ]; then
    echo "not run, $need did not pass" > "$status"
    echo "signoff: $name not run, $need did not pass"
    exit 0
  fi
done

# Run the step with its output in the log
echo "signoff: $name started at $(date +%H:%M:%S), log in $log"
start=$(date +%s)
"$@" > "$log" 2>&1
code=$?
minutes=$(( ($(date +%s) - start + 30) / 60 ))
if [ $code -eq 0 ]; then
  echo 0 > "$status"
  echo "signoff: $name passed after $minutes min"
else
  echo "exit $code" > "$status"
  echo "signoff: $name failed with exit status $code after $minutes min, last lines of its log:"
  tail -n 5 "$log" | sed 's/^/  /'
fi
