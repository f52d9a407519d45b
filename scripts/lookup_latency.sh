#!/bin/bash
# Lookup latency over every testbench run, with tb/laiwu_lane_latency.sv bound into the lanes
# Usage: scripts/lookup_latency.sh [RTL_DIR [WORK_DIR]]
set -u
cd "$(dirname "$0")/.."
rtl=${1:-rtl}
work=${2:-build/lookup_latency}
mkdir -p "$work"

# The sign-off bench must not reach inside the design, so the monitor is
# compiled only into this build of the same testbench.
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
    --Mdir "$work/obj" --top-module laiwu_gemv_tb -o bench \
    tb/cells/ICGx1_ASAP7_75t_L.v "$rtl"/laiwu_*.v rtl/models/*.v \
    tb/laiwu_lane_latency.sv tb/laiwu_gemv_tb.sv > "$work/build.log" 2>&1; then
  tail -30 "$work/build.log"
  echo "LATENCY FAIL: verilator could not build the bench"
  exit 1
fi

# Runs and clock period of the sign-off testbench
mapfile -t runs < <(python3 -c 'import json; [print(r) for r in json.load(open("design.json"))["bench"]["plusargs"]]')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
if [ "${#runs[@]}" -eq 0 ] || [ -z "$period" ]; then
  echo "LATENCY FAIL: no bench runs or clock period in design.json"
  exit 1
fi

failed=0
worst=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$work/$name.log"
  # shellcheck disable=SC2086
  timeout 120 "$work/obj/bench" $run +period_ns="$period" > "$log" 2>&1
  status=$?
  run_worst=$(sed -n 's/^LATENCY [A-Z]* worst \([0-9]*\).*/\1/p' "$log")
  if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$log" || grep -q '^BENCH FAIL\|%Error' "$log" \
      || ! grep -q '^LATENCY PASS' "$log" || [ -z "$run_worst" ]; then
    echo "FAIL  $name (exit $status)"
    grep -h '^MISMATCH\|^BENCH\|^LATENCY\|^lookup latency\|%Error' "$log" | head -8
    failed=1
  else
    echo "pass  $name: $(grep -h '^lookup latency' "$log")"
  fi
  if [ -n "$run_worst" ] && [ "$run_worst" -gt "$worst" ]; then
    worst=$run_worst
  fi
done

if [ $failed -ne 0 ]; then
  echo "LATENCY FAIL worst $worst cycles over ${#runs[@]} runs (limit 5)"
  exit 1
fi
echo "LATENCY PASS worst $worst cycles over ${#runs[@]} runs (limit 5)"
