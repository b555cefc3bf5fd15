#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# netlist_sim.sh : one netlist simulation and its verdict line
# -----------------------------------------------------------------------------
# Usage: netlist_sim.sh TITLE LOG SECONDS COMMAND...
set -uo pipefail
title="$1"
log="$2"
limit="$3"
shift 3

start=$SECONDS
timeout "$limit" "$@" > "$log" 2>&1
status=$?
seconds=$((SECONDS - start))

# Figures the bench printed ahead of its verdict
grep -v -E "^$title (PASS|FAIL)|\\\$finish called" "$log" | grep -v '^$' | head -40

verdict=$(grep -E "^$title (PASS|FAIL)" "$log" | tail -1)
if [ "$status" -eq 124 ]; then
  echo "$title FAIL: time-out after $limit s ($log)"
  exit 1
elif [ "$status" -ne 0 ]; then
  echo "$title FAIL: simulator exit status $status ($log)"
  exit 1
elif grep -q -E "^(ERROR|VVP error)|: error:|^Segmentation" "$log"; then
  echo "$title FAIL: simulator error ($log)"
  exit 1
elif [ -z "$verdict" ]; then
  echo "$title FAIL: no verdict in $log"
  exit 1
fi

echo "$verdict; run time $seconds s"
case "$verdict" in
  "$title PASS"*) exit 0 ;;
  *)              exit 1 ;;
esac
