#!/bin/bash
# Sustained workload on a routed laiwu_gemv netlist, zero delay, against the chunk bound
#   scripts/routed_run.sh [--seed N] NETLIST
set -u
cd "$(dirname "$0")/.."

seed=1
if [ $# -gt 1 ] && [ "$1" = "--seed" ]; then
  seed=$2
  shift 2
fi
if [ $# -ne 1 ]; then
  echo "usage: scripts/routed_run.sh [--seed N] NETLIST"
  echo "ROUTED RUN FAIL: no netlist given"
  exit 1
fi
netlist=$1
work=${ROUTED_RUN_DIR:-build/gatesim/routed_run}
cells=/opt/orfs/flow/platforms/asap7/verilog/stdcell
# The kit's sequential cells are left out: scan flops and clock gates take
# the project's own models in tb/cells.
kit=("$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$cells/empty.v")
mkdir -p "$work"

for tool in verilator python3; do
  if ! command -v $tool > /dev/null; then
    echo "ROUTED RUN FAIL: $tool is not installed"
    exit 1
  fi
done
for file in "$netlist" "${kit[@]}" tb/laiwu_gemv_tb.sv tb/cells/ICGx1_ASAP7_75t_L.v; do
  if [ ! -f "$file" ]; then
    echo "ROUTED RUN FAIL: $file is missing"
    exit 1
  fi
done
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Simulation copy
# The kit's Verilog names its cells after the RVT library only. LVT and SLVT
# cells have the same function, so they are renamed to it. Clock gates keep
# their names for the project's own model.
sed -E '/^ *ICG/! s/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' "$netlist" > "$work/netlist.v"

# Build
start=$SECONDS
if ! verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
    --timescale 1ns/1ps --x-assign unique --x-initial unique \
    --top-module laiwu_gemv_tb --Mdir "$work/obj" -o laiwu_gemv_tb \
    tb/laiwu_gemv_tb.sv "$work/netlist.v" tb/cells/*.v rtl/models/*.v \
    "${kit[@]}" > "$work/build.log" 2>&1; then
  grep -m 20 '%Error' "$work/build.log"
  echo "ROUTED RUN FAIL: Verilator could not build the netlist (see $work/build.log)"
  exit 1
fi
build_seconds=$((SECONDS - start))

# Workload
# Flops and memories start from random values, as on silicon.
start=$SECONDS
timeout 600 "$work/obj/laiwu_gemv_tb" +test=workload +period_ns="$period_ns" \
  +verilator+rand+reset+2 +verilator+seed+"$seed" > "$work/workload.log" 2>&1
run_status=$?
run_seconds=$((SECONDS - start))
grep -E '^(FIGURE|workload:|BENCH|MISMATCH)' "$work/workload.log" | head -40
echo "build ${build_seconds} s, workload ${run_seconds} s"

chunk_cycles=$(awk '$1 == "FIGURE" && $2 == "chunk_cycles" { print $3 }' "$work/workload.log" | tail -1)
lanes=$(awk '$1 == "FIGURE" && $2 == "lanes" { print $3 }' "$work/workload.log" | tail -1)
if [ $run_status -ne 0 ]; then
  echo "ROUTED RUN FAIL: the simulation ended with status $run_status"
  exit 1
fi
if [ -z "$chunk_cycles" ] || [ -z "$lanes" ] || [ "$lanes" -le 0 ]; then
  echo "ROUTED RUN FAIL: the workload printed no chunk_cycles or lanes figure"
  exit 1
fi

# Chunk bound of the specification: 600 + 44,800 / lanes cycles
verdict=$(awk -v cycles="$chunk_cycles" -v lanes="$lanes" 'BEGIN {
  bound = 600 + 44800 / lanes
  printf "chunk_cycles %d against a bound of %.1f at %d lanes, margin %.1f cycles\n", cycles, bound, lanes, bound - cycles
  exit (cycles > bound)
}')
over=$?
echo "$verdict"
if [ $over -ne 0 ]; then
  echo "ROUTED RUN FAIL: chunk_cycles is over the bound"
  exit 1
fi
if ! grep -q '^BENCH PASS' "$work/workload.log" || grep -q 'BENCH FAIL' "$work/workload.log"; then
  echo "ROUTED RUN FAIL: the workload's results are wrong, so its figure does not count"
  exit 1
fi
echo "ROUTED RUN PASS"
