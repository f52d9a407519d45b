#!/bin/bash
# Proofs that the three surviving mutants change nothing that leaves their units (SBY, smtbmc z3).
# Usage: scripts/mutant_proofs.sh [WORK_DIR]
set -u
cd "$(dirname "$0")/.."
cases=$PWD/tests/cases/mutant_proofs
work=${1:-build/mutant_proofs}
rm -rf "$work"
mkdir -p "$work"

if ! python3 "$cases/proof_copies.py" rtl "$work"; then
  echo "PROOFS FAIL: the proof copies could not be made from rtl/"
  exit 1
fi
cp "$cases"/*.sv "$cases"/*.sby "$work"/
cd "$work" || exit 1

# Each proof must pass. The failing task compares a signal that the mutant
# does change and must fail, and every cover must be reached, so that neither
# the miter nor its assumptions make a proof pass by themselves.
failed=0
run() {
  local file=$1 task=$2 expected=$3
  timeout 1200 sby -f "$file" "$task" > "${file%.sby}_$task.log" 2>&1
  local status=$?
  local result
  case $status in
    0) result=pass ;;
    2) result=fail ;;
    *) result="error (exit $status)" ;;
  esac
  if [ "$result" = "$expected" ]; then
    echo "ok    ${file%.sby} $task: $result as expected"
  else
    echo "FAIL  ${file%.sby} $task: $result, expected $expected (log $work/${file%.sby}_$task.log)"
    failed=1
  fi
}

run lane.sby slot0 pass
run lane.sby slot1 pass
run lane.sby word fail
run lane.sby reach pass
run outlier.sby proof pass
run outlier.sby beat fail
run outlier.sby reach pass

if [ $failed -ne 0 ]; then
  echo "PROOFS FAIL"
  exit 1
fi
echo "PROOFS PASS"
