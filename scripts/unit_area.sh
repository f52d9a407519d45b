#!/bin/bash
# Cells and area of laiwu_gemv by unit
# Usage: scripts/unit_area.sh [FLAT_NETLIST [WORK_DIR]]
set -eu
cd "$(dirname "$0")/.."
flat=${1:-build/flow/results/asap7/laiwu_gemv/base/1_2_yosys.v}
work=$(realpath -m "${2:-build/unit_area}")
test -s "$flat" || { echo "unit_area: no flat netlist $flat"; exit 1; }
mkdir -p "$work"

# Hierarchical synthesis with the flow's configuration. A minimum keep size
# of 0 keeps every module, clock gate and SRAM wrappers included.
make -f flow/flow.mk flow-synth FLOW_WORK="$work/flow" SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 > "$work/synth.log" 2>&1 \
  || { tail -20 "$work/synth.log"; exit 1; }
netlist=$work/flow/results/asap7/laiwu_gemv/base/1_2_yosys.v

libs=$(make -s -C /opt/orfs/flow DESIGN_CONFIG="$PWD/flow/config.mk" WORK_HOME="$work/flow" print-LIB_FILES | sed -n 's/^LIB_FILES: *//p')
test -n "$libs" || { echo "unit_area: the flow gives no LIB_FILES"; exit 1; }

{
  for lib in $libs; do
    echo "read_liberty -lib -ignore_miss_func $lib"
  done
  echo "read_verilog $netlist"
  echo "hierarchy -top laiwu_gemv"
  echo "tee -q -o $work/stat.json stat -json $(for lib in $libs; do printf -- '-liberty %s ' "$lib"; done)"
} > "$work/stat.ys"
yosys -q -s "$work/stat.ys" > "$work/stat.log" 2>&1 || { tail -20 "$work/stat.log"; exit 1; }

# Unit table
# shellcheck disable=SC2086
python3 scripts/unit_area.py "$work/stat.json" "$flat" $libs | tee "$work/unit_area.rst"
