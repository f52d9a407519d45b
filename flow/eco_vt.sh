#!/usr/bin/env bash
# Threshold-voltage ECO in one-corner sessions of flow/eco_vt.tcl:
# the setup step at SS, then hold rounds (cells listed at FF, swapped
# at SS where setup has room) in two phases, the setup step and hold
# phase 0 once more, then a report at SS, FF and TT.
# Every session runs under a time limit; a session that fails or passes it
# fails the ECO.
#
# Usage: flow/eco_vt.sh DB SPEF LOG_DIR MINUTES
# with SLOW_LIBS, FAST_LIBS, TYPICAL_LIBS and FUNC_SDC in the environment.
set -euo pipefail
db=$1 spef=$2 logs=$3 minutes=$4
for name in SLOW_LIBS FAST_LIBS TYPICAL_LIBS FUNC_SDC; do
  if [ -z "${!name:-}" ]; then
    echo "FAIL  $name is not set" >&2
    exit 1
  fi
done
results=$(dirname "$db")
swaps=$results/vt_swaps.txt
candidates=$results/vt_hold_candidates.txt
: > "$swaps"
here=$(cd "$(dirname "$0")" && pwd)

session() {  # step corner log [phase]
  local step=$1 corner=$2 log=$logs/$3.log libs
  case $corner in
    slow) libs=$SLOW_LIBS ;;
    fast) libs=$FAST_LIBS ;;
    typical) libs=$TYPICAL_LIBS ;;
  esac
  if ! ECO_VT_STEP=$step ECO_VT_CORNER=$corner ECO_VT_LIBS="$libs" ECO_VT_DB=$db ECO_VT_SPEF=$spef \
      ECO_VT_SWAPS=$swaps ECO_VT_CANDIDATES=$candidates ECO_VT_PHASE=${4:-} \
      timeout -k 1m "${minutes}m" openroad -exit -no_init -threads 1 "$here/eco_vt.tcl" > "$log" 2>&1; then
    echo "FAIL  the ECO's $step step at $corner stopped or passed $minutes minutes (log $log)" >&2
    exit 1
  fi
  if grep -q '^\[ERROR' "$log"; then
    echo "FAIL  the ECO's $step step at $corner reported an error (log $log)" >&2
    exit 1
  fi
  grep -E '^(Before|After)|^  |FLW-007' "$log" || true
}

# Hold rounds of the given phases, each round a list at FF and the swaps at SS
hold_rounds() {  # log-prefix phase...
  local prefix=$1 phase round endpoints
  shift
  for phase in "$@"; do
    for round in 0 1 2 3 4 5; do
      session hold_list fast "${prefix}_${phase}_${round}_list" "$phase"
      endpoints=$(sed -n 's/^# endpoints //p' "$candidates")
      if [ -z "$endpoints" ]; then
        echo "FAIL  no endpoint count in $candidates" >&2
        exit 1
      fi
      if [ "$endpoints" -eq 0 ]; then
        return 0
      fi
      session hold_apply slow "${prefix}_${phase}_${round}_apply" "$phase"
      if grep -q "FLW-0071.*, 0 slower" "$logs/${prefix}_${phase}_${round}_apply.log"; then
        break
      fi
    done
  done
}

session setup slow 6_0_eco_setup
hold_rounds 6_0_eco_hold 0 1

# A launch flop slowed in phase 1 also slows its other paths, which the
# phase's check of the worst path through it can miss by a few ps. The
# setup step therefore runs once more (flops are not swapped there), and
# then phase 0, which keeps 20 ps of setup room, mends what that undid.
session setup slow 6_0_eco_setup_again
hold_rounds 6_0_eco_hold_again 0

for corner in slow fast typical; do
  session report $corner "6_0_eco_report_$corner"
done
