#!/bin/bash
# Scan shift simulation through every chain of a laiwu_gemv netlist
#   scripts/scan_shift.sh [--edit RECIPE] [--plusargs FILE] [--seed N] NETLIST
set -u
cd "$(dirname "$0")/.."

edit=""
extra=""
seed=1
while [ $# -gt 1 ]; do
  case "$1" in
    --edit) edit=$2; shift 2 ;;
    --plusargs) extra=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    *) break ;;
  esac
done
if [ $# -ne 1 ]; then
  echo "usage: scripts/scan_shift.sh [--edit RECIPE] [--plusargs FILE] [--seed N] NETLIST"
  echo "SCAN SHIFT FAIL: no netlist given"
  exit 1
fi
netlist=$1
work=${SCAN_SHIFT_DIR:-build/gatesim/scan_shift}
cells=/opt/orfs/flow/platforms/asap7/verilog/stdcell
# The kit's sequential cells are left out: scan flops and clock gates take
# the project's own models in tb/cells.
kit=("$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$cells/empty.v")
mkdir -p "$work"

for tool in verilator python3; do
  if ! command -v $tool > /dev/null; then
    echo "SCAN SHIFT FAIL: $tool is not installed"
    exit 1
  fi
done
for file in "$netlist" "$edit" "$extra" "${kit[@]}" tb/cells/ICGx1_ASAP7_75t_L.v; do
  if [ -n "$file" ] && [ ! -f "$file" ]; then
    echo "SCAN SHIFT FAIL: $file is missing"
    exit 1
  fi
done

# Chains from the netlist
# Lengths, polarity and clocks are counted on the netlist as given. An edit
# recipe then breaks links in a copy, which is what gets simulated.
status=0
simulated=$netlist
trace_options=(--plusargs "$work/chains.args")
if [ -n "$edit" ]; then
  simulated=$work/edited.v
  trace_options+=(--edit "$edit" --copy "$simulated")
fi
python3 scripts/scan_shift_chains.py "$netlist" "${trace_options[@]}" | tee "$work/chains.log"
if [ "${PIPESTATUS[0]}" -ne 0 ]; then
  status=1
fi
if [ ! -s "$work/chains.args" ] || { [ -n "$edit" ] && [ ! -s "$simulated" ]; }; then
  echo "SCAN SHIFT FAIL: the chains could not be read from $netlist"
  exit 1
fi

# Simulation copy
# The kit's Verilog names its cells after the RVT library only. LVT and SLVT
# cells have the same function, so they are renamed to it. Clock gates keep
# their names for the project's own model.
sed -E '/^ *ICG/! s/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' "$simulated" > "$work/netlist.v"

# Build
start=$SECONDS
if ! verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
    --timescale 1ns/1ps --top-module scan_shift_tb --Mdir "$work/obj" -o scan_shift_tb \
    tb/scan_shift_tb.sv "$work/netlist.v" tb/cells/*.v rtl/models/*.v \
    "${kit[@]}" > "$work/build.log" 2>&1; then
  grep -m 20 '%Error' "$work/build.log"
  echo "SCAN SHIFT FAIL: Verilator could not build the netlist (see $work/build.log)"
  exit 1
fi
build_seconds=$((SECONDS - start))

# Shift
# A plusargs file adds bench settings, one or more a line, after '#' comments.
case_args=()
if [ -n "$extra" ]; then
  read -r -a case_args <<< "$(sed 's/#.*//' "$extra" | tr '\n' ' ')"
  echo "bench settings from $extra: ${case_args[*]}"
fi
start=$SECONDS
timeout 600 "$work/obj/scan_shift_tb" $(cat "$work/chains.args") +seed="$seed" "${case_args[@]}" > "$work/shift.log" 2>&1
run_status=$?
run_seconds=$((SECONDS - start))
grep -E '^(chain|scan_en|scan shift|SCAN SHIFT)' "$work/shift.log"
echo "build ${build_seconds} s, shift ${run_seconds} s"

if [ $run_status -ne 0 ]; then
  echo "SCAN SHIFT FAIL: the simulation ended with status $run_status"
  exit 1
fi
if ! grep -q '^SCAN SHIFT PASS' "$work/shift.log" || grep -q 'FAIL' "$work/shift.log"; then
  exit 1
fi
exit $status
