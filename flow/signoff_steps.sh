#!/bin/bash
# Runs the sign-off steps in groups: the layouts one after another, the two slice
# runs side by side, then the two top runs one after another while the project's
# own checks run beside them. Every step runs even when an earlier one fails; the
# list of failed steps ends the run.
#   flow/signoff_steps.sh "LAYOUTS" "SLICE RUNS" "TOP RUNS" "CHECKS"
set -u
log_dir=build/signoff_steps
mkdir -p "$log_dir"
failed_file="$log_dir/failed"
: > "$failed_file"

step() {
  local name=$1 start
  start=$(date +%s)
  echo "SIGNOFF STEP $name started $(date +%H:%M:%S)"
  if make --no-print-directory "$name" > "$log_dir/$name.log" 2>&1; then
    echo "SIGNOFF STEP $name passed in $(( $(date +%s) - start )) s"
  else
    echo "SIGNOFF STEP $name FAILED in $(( $(date +%s) - start )) s; see $log_dir/$name.log"
    echo "$name" >> "$failed_file"
    tail -5 "$log_dir/$name.log"
  fi
}

in_order() {
  for name in $1; do step "$name"; done
}

begin=$(date +%s)
in_order "$1"

pids=""
for name in $2; do
  step "$name" &
  pids="$pids $!"
done
wait $pids

in_order "$3" &
tops=$!
in_order "$4"
wait $tops

echo "SIGNOFF STEPS took $(( $(date +%s) - begin )) s"
if [ -s "$failed_file" ]; then
  echo "SIGNOFF STEPS FAILED: $(tr '\n' ' ' < "$failed_file")"
  exit 1
fi
echo "SIGNOFF STEPS PASSED"
