#!/usr/bin/env bash
# ============================================================================
# lp_sim.sh - four-state simulator run of a bench with its assertions
# ============================================================================
# Arguments: FILE_LIST TOP LOG [simulator arguments]; LOG.status takes the
# exit code.
set -uo pipefail

list=$1
top=$2
log=$3
shift 3

echo "simulation  $log"
poppy sim -f "$list" --top "$top" --seed 1 --timescale 1ns/1ps --threads "${CHECK_THREADS:-4}" \
  --build-threads "${CHECK_THREADS:-4}" "$@" > "$log" 2>&1
echo $? > "$log.status"
