#!/usr/bin/env bash
# ============================================================================
# sim_errors.sh - failure reports of both simulators in a log
# ============================================================================
# Usage: sim_errors.sh LOG. Exits 0 when LOG holds no error, fatal or
# failed-assertion report; otherwise prints the first report with its scope
# line and exits 1. A missing log fails too.
set -uo pipefail

[ $# -eq 1 ] || { echo "usage: tools/sim_errors.sh LOG" >&2; exit 2; }
log=$1
[ -f "$log" ] || { echo "no simulator log $log"; exit 1; }

# Four-state reports start a line with ERROR: or FATAL: and give the scope
# on the next. Two-state reports carry %Error or %Fatal after an optional
# time stamp.
line=$(grep -n -m1 -E -e '^(ERROR|FATAL): ' -e '^(\[[0-9]+\] )?%(Error|Fatal)' -e '[Aa]ssertion failed' "$log" \
  | cut -d: -f1)
[ -z "$line" ] && exit 0
sed -n "${line}p" "$log"
sed -n "$((line + 1))p" "$log" | grep -E '^[[:space:]]+(Time|Scope)' || true
exit 1
