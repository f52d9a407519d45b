#!/bin/bash
# Power and supply current in func mode at SS, TT and FF, from the sustained workload
# Usage: scripts/power_corners.sh [--saif FILE] [--corners "SS TT FF"] RESULTS HANDOFF OUT

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
saif_given=""
corners="SS TT FF"
while [ $# -gt 0 ]; do
  case $1 in
    --saif) saif_given=$(realpath -m "$2"); shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    *) break ;;
  esac
done
if [ $# -ne 3 ]; then
  echo "usage: scripts/power_corners.sh [--saif FILE] [--corners \"SS TT FF\"] RESULTS HANDOFF OUT"
  echo "POWER CORNERS FAIL no results, hand-off or output folder given"
  exit 1
fi
results=$(realpath -m "$1")
handoff=$(realpath -m "$2")
out=$(realpath -m "$3")
work=$out/work
flow_home=${FLOW_HOME:-/opt/orfs/flow}
top=laiwu_gemv
scope=laiwu_gemv_tb/dut
sdc=constraints/${top}_func.sdc
table=$out/power_corners.txt
rm -rf "$work" "$table"
mkdir -p "$work"

fail() {
  echo "POWER CORNERS FAIL $*" | tee -a "$table"
  exit 1
}

declare -A seconds
start=$(date +%s)
step_start=$start
step_done() {
  seconds[$1]=$(( $(date +%s) - step_start ))
  step_start=$(date +%s)
}

for tool in verilator sta python3 make; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
netlist=$results/6_final.v
for file in "$netlist" "$sdc" design.json signoff/$top.toml signoff/$top.limits.toml tb/laiwu_gemv_tb.sv; do
  [ -s "$file" ] || fail "$file is missing"
done
for corner in $corners; do
  [ -s "$handoff/${top}_$corner.spef" ] || fail "$handoff/${top}_$corner.spef is missing (make handoff writes it)"
done

# Platform files, as the flow sets them
flow_setting() {
  make -s -C "$flow_home" DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$work/flow" "print-$1" \
    | sed -n "s/^$1: //p"
}
declare -A libs
libs[SS]=$(flow_setting SLOW_LIB_FILES)
libs[FF]=$(flow_setting FAST_LIB_FILES)
libs[TT]="$(flow_setting TC_NLDM_LIB_FILES) $(flow_setting ADDITIONAL_LIBS)"
for corner in $corners; do
  [ -n "${libs[$corner]:-}" ] || fail "the flow gives no Liberty for $corner"
done

# Supply of each corner
# Every standard-cell library of a corner must give the same nom_voltage.
# The SRAMs have a typical view only, which every corner reads.
declare -A volts
sram_volts=""
for corner in $corners; do
  for lib in ${libs[$corner]}; do
    value=$(zcat -f "$lib" | sed -n '/^ *nom_voltage *:/{s/[^0-9.]//g;p;q}')
    [ -n "$value" ] || fail "$lib gives no nom_voltage"
    case $(basename "$lib") in
      asap7sc7p5t_*)
        if [ -z "${volts[$corner]:-}" ]; then
          volts[$corner]=$value
        elif [ "${volts[$corner]}" != "$value" ]; then
          fail "$corner libraries disagree on nom_voltage (${volts[$corner]} and $value in $lib)"
        fi ;;
      *)
        sram_volts=$value ;;
    esac
  done
  [ -n "${volts[$corner]:-}" ] || fail "no standard-cell library at $corner"
done

