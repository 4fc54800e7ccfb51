#!/usr/bin/env bash
# =============================================================================
# four_state_sim.sh - four-state simulator hook of tb/run.sh
# =============================================================================
# Arguments: FILE_LIST TOP SEED RANDOM_START [simulator arguments]
set -euo pipefail

list=$1
top=$2
seed=$3
random=$4
shift 4

extra=()
if [ "$random" = 1 ]; then
  extra=(--two-state=random:"$seed" --two-state-module tobago_ctn)
fi

exec poppy sim -f "$list" --top "$top" --seed "$seed" --timescale 1ns/1ps \
  --threads 2 --build-threads 2 "${extra[@]}" "$@"
