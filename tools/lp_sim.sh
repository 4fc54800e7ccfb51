#!/usr/bin/env bash
# ============================================================================
# lp_sim.sh - four-state simulator run of a bench with its assertions
# ============================================================================
# Arguments: FILE_LIST TOP LOG [simulator arguments]. LOG.status takes the
# exit code, or 1 where LOG holds a failure report.
set -uo pipefail

list=$1
top=$2
log=$3
shift 3

read -r -a simulator <<< "${FOUR_STATE_SIM:-poppy sim}"
read -r -a added <<< "${CHECK_SIM_ARGS:-}"
echo "simulation  $log"
"${simulator[@]}" -f "$list" --top "$top" --seed 1 --timescale 1ns/1ps --threads "${CHECK_THREADS:-4}" \
  --build-threads "${CHECK_THREADS:-4}" "$@" "${added[@]}" > "$log" 2>&1
status=$?
"$(dirname "$0")/sim_errors.sh" "$log" > /dev/null || status=1
echo "$status" > "$log.status"
