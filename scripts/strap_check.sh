#!/bin/bash
# Supply strap check of a database
# Usage: scripts/strap_check.sh DATABASE FOLDER   (STRAP_CHECK_EDIT=FILE edits the loaded copy)

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
database=$(realpath -m "${1:?database}")
folder=$(realpath -m "${2:?folder}")
mkdir -p "$folder"
rm -f "$folder/strap_check.log" "$folder/strap_check.rpt"

export STRAP_CHECK_DB=$database STRAP_CHECK_REPORT=$folder/strap_check.rpt
if [ -n "${STRAP_CHECK_EDIT:-}" ]; then
  export STRAP_CHECK_EDIT=$(realpath -m "$STRAP_CHECK_EDIT")
fi

start=$(date +%s)
timeout 600 openroad -exit -no_init -no_splash -threads 1 "$root/scripts/strap_check.tcl" \
  > "$folder/strap_check.log" 2>&1
status=$?

# One verdict line, and an exit status that agrees with it
verdict=$(grep -E '^STRAP CHECK (PASS|FAIL)' "$folder/strap_check.log")
lines=$(grep -cE '^STRAP CHECK (PASS|FAIL)' "$folder/strap_check.log")
if [ $status -eq 0 ] && [ "$lines" -eq 1 ] && [[ $verdict == "STRAP CHECK PASS"* ]]; then
  grep -E '^M[89] ' "$folder/strap_check.log"
  echo "$verdict ($(( $(date +%s) - start )) s)"
  exit 0
fi
grep -E '^  |^M[89] ' "$folder/strap_check.log"
if [ $status -eq 0 ] || [ "$lines" -ne 1 ] || [[ $verdict != "STRAP CHECK FAIL"* ]]; then
  verdict="STRAP CHECK FAIL  openroad stopped with exit $status (see $folder/strap_check.log)"
fi
echo "$verdict"
exit 1
