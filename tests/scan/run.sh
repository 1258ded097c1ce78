#!/usr/bin/env bash
# Usage: tests/scan/run.sh WORK NETLIST STITCH_LOG BENCH MODEL...
# The simulator hook comes from GATE_SIM (tools/gate_sim.sh: FILE_LIST TOP PLUSARGS...).
set -euo pipefail
cd "$(dirname "$0")/../.."

if [ $# -lt 5 ]; then
  echo "usage: tests/scan/run.sh WORK NETLIST STITCH_LOG BENCH MODEL..." >&2
  exit 2
fi
work=$1
netlist=$2
stitch_log=$3
bench=$4
shift 4
gate_sim=${GATE_SIM:-tools/gate_sim.sh}
top=$(basename "$bench" .sv)
mkdir -p "$work"

# CHAIN LENGTHS
# The stitch stage states them; the run checks that the netlist shifts exactly so.
lengths=$(sed -n 's/^SCAN [0-9]* chains of \([0-9 ]*\) flops$/\1/p' "$stitch_log" | tail -1)
if [ -z "$lengths" ]; then
  echo "no chain lengths in $stitch_log"
  exit 1
fi
plusargs=()
chain=0
for length in $lengths; do
  plusargs+=("+length$chain=$length")
  chain=$((chain + 1))
done

# NETLIST
# Fillers and taps have no model and no pins, so the copy leaves them out.
python3 flow/equiv/netlist_copy.py "$netlist" "$work/netlist.v"
{
  printf '%s\n' "$@"
  echo "$work/netlist.v"
  echo "$bench"
} > "$work/files.f"

# SHIFT
status=0
"$gate_sim" "$work/files.f" "$top" "${plusargs[@]}" > "$work/sim.log" 2>&1 || status=$?
grep -E '^chain [0-9]+:' "$work/sim.log" | head -20 || true
if [ "$status" -ne 0 ] || [ "$(tail -n 1 "$work/sim.log")" != "BENCH PASS" ]; then
  echo "scan shift of $netlist failed (exit $status), see $work/sim.log"
  tail -n 5 "$work/sim.log"
  exit 1
fi
echo "scan shift passed: ${#plusargs[@]} chains of $lengths flops"
