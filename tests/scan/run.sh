#!/usr/bin/env bash
# Usage: tests/scan/run.sh [--slice NETLIST STITCH_LOG] WORK NETLIST STITCH_LOG BENCH MODEL...
# The simulator hook comes from GATE_SIM (tools/gate_sim.sh: FILE_LIST TOP PLUSARGS...).
set -euo pipefail
cd "$(dirname "$0")/../.."

usage="usage: tests/scan/run.sh [--slice NETLIST STITCH_LOG] WORK NETLIST STITCH_LOG BENCH MODEL..."
slice_netlist=
slice_log=
if [ "${1:-}" = "--slice" ]; then
  if [ $# -lt 3 ]; then
    echo "$usage" >&2
    exit 2
  fi
  slice_netlist=$2
  slice_log=$3
  shift 3
fi
if [ $# -lt 5 ]; then
  echo "$usage" >&2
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
# The stitch stage states them, as "SCAN 8 chains of 980 981 ... flops" for every
# chain of a slice, or as "SCAN chains of 32:2047 ... flops" for the top's own
# chains. The run checks that the netlist shifts exactly so.
chain_lengths() {
  local line
  line=$(grep -E '^SCAN ([0-9]+ )?chains of [0-9: ]+ flops$' "$1" | tail -1 || true)
  if [ -z "$line" ]; then
    echo "no chain lengths in $1" >&2
    return 1
  fi
  set -- $line
  shift
  if [ "$1" != chains ]; then
    shift
  fi
  shift 2
  local chain=0
  while [ "$1" != flops ]; do
    case $1 in
      *:*) echo "$1" ;;
      *) echo "$chain:$1" ;;
    esac
    chain=$((chain + 1))
    shift
  done
}

declare -A length
entries=$(chain_lengths "$stitch_log")
for entry in $entries; do
  length[${entry%%:*}]=${entry#*:}
done
chains=0
for chain in "${!length[@]}"; do
  if [ "$chain" -ge "$chains" ]; then
    chains=$((chain + 1))
  fi
done

# A chain that the top's log leaves out passes through a slice, and the top's
# stitch puts none of its own flops on it: chain c is chain c mod 8 of its slice.
if [ -n "$slice_netlist" ]; then
  slice_length=()
  entries=$(chain_lengths "$slice_log")
  for entry in $entries; do
    slice_length+=("${entry#*:}")
  done
  passed=0
  for ((chain = 0; chain < chains; chain++)); do
    if [ -z "${length[$chain]:-}" ]; then
      length[$chain]=${slice_length[$((chain % ${#slice_length[@]}))]}
      passed=$((passed + 1))
    fi
  done
  if [ "$passed" -eq 0 ] || [ $((passed % ${#slice_length[@]})) -ne 0 ]; then
    echo "$passed chains left for the slices in $stitch_log, not a whole number of slices of ${#slice_length[@]}"
    exit 1
  fi
fi

plusargs=()
lengths=
for ((chain = 0; chain < chains; chain++)); do
  if [ -z "${length[$chain]:-}" ]; then
    echo "no length for chain $chain in $stitch_log"
    exit 1
  fi
  plusargs+=("+length$chain=${length[$chain]}")
  lengths="$lengths ${length[$chain]}"
done

# NETLIST
# Fillers and taps have no model and no pins, so the copy leaves them out.
python3 flow/equiv/netlist_copy.py "$netlist" "$work/netlist.v"
if [ -n "$slice_netlist" ]; then
  python3 flow/equiv/netlist_copy.py "$slice_netlist" "$work/slice.v"
fi

# FLOPS ON CHAINS
# The chains are disjoint, so every scan flop is on one only if the lengths add up
# to the scan flops in the netlists, each slice instance counted with its own.
scan_cells='^\s*SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+\s'
flops=$(grep -cE "$scan_cells" "$work/netlist.v" || true)
if [ -n "$slice_netlist" ]; then
  slice_module=$(sed -n 's/^module \([A-Za-z_][A-Za-z0-9_$]*\).*/\1/p' "$work/slice.v" | head -1)
  instances=$(grep -cE "^\s*$slice_module\s" "$work/netlist.v" || true)
  flops=$((flops + instances * $(grep -cE "$scan_cells" "$work/slice.v" || true)))
fi
total=0
for chain_length in $lengths; do
  total=$((total + chain_length))
done
count_error=
if [ "$total" -ne "$flops" ]; then
  count_error="the chains hold $total flops, but the netlists have $flops scan flops"
fi

{
  printf '%s\n' "$@"
  if [ -n "$slice_netlist" ]; then
    echo "$work/slice.v"
  fi
  echo "$work/netlist.v"
  echo "$bench"
} > "$work/files.f"

# SHIFT
status=0
start=$(date +%s)
"$gate_sim" "$work/files.f" "$top" "${plusargs[@]}" > "$work/sim.log" 2>&1 || status=$?
grep -E '^chain [0-9]+:|^shifts:' "$work/sim.log" | head -60 || true
if [ "$status" -ne 0 ] || [ "$(tail -n 1 "$work/sim.log")" != "BENCH PASS" ]; then
  echo "scan shift of $netlist failed (exit $status), see $work/sim.log"
  tail -n 5 "$work/sim.log"
  [ -z "$count_error" ] || echo "$count_error"
  exit 1
fi
if [ -n "$count_error" ]; then
  echo "$count_error"
  exit 1
fi
echo "scan shift passed in $(($(date +%s) - start)) s: ${#plusargs[@]} chains of$lengths flops"
