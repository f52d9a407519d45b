#!/bin/bash
# Hand-off views of the final database and their read-back
# Usage: scripts/handoff.sh [RESULTS [FOLDER [cases]]]

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
results=$(realpath -m "${1:-build/flow/results/asap7/laiwu_gemv/base}")
out=$(realpath -m "${2:-build/handoff}")
steps=${3:-all}
work=$out/work
flow_home=${FLOW_HOME:-/opt/orfs/flow}
jobs=${HANDOFF_JOBS:-4}
session_limit=1800
top=laiwu_gemv
corners="SS TT FF"
modes="func shift"
start=$(date +%s)

# The slow corners carry the latest clock to output, for setup at the top,
# and the fast corner the earliest, for hold
declare -A edge=([SS]=late [TT]=late [FF]=early)

mkdir -p "$work"
summary=$out/summary.txt

fail() {
  echo "FAIL  $*" | tee -a "$summary"
  exit 1
}

# Platform files and settings, as the flow sets them
flow_setting() {
  make -s -C "$flow_home" DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$work/flow" "print-$1" \
    | sed -n "s/^$1: //p"
}
declare -A libs
libs[SS]=$(flow_setting SLOW_LIB_FILES)
libs[FF]=$(flow_setting FAST_LIB_FILES)
libs[TT]="$(flow_setting TC_NLDM_LIB_FILES) $(flow_setting ADDITIONAL_LIBS)"
rcx_rules=$(flow_setting RCX_RULES)
set_rc=$(flow_setting SET_RC_TCL)
tech_lef=$(flow_setting TECH_LEF)
top_signal_layer=$(flow_setting MAX_ROUTING_LAYER)
for setting in rcx_rules set_rc tech_lef top_signal_layer; do
  [ -n "${!setting}" ] || fail "the flow gives no $setting"
done
for corner in $corners; do
  [ -n "$(echo ${libs[$corner]})" ] || fail "the flow gives no Liberty for $corner"
done

# One tool session, whose exit code lands in NAME.status
session() {
  local name=$1 tool=$2 script=$3
  shift 3
  ( export "$@"
    case $tool in
      openroad) timeout $session_limit openroad -exit -no_init -no_splash -threads 1 "scripts/$script" ;;
      sta) timeout $session_limit sta -no_init -no_splash -exit "scripts/$script" ;;
      python) timeout $session_limit python3 "scripts/$script" ;;
    esac > "$work/$name.log" 2>&1
    echo $? > "$work/$name.status" )
}

# Up to $jobs sessions side by side, each given as one quoted line
run_all() {
  local line
  for line in "$@"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    eval "session $line" &
  done
  wait
}

status_of() {
  cat "$work/$1.status" 2>/dev/null || echo missing
}

# Sessions that must have passed, each reported with its own lines
report() {
  local name status failed=0
  for name in "$@"; do
    status=$(status_of "$name")
    grep -E '^(PASS|FAIL)  ' "$work/$name.log" >> "$summary"
    if [ "$status" != 0 ]; then
      grep -qE '^FAIL  ' "$work/$name.log" || echo "FAIL  $name stopped with exit $status (see $work/$name.log)" >> "$summary"
      failed=1
    fi
  done
  return $failed
}

