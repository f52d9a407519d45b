#!/bin/bash
# Four-state (Icarus) check that no control output of laiwu_gemv is X or Z after reset
# Extra arguments go to iverilog, for example -DFOURSTATE_RESET_OFF.
set -u
cd "$(dirname "$0")/.."
work=${FOURSTATE_DIR:-build/fourstate}
mkdir -p "$work"

if ! iverilog -g2012 -s fourstate_tb -o "$work/fourstate.vvp" "$@" \
    tb/fourstate_tb.v tb/cells/*.v rtl/*.v rtl/models/*.v > "$work/compile.log" 2>&1; then
  cat "$work/compile.log"
  echo "FOURSTATE FAIL: iverilog could not build the design"
  exit 1
fi

vvp -n "$work/fourstate.vvp" > "$work/fourstate.log" 2>&1
status=$?
cat "$work/fourstate.log"
# An RTL assertion that fires in four-state simulation also fails the check
if [ $status -ne 0 ] || grep -q '^ERROR' "$work/fourstate.log" || ! grep -q '^FOURSTATE PASS' "$work/fourstate.log"; then
  exit 1
fi
