#!/usr/bin/env bash
# Usage: tools/equiv_run.sh (settings in the environment, as tools.mk's prove_equal sets them)
#   DESIGN WORK NETLIST STAGES RTL_FILES LIBS CLOCKS HOLD REMOVED BUDGET THREADS
set -euo pipefail

for name in DESIGN WORK NETLIST STAGES RTL_FILES LIBS CLOCKS; do
  if [ -z "${!name:-}" ]; then
    echo "equiv_run: $name is not set" >&2
    exit 2
  fi
done
HOLD=${HOLD:-}
REMOVED=${REMOVED:-}
BUDGET=${BUDGET:-1800}
THREADS=${THREADS:-4}
root=$(pwd -P)

# WORK FOLDER
# The checker refuses paths through a symbolic link and inputs in its own folder,
# so it runs in the resolved folder with every input copied one level below.
mkdir -p "$WORK"
work=$(cd "$WORK" && pwd -P)
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# REFERENCE
lib_flags=()
for lib in $LIBS; do lib_flags+=(--lib "$lib"); done
remove_flags=()
for port in $REMOVED; do remove_flags+=(--remove-port "$port"); done
# shellcheck disable=SC2086
gatesyn ref --top "$DESIGN" "${lib_flags[@]}" "${remove_flags[@]}" --threads "$THREADS" \
  -o "$work/in/ref.v" --findings "$work/in/ref_findings.txt" $RTL_FILES > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }
findings=$(grep -E '^(x|z|undriven|full_case|parallel_case|latch|async|init) ' "$work/in/ref_findings.txt" || true)
if [ -n "$findings" ]; then
  echo "reference findings that the proof must cover:"
  echo "$findings" | head -20
fi

# CANDIDATE
copy_flags=()
for port in $REMOVED; do copy_flags+=(--remove-output "$port"); done
python3 "$root/flow/equiv/netlist_copy.py" "$NETLIST" "$work/in/net.v" "${copy_flags[@]}"
cp -r "$STAGES" "$work/in/stages"

# JOB
quoted() {
  local out="" item
  for item in "$@"; do out="$out${out:+, }'$item'"; done
  echo "[$out]"
}
constants=""
for pair in $HOLD; do constants="$constants${constants:+, }${pair%%=*}: ${pair#*=}"; done
read -r -a clocks <<< "$CLOCKS"
read -r -a libs <<< "$LIBS"
# The checker runs in the work folder, so every library is given by its full path.
for index in "${!libs[@]}"; do
  libs[$index]=$(realpath "${libs[$index]}")
done
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$DESIGN'"
  echo "verilog_design2_top: '$DESIGN'"
  echo "liberty_files: $(quoted "${libs[@]}")"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $(quoted "${clocks[@]}")"
  # With several clocks the pulse guard cannot hold, so glitches and crossings
  # are left to the timer and the crossing check.
  if [ "${#clocks[@]}" -gt 1 ]; then
    echo "control_rule: off"
  fi
  if [ -n "$constants" ]; then
    echo "constants: {$constants}"
  fi
  echo "hints: ['in/stages']"
  echo "threads: $THREADS"
  echo "budget_wall_s: $BUDGET"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# PROOF
# Only exit 0 is a pass; 2 (no answer) can hide a real difference.
status=0
(cd "$work" && eqcheck --config job.yaml) > "$work/run.log" 2>&1 || status=$?
grep -h "Verdict:" "$work/run.log" | tail -1 | sed 's/^.*\] //' || true
if [ "$status" -ne 0 ]; then
  echo "equivalence of $NETLIST with the RTL of $DESIGN failed (exit $status), see $work/run.log"
  tail -20 "$work/run.log"
fi
exit "$status"
