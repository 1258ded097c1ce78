#!/usr/bin/env bash
# Usage: tb/run.sh top|slice|xprop [verilator|sim|both] [RUN ...]
set -u
cd "$(dirname "$0")/.."

bench=${1:-top}
simulators=${2:-both}
shift $(( $# > 2 ? 2 : $# ))
build=build/bench
mkdir -p "$build"

# FILE LISTS
{
  echo rtl/cgd_pkg.sv
  ls rtl/*.sv | grep -v '^rtl/cgd_pkg.sv$'
  ls tb/macros/*.sv tb/cells/*.sv 2>/dev/null
} > "$build/rtl.f"

case "$bench" in
  top)
    top=cgd_tb
    runs=("+test=workload" "+test=chan_ahead" "+test=eq_stall" "+test=rx_pause" "+test=random_flow +seed=1"
          "+test=sigma" "+test=core_reset" "+test=apb_reset" "+test=both_resets" "+test=xfer_reset" "+test=strong"
          "+test=ring_reset" "+test=frame_ahead" "+test=frame_race" "+test=frame_race_early" "+test=frame_sweep"
          "+test=frame_rx_ahead" "+test=frame_two_resets" "+test=frame_restart_mark"
          "+test=frame_rx_ahead_free")
    ;;
  slice)
    top=cgd_slice_tb
    runs=("+test=basic" "+test=wrap" "+test=gaps +seed=1" "+test=tight" "+test=random +seed=2" "+test=reset")
    ;;
  xprop)
    top=cgd_xprop_tb
    runs=("")
    simulators=sim
    ;;
  *)
    echo "unknown bench $bench" >&2
    exit 2
    ;;
esac
if [ $# -gt 0 ]; then
  runs=("$@")
fi
{ cat "$build/rtl.f"; echo "tb/$top.sv"; } > "$build/$top.f"
period=0.709
status=0

run_one() {
  local tool=$1 label=$2 log=$3
  shift 3
  local start end
  start=$(date +%s.%N)
  "$@" > "$log" 2>&1
  end=$(date +%s.%N)
  local verdict=FAIL
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'ERROR' "$log"; then
    verdict=PASS
  else
    status=1
  fi
  printf '%-9s %-28s %-4s %6.2f s  %s\n' "$tool" "$label" "$verdict" "$(echo "$end - $start" | bc)" "$log"
}

# VERILATOR
if [ "$simulators" = verilator ] || [ "$simulators" = both ]; then
  obj=$build/$top.verilator
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
       -Mdir "$obj" -f "$build/$top.f" > "$build/$top.verilator.log" 2>&1; then
    echo "verilator build of $top failed, see $build/$top.verilator.log"
    exit 1
  fi
  for run in "${runs[@]}"; do
    name=$(echo "$run" | sed -e 's/+//g' -e 's/[ =/]/-/g')
    # shellcheck disable=SC2086
    run_one verilator "$run" "$build/$top.$name.verilator.log" "$obj/V$top" $run "+period_ns=$period"
  done
fi

# PROJECT SIMULATOR
# Its command line is kept with the other tool hooks: tools/sim_run.sh FILE_LIST TOP PLUSARGS...
sim_run=${SIM_RUN:-tools/sim_run.sh}
if [ "$simulators" = sim ] || [ "$simulators" = both ]; then
  if [ ! -x "$sim_run" ]; then
    echo "$sim_run is missing, so the four-state runs of $top cannot run"
    exit 1
  fi
  for run in "${runs[@]}"; do
    name=$(echo "$run" | sed -e 's/+//g' -e 's/[ =/]/-/g')
    [ -n "$name" ] || name=run
    # shellcheck disable=SC2086
    run_one sim "${run:-$top}" "$build/$top.$name.sim.log" \
      "$sim_run" "$build/$top.f" "$top" $run "+period_ns=$period"
  done
fi
exit $status
