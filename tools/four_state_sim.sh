#!/usr/bin/env bash
# =============================================================================
# four_state_sim.sh - four-state simulator hook of tb/run.sh
# =============================================================================
# Arguments: FILE_LIST TOP SEED RANDOM_START [simulator arguments]. The run
# fails on a failure report in its output as well as on its exit code.
# FOUR_STATE_SIM names the simulator command and FOUR_STATE_SIM_ARGS adds
# files or options.
set -uo pipefail

list=$1
top=$2
seed=$3
random=$4
shift 4

extra=()
if [ "$random" = 1 ]; then
  extra=(--two-state=random:"$seed" --two-state-module tobago_ctn)
fi

read -r -a simulator <<< "${FOUR_STATE_SIM:-poppy sim}"
read -r -a added <<< "${FOUR_STATE_SIM_ARGS:-}"
log=$(mktemp)
trap 'rm -f "$log"' EXIT
"${simulator[@]}" -f "$list" --top "$top" --seed "$seed" --timescale 1ns/1ps \
  --threads 2 --build-threads 2 "${extra[@]}" "${added[@]}" "$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
"$(dirname "$0")/sim_errors.sh" "$log" > /dev/null || status=1
exit "$status"
