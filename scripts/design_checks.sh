#!/bin/bash
# Clock tree, Vt and utilization checks
# Usage: scripts/design_checks.sh [DATABASE [FOLDER]]

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
database=$(realpath -m "${1:-build/flow/results/asap7/laiwu_gemv/base/6_final.odb}")
folder=$(realpath -m "${2:-build/clockcheck}")
parasitics=${DESIGN_CHECKS_PARASITICS:-extract}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
jobs=3
session_limit=1800

mkdir -p "$folder"
rm -f "$folder"/*.log "$folder"/*.status "$folder"/summary.txt "$folder"/laiwu_gemv.spef
start=$(date +%s)

fail() {
  echo "FAIL  $*" | tee -a "$folder/summary.txt"
  exit 1
}

[ -r "$database" ] || fail "$database can't be read"

# Platform files, as the flow sets them
flow_setting() {
  make -s -C "$flow_home" DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$folder/flow" "print-$1" \
    | sed -n "s/^$1: //p"
}
slow_libs=$(flow_setting SLOW_LIB_FILES)
fast_libs=$(flow_setting FAST_LIB_FILES)
typical_libs="$(flow_setting TC_NLDM_LIB_FILES) $(flow_setting ADDITIONAL_LIBS)"
rcx_rules=$(flow_setting RCX_RULES)
set_rc=$(flow_setting SET_RC_TCL)
for setting in slow_libs fast_libs typical_libs rcx_rules set_rc; do
  [ -n "$(echo ${!setting})" ] || fail "the flow gives no $setting"
done
export CLOCK_DB=$database CLOCK_RCX_RULES=$rcx_rules CLOCK_SET_RC=$set_rc

# One openroad session, whose exit code lands in NAME.status
session() {
  local name=$1 script=$2
  shift 2
  ( export "$@"
    timeout $session_limit openroad -exit -no_init -no_splash -threads 1 "scripts/$script" \
      > "$folder/$name.log" 2>&1
    echo $? > "$folder/$name.status" )
}

libs_of() {
  case $1 in
    slow) echo "$slow_libs" ;;
    fast) echo "$fast_libs" ;;
    typical) echo "$typical_libs" ;;
  esac
}

# Parasitics
# The first session extracts them and the others read its SPEF. With
# DESIGN_CHECKS_PARASITICS=estimate, a database that has only global routes
# is timed on estimates, or a SPEF can be named there instead.
if [ "$parasitics" = extract ]; then
  session func_typical clock_report.tcl CLOCK_SDC=constraints/laiwu_gemv_func.sdc CLOCK_CORNER=typical \
    CLOCK_LIBS="$typical_libs" CLOCK_PARASITICS=extract CLOCK_SPEF_OUT="$folder/laiwu_gemv.spef"
  [ -s "$folder/laiwu_gemv.spef" ] || fail "no parasitics extracted (see $folder/func_typical.log)"
  spef_source="$folder/laiwu_gemv.spef"
else
  spef_source=$parasitics
fi

# Every mode at every corner, and the cases that must fail
runs=()
for mode in func shift; do
  for corner in slow fast typical; do
    [ -e "$folder/${mode}_$corner.status" ] && continue
    runs+=("${mode}_$corner clock_report.tcl CLOCK_SDC=constraints/laiwu_gemv_$mode.sdc CLOCK_CORNER=$corner CLOCK_PARASITICS=$spef_source")
  done
done
runs+=("cells cell_report.tcl CELL_DB=$database")
runs+=("case_clock_path_transition clock_report.tcl CLOCK_SDC=tests/cases/clock_path_transition_tight.sdc CLOCK_MODE=func CLOCK_CORNER=typical CLOCK_PARASITICS=$spef_source")
runs+=("case_slvt_cap cell_report.tcl CELL_DB=$database CELL_LIMITS=tests/cases/slvt_cap_tight.tcl")

for run in "${runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge $jobs ]; do
    wait -n
  done
  set -f
  set -- $run
  set +f
  corner=$(echo "$run" | sed -n 's/.*CLOCK_CORNER=\([a-z]*\).*/\1/p')
  if [ -n "$corner" ]; then
    session "$@" CLOCK_LIBS="$(libs_of $corner)" &
  else
    session "$@" &
  fi
done
wait

# Results
failed=0
for log in "$folder"/*.log; do
  name=$(basename "$log" .log)
  status=$(cat "$folder/$name.status" 2>/dev/null || echo missing)
  case $name in
    case_*) continue ;;
  esac
  echo "== $name (exit $status)"
  grep -E '^(FIGURE|PASS|FAIL|NOTE) ' "$log"
  if [ "$status" != 0 ]; then
    grep -qE '^FAIL ' "$log" || echo "FAIL  $name stopped with exit $status (see $log)"
    failed=1
  fi
done > "$folder/summary.txt"

# Each case must fail, and for its own reason
expect_failure() {
  local name=$1 pattern=$2
  local status=$(cat "$folder/$name.status" 2>/dev/null || echo missing)
  if [ "$status" = 0 ] || ! grep -qE "$pattern" "$folder/$name.log"; then
    echo "FAIL  $name was not refused as it should be (exit $status, see $folder/$name.log)"
    failed=1
  else
    echo "PASS  $name refused: $(grep -m1 -E "$pattern" "$folder/$name.log" | sed 's/^FAIL  //')"
  fi
}
{
  echo "== cases"
  expect_failure case_clock_path_transition '^FAIL  clk clock-path transition'
  expect_failure case_slvt_cap '^FAIL  SLVT share'
} >> "$folder/summary.txt"

echo "== run time $(( $(date +%s) - start )) s" >> "$folder/summary.txt"
cat "$folder/summary.txt"
exit $failed