# Limits and settings
clock_port=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["port"])')
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
macro_mw=$(python3 -c '
import tomllib
for name, value in tomllib.load(open("signoff/laiwu_gemv.limits.toml", "rb"))["power"]["macro_mw"].items():
    print(name, value)' | tr '\n' ' ')
[ -n "$clock_port" ] && [ -n "$period_ns" ] && [ -n "$macro_mw" ] || fail "design.json or the limits give no clock or SRAM power"

# Bumps of each rail: the feed points of one bump lie on neighbouring straps
# at the same height, so a gap wider than the strap pitch starts the next bump
bumps=$(python3 -c '
import contextlib, io, sys, tomllib
sys.path.insert(0, "scripts")
with contextlib.redirect_stdout(io.StringIO()):
    import bump_sources
sources = tomllib.load(open("signoff/laiwu_gemv.toml", "rb"))["power"]["sources"]
for rail, points in sources.items():
    count = 0
    last = None
    for layer, x, y in sorted(points, key=lambda point: (point[2], point[1])):
        if last is None or y != last[1] or x - last[0] > bump_sources.STRAP_PITCH + 0.01:
            count += 1
        last = (x, y)
    print(rail, count, len(points))')
[ -n "$bumps" ] || fail "signoff/$top.toml gives no [power] sources"
step_done settings

# Activity
# The bench has no dump control of its own. A module bound into it opens the
# SAIF when the bench writes START (job_running rises) and ends the run at
# the last result beat (job_running falls), by which time every result beat
# has been compared. Verilator ignores $dumpoff, hence the $finish.
window_note=""
if [ -n "$saif_given" ]; then
  [ -s "$saif_given" ] || fail "$saif_given is missing"
  saif=$saif_given
  window_note="read from $saif_given"
else
  cells=$flow_home/platforms/asap7/verilog/stdcell
  kit=("$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$cells/empty.v")
  for file in "${kit[@]}" tb/cells/ICGx1_ASAP7_75t_L.v; do
    [ -f "$file" ] || fail "$file is missing"
  done

  # Simulation copy, with LVT and SLVT cells renamed to the RVT models as in
  # scripts/routed_run.sh
  sed -E '/^ *ICG/! s/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' "$netlist" > "$work/netlist.v"
  cat > "$work/power_window.sv" <<EOF
// Written by scripts/power_corners.sh
module power_window;
  timeunit 1ps;
  timeprecision 1ps;

  initial begin
    @(posedge laiwu_gemv_tb.job_running);
    \$display("POWER WINDOW start %0d ps", \$time);
    \$dumpfile("$work/workload.saif");
    \$dumpvars(0, laiwu_gemv_tb.dut);
    @(negedge laiwu_gemv_tb.job_running);
    \$display("POWER WINDOW end %0d ps, %0d mismatches", \$time, laiwu_gemv_tb.error_count);
    \$finish;
  end
endmodule

bind laiwu_gemv_tb power_window power_window();
EOF

  # Build
  # With tracing on, Verilator 5.046 stops with an internal error in
  # V3Localize on this bench and netlist. Turning off its gate optimization
  # avoids it.
  if ! verilator --binary --timing -j 4 -fno-gate --trace-saif --trace-underscore \
      -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
      --timescale 1ns/1ps --x-assign unique --x-initial unique \
      --top-module laiwu_gemv_tb --Mdir "$work/obj" -o laiwu_gemv_tb \
      tb/laiwu_gemv_tb.sv "$work/power_window.sv" "$work/netlist.v" tb/cells/*.v rtl/models/*.v \
      "${kit[@]}" > "$work/build.log" 2>&1; then
    grep -m 10 '%Error' "$work/build.log"
    fail "Verilator could not build the netlist (see $work/build.log)"
  fi
  step_done build

  # Workload from a random start state, at the SDC's period
  timeout 900 "$work/obj/laiwu_gemv_tb" +test=workload +period_ns="$period_ns" \
    +verilator+rand+reset+2 +verilator+seed+1 > "$work/workload.log" 2>&1
  status=$?
  step_done simulation
  grep -E '^(POWER WINDOW|MISMATCH|BENCH)' "$work/workload.log" | head -20
  [ $status -eq 0 ] || fail "the simulation ended with status $status (see $work/workload.log)"
  grep -q '^MISMATCH' "$work/workload.log" && fail "the workload's results are wrong (see $work/workload.log)"
  window_start=$(awk '/^POWER WINDOW start/ { print $4 }' "$work/workload.log")
  window_end=$(awk '/^POWER WINDOW end/ { print $4 }' "$work/workload.log")
  mismatches=$(awk '/^POWER WINDOW end/ { print $6 }' "$work/workload.log")
  [ -n "$window_start" ] && [ -n "$window_end" ] || fail "the workload never started or never ended (see $work/workload.log)"
  [ "$mismatches" = 0 ] || fail "the bench counted $mismatches mismatches by the last result beat"
  grep -qx '(TIMESCALE 1ps)' "$work/workload.saif" || fail "$work/workload.saif is not in ps"

  # Window
  # Verilator's SAIF counts time from zero and takes every bit as low until
  # the dump opens, so the window's start comes off DURATION and T0.
  saif=$work/window.saif
  awk -v start="$window_start" '
    /^\(DURATION [0-9]+\)$/ {
      value = substr($2, 1, length($2) - 1) + 0
      printf "(DURATION %d)\n", value - start
      durations++
      next
    }
    /\(T0 [0-9]+\)/ {
      match($0, /\(T0 [0-9]+\)/)
      value = substr($0, RSTART + 4, RLENGTH - 5) + 0
      if (value < start) {
        print "T0 shorter than the time before the window: " $0 > "/dev/stderr"
        exit 1
      }
      $0 = substr($0, 1, RSTART - 1) "(T0 " (value - start) ")" substr($0, RSTART + RLENGTH)
    }
    { print }
    END { if (durations != 1) exit 1 }' "$work/workload.saif" > "$saif" \
    || fail "$work/workload.saif could not be cut to the window"
  window_note=$(awk -v start="$window_start" -v end="$window_end" -v period="$period_ns" 'BEGIN {
    printf "from START written at %.3f ns to the last result beat at %.3f ns (%.3f us, %d periods of %s ns)", \
      start / 1000, end / 1000, (end - start) / 1e6, (end - start) / 1000 / period, period }')
fi
step_done window

# One timer session for each corner, side by side, one thread each
# Sign-off asks the same share of pins with activity from the workload.
annotation_min=95
for corner in $corners; do
  ( export POWER_CORNER=$corner POWER_LIBS="${libs[$corner]}" POWER_NETLIST="$netlist" \
      POWER_SPEF="$handoff/${top}_$corner.spef" POWER_SDC="$sdc" POWER_SAIF="$saif" POWER_SCOPE=$scope \
      POWER_CLOCK="$clock_port" POWER_SUPPLY="${volts[$corner]}" POWER_MACRO_MW="$macro_mw" POWER_ANNOTATION_MIN=$annotation_min POWER_OUT="$work"
    timeout 900 sta -no_init -no_splash -exit scripts/power_corner.tcl > "$work/$corner.log" 2>&1
    echo $? > "$work/$corner.status" ) &
done
wait
step_done corners

failures=""
for corner in $corners; do
  grep -E '^(PASS|FAIL)  ' "$work/$corner.log"
  status=$(cat "$work/$corner.status" 2>/dev/null || echo missing)
  if [ "$status" != 0 ] || [ ! -s "$work/figures_$corner.tsv" ]; then
    reason=$(grep -m1 -E '^FAIL  ' "$work/$corner.log" | sed 's/^FAIL  //')
    failures+="$corner: ${reason:-stopped with exit $status (see $work/$corner.log)}. "
  fi
done
[ -z "$failures" ] || fail "$failures"

# The table
for corner in $corners; do
  echo "${volts[$corner]}" > "$work/supply_$corner.txt"
done
runtime=""
for step in settings build simulation window corners; do
  [ -n "${seconds[$step]:-}" ] && runtime+="$step ${seconds[$step]} s, "
done
runtime+="in all $(( $(date +%s) - start )) s"
python3 - "$work" "$corners" "$bumps" "$sram_volts" "$netlist" "$window_note" "$runtime" > "$table" <<'EOF' || fail "the table could not be written (see $table)"
import sys
import textwrap

work, corners, bumps, sram_volts, netlist, window, runtime = sys.argv[1:]
corners = corners.split()
figures = {}
for corner in corners:
    with open(f"{work}/figures_{corner}.tsv") as file:
        figures[corner] = dict(line.rstrip("\n").split("\t", 1) for line in file if not line.startswith("#"))
    with open(f"{work}/supply_{corner}.txt") as file:
        figures[corner]["supply_v"] = file.read().strip()

def value(corner, key):
    return float(figures[corner][key])

rows = [
    ("SRAM macros, Liberty", lambda c: value(c, "macro_liberty_mw")),
    ("SRAM read data nets", lambda c: value(c, "macro_output_mw")),
    ("SRAM macros, added", lambda c: value(c, "macro_added_mw")),
    ("SRAM macros", lambda c: value(c, "macro_liberty_mw") + value(c, "macro_output_mw") + value(c, "macro_added_mw")),
    ("clock network", lambda c: value(c, "clock_mw")),
    ("registers", lambda c: value(c, "register_mw")),
    ("logic", lambda c: value(c, "logic_mw")),
    ("total", lambda c: value(c, "total_mw")),
    ("leakage (in the total)", lambda c: value(c, "leakage_mw")),
]
current = {c: value(c, "total_mw") / float(figures[c]["supply_v"]) for c in corners}
for corner in corners:
    if value(corner, "pad_mw") != 0.0:
        raise SystemExit(f"{corner} reports {figures[corner]['pad_mw']} mW in pads, which the block has none of")

width = 26
border = "=" * width + "  " + "  ".join(["=" * 9] * len(corners))

def paragraph(text):
    print(textwrap.fill(text, 76, break_long_words=False, break_on_hyphens=False))
    print()

print("Power in func mode, sustained workload (mW)")
print()
paragraph(f"Written by scripts/power_corners.sh from the routed netlist {netlist}, with the "
          f"hand-off parasitics of each corner and the activity of the sustained workload {window}.")
print(border)
print(f"{'Group':<{width}}  " + "  ".join(f"{c:>9}" for c in corners))
print(border)
for name, figure in rows:
    print(f"{name:<{width}}  " + "  ".join(f"{figure(c):9.2f}" for c in corners))
print(f"{'supply (V)':<{width}}  " + "  ".join(f"{float(figures[c]['supply_v']):9.2f}" for c in corners))
print(f"{'current per rail (mA)':<{width}}  " + "  ".join(f"{current[c]:9.1f}" for c in corners))
print(border)
print()
worst = max(corners, key=lambda c: current[c])
paragraph(f"The largest current is at {worst}, {current[worst]:.1f} mA on each rail. "
          "Each bump's share of it:")
for line in bumps.splitlines():
    rail, count, points = line.split()
    print(f"  {rail}: {current[worst] / int(count):.2f} mA for each of {count} bumps "
          f"({points} feed points in the sign-off configuration)")
print()
paragraph(f"The SRAM macros ({figures[corners[0]]['macros']}) have a typical Liberty view only "
          f"({sram_volts} V), which every corner reads, so their power and every figure at SS and FF "
          "are estimates. On top of their Liberty power, each SRAM gets the power that the "
          "specification's Memories table gives for IR analysis, as sign-off's IR analysis does "
          "(SRAM macros, added). The current is the total power over the corner's supply.")
f = figures[corners[0]]
paragraph(f"The timer propagates activity from the ports and the registers only, so it leaves the "
          f"{f['macro_outputs']} SRAM outputs and the {f['logic_outputs']} buffers that only they feed "
          "without activity. The switching power of their nets is added from their toggle counts "
          "in the activity file at each corner's supply (SRAM read data nets, and "
          f"{value(corners[0], 'logic_added_mw'):.3f} mW in logic at {corners[0]}). The internal "
          "power of the inputs that these nets drive is left out.")
for corner in corners:
    f = figures[corner]
    print(f"{corner}: activity on {f['pins_annotated']} of {f['pins']} pins "
          f"({100.0 * int(f['pins_annotated']) / int(f['pins']):.2f}%), {f['clock_pins_annotated']} of "
          f"{f['clock_pins']} register clock pins, {float(f['clock_period_ns']):.4f} ns clock period")
print()
print(f"Run time: {runtime}.")
print()
print(f"POWER CORNERS PASS worst {worst} {current[worst]:.1f} mA per rail, "
      + ", ".join(f"{c} {value(c, 'total_mw'):.1f} mW" for c in corners))
EOF
cat "$table"