views() {
  rm -f "$out"/$top.* "$out"/${top}_* "$out"/port_timing.txt "$work"/*.log "$work"/*.status "$summary"
  for file in 6_final.odb 6_final.gds 6_final.v; do
    [ -s "$results/$file" ] || fail "$results/$file is missing"
  done
  db=$results/6_final.odb

  # GDS as signed off, and the final netlist
  cp "$results/6_final.gds" "$out/$top.gds"
  cp "$results/6_final.v" "$out/$top.v"

  # LEF, supply netlist, and each corner's parasitics, timer's model and
  # port timing
  local runs=("views openroad handoff_views.tcl HANDOFF_DB=$db HANDOFF_OUT=$out HANDOFF_TOP_SIGNAL_LAYER=$top_signal_layer")
  for corner in $corners; do
    runs+=("$corner openroad handoff_corner.tcl HANDOFF_DB=$db HANDOFF_LIBS='${libs[$corner]}' HANDOFF_CORNER=$corner \
      HANDOFF_RULES=$rcx_rules HANDOFF_SET_RC=$set_rc HANDOFF_SDC=constraints/${top}_func.sdc HANDOFF_OUT=$out HANDOFF_WORK=$work")
  done
  run_all "${runs[@]}"
  report views $corners || fail "views or parasitics missing (see $work)"

  # SDC of each mode, and the Liberty of each corner
  local area
  area=$(awk '$1 == "SIZE" { print $2 * $4 }' "$out/$top.lef")
  runs=()
  for mode in $modes; do
    local spefs=""
    for corner in $corners; do
      spefs+=" HANDOFF_LIBS_$corner='${libs[$corner]}' HANDOFF_SPEF_$corner=$out/${top}_$corner.spef"
    done
    runs+=("sdc_$mode openroad handoff_sdc.tcl HANDOFF_DB=$db HANDOFF_CORNERS='$corners' $spefs \
      HANDOFF_SDC=constraints/${top}_$mode.sdc HANDOFF_OUT_SDC=$out/${top}_$mode.sdc")
  done
  for corner in $corners; do
    ( python3 scripts/handoff_liberty.py --raw "$work/${top}_$corner.raw.lib" --ports "$work/flat_$corner.tsv" \
        --sdc "$work/ports_$corner.sdc" --sram "$work/sram_ports_$corner.txt" --corner $corner --edge "${edge[$corner]}" \
        --area "$area" --out "$out/${top}_$corner.lib" > "$work/liberty_$corner.log" 2>&1
      echo $? > "$work/liberty_$corner.status" )
  done
  run_all "${runs[@]}"
  report sdc_func sdc_shift $(for corner in $corners; do echo liberty_$corner; done) || fail "SDC or Liberty not written (see $work)"
}

checks() {
  local runs=(
    "check_lef openroad handoff_check_lef.tcl HANDOFF_TECH_LEF=$tech_lef HANDOFF_LEF=$out/$top.lef \
      HANDOFF_DB=$results/6_final.odb HANDOFF_TOP_SIGNAL_LAYER=$top_signal_layer"
    "check_netlist openroad handoff_check_netlist.tcl HANDOFF_TECH_LEF=$tech_lef HANDOFF_LEF=$out/$top.lef \
      HANDOFF_NETLIST=$out/$top.v HANDOFF_PG_NETLIST=$out/$top.pg.v")
  for corner in $corners; do
    local common="HANDOFF_NETLIST=$out/$top.v HANDOFF_PORT_SDC=$work/ports_$corner.sdc \
      HANDOFF_FLAT=$work/flat_$corner.tsv HANDOFF_EDGE=${edge[$corner]} HANDOFF_WORK=$work \
      HANDOFF_HEAVY_SDC=$work/heavy_$corner.sdc HANDOFF_HEAVY_FLAT=$work/flat_heavy_$corner.tsv"
    runs+=("check_liberty_$corner sta handoff_check_liberty.tcl HANDOFF_LIB=$out/${top}_$corner.lib HANDOFF_TAG=$corner $common")
    runs+=("record_$corner sta handoff_check_liberty.tcl HANDOFF_LIB=$work/${top}_$corner.raw.lib HANDOFF_TAG=${corner}_raw \
      HANDOFF_JUDGE=0 $common")
  done
  for mode in $modes; do
    runs+=("check_sdc_$mode sta handoff_check_sdc.tcl HANDOFF_SDC=$out/${top}_$mode.sdc HANDOFF_NETLIST=$out/$top.v \
      HANDOFF_LIBS='${libs[SS]}'")
  done
  run_all "${runs[@]}"

  # The comparison table
  {
    echo "Port timing of the hand-off Liberty models against the routed block"
    echo
    echo "Written by scripts/handoff.sh. Each figure is the largest difference in ps"
    echo "between a model and the block over the timed ports of an interface, at"
    echo "the specification's output load. The models carry the latest clock to"
    echo "output at SS and TT and the earliest at FF, and only that one is judged"
    echo "(tolerance 1 ps). Listed as they stand: the other clock-to-output edge,"
    echo "the carried one at four times the load, and write_timing_model's own"
    echo "model before its arcs are taken from the block."
    echo
    printf "%-6s  %-9s  %5s  %7s  %7s  %7s  %7s  %7s  %7s  %s\n" \
      corner interface ports setup hold carried other "4x load" "timer's" result
    for corner in $corners; do
      join -t $'\t' <(sort "$work/summary_$corner.tsv") <(sort "$work/summary_${corner}_raw.tsv") \
        | awk -F'\t' -v corner=$corner -v edge=${edge[$corner]} -v order="index_ act_ outlier_ result_ reg_ scan_ other" '
          function largest(a, b) { if (a == "-") return b; if (b == "-") return a; return (a + 0 > b + 0) ? a : b }
          {
            carried = edge == "late" ? $5 : $6; other = edge == "late" ? $6 : $5
            raw = largest(largest($9, $10), edge == "late" ? $11 : $12)
            judged = largest(largest($3, $4), carried)
            result = (judged == "-" || judged + 0 <= 1.0) ? "pass" : "FAIL"
            row[$1] = sprintf("%-6s  %-9s  %5s  %7s  %7s  %7s  %7s  %7s  %7s  %s", corner, $1, $2, $3, $4, carried, other, $7, raw, result)
          }
          END { n = split(order, names, " "); for (i = 1; i <= n; i++) if (names[i] in row) print row[names[i]] }'
    done
  } > "$out/port_timing.txt"

  local names="check_lef check_netlist"
  for corner in $corners; do
    names+=" check_liberty_$corner"
  done
  for mode in $modes; do
    names+=" check_sdc_$mode"
  done
  report $names
}

# Each check must refuse a view spoilt by its case in tests/cases
cases() {
  local case_dir=$work/cases
  rm -rf "$case_dir"
  mkdir -p "$case_dir"
  sed -f tests/cases/handoff_lef_pin_removed.sed "$out/$top.lef" > "$case_dir/$top.lef"
  sed -f tests/cases/handoff_netlist_direction.sed "$out/$top.v" > "$case_dir/$top.v"
  sed -f tests/cases/handoff_liberty_pin_removed.sed "$out/${top}_SS.lib" > "$case_dir/${top}_SS_pin.lib"
  awk -f tests/cases/handoff_liberty_arc_shifted.awk "$out/${top}_SS.lib" > "$case_dir/${top}_SS_arc.lib"
  sed -f tests/cases/handoff_sdc_unknown_pin.sed "$out/${top}_func.sdc" > "$case_dir/${top}_func.sdc"
  local common="HANDOFF_NETLIST=$out/$top.v HANDOFF_PORT_SDC=$work/ports_SS.sdc HANDOFF_FLAT=$work/flat_SS.tsv \
    HANDOFF_EDGE=${edge[SS]} HANDOFF_WORK=$case_dir"
  run_all \
    "case_lef openroad handoff_check_lef.tcl HANDOFF_TECH_LEF=$tech_lef HANDOFF_LEF=$case_dir/$top.lef \
      HANDOFF_DB=$results/6_final.odb HANDOFF_TOP_SIGNAL_LAYER=$top_signal_layer" \
    "case_netlist openroad handoff_check_netlist.tcl HANDOFF_TECH_LEF=$tech_lef HANDOFF_LEF=$out/$top.lef \
      HANDOFF_NETLIST=$case_dir/$top.v HANDOFF_PG_NETLIST=$out/$top.pg.v" \
    "case_liberty_pin sta handoff_check_liberty.tcl HANDOFF_LIB=$case_dir/${top}_SS_pin.lib HANDOFF_TAG=pin $common" \
    "case_liberty_arc sta handoff_check_liberty.tcl HANDOFF_LIB=$case_dir/${top}_SS_arc.lib HANDOFF_TAG=arc $common" \
    "case_sdc sta handoff_check_sdc.tcl HANDOFF_SDC=$case_dir/${top}_func.sdc HANDOFF_NETLIST=$out/$top.v \
      HANDOFF_LIBS='${libs[SS]}'"

  local failed=0
  expect_failure() {
    local name=$1 pattern=$2 status
    status=$(status_of "$name")
    if [ "$status" = 0 ] || ! grep -qE "$pattern" "$work/$name.log"; then
      echo "FAIL  $name was not refused as it should be (exit $status, see $work/$name.log)"
      failed=1
    else
      echo "PASS  $name refused: $(grep -m1 -E "$pattern" "$work/$name.log" | sed 's/^FAIL  //')"
    fi
  }
  {
    expect_failure case_lef '^FAIL  .* has no pin result_tdata\[5\]$'
    expect_failure case_netlist '^FAIL  reg_ack is input in '
    expect_failure case_liberty_pin '^FAIL  .* has no pin reg_ack$'
    expect_failure case_liberty_arc '^FAIL  index_tdata\[7\]: setup '
    expect_failure case_sdc '^FAIL  .*(warnings|stops)'
  } >> "$summary"
  return $failed
}

failed=0
case $steps in
  all)
    views
    checks || failed=1
    cases || failed=1
    ;;
  cases)
    rm -f "$summary"
    cases || failed=1
    ;;
  *)
    fail "unknown step $steps (all or cases)"
    ;;
esac

echo "== run time $(( $(date +%s) - start )) s" >> "$summary"
[ -s "$out/port_timing.txt" ] && cat "$out/port_timing.txt"
cat "$summary"
exit $failed
