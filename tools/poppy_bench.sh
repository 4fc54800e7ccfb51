#!/usr/bin/env bash
# ============================================================================
# poppy_bench.sh - four-state bench of a file list, as a build hook
# ============================================================================
# Arguments: FILE_LIST TOP FOLDER THREADS [DEFINES...]. The simulator
# compiles as it starts, so FOLDER/obj/bench is a script that runs it on
# the list with the defines and the run's own arguments. The script fails
# on a failure report in the run's output as well as on its exit code.
# FOUR_STATE_SIM names the simulator command.
set -euo pipefail

list=$(realpath "$1")
top=$2
folder=$3
threads=$4
shift 4

mkdir -p "$folder/obj"
errors=$(realpath "$(dirname "$0")/sim_errors.sh")
read -r -a simulator <<< "${FOUR_STATE_SIM:-poppy sim}"
{
  echo '#!/usr/bin/env bash'
  echo 'log=$(mktemp)'
  echo "trap 'rm -f \"\$log\"' EXIT"
  printf '%q ' "${simulator[@]}"
  printf -- '-f %q --top %q --seed 1 --timescale 1ns/1ps --threads %q --build-threads %q' \
    "$list" "$top" "$threads" "$threads"
  for define in "$@"; do printf ' %q' "$define"; done
  echo ' "$@" 2>&1 | tee "$log"'
  echo 'status=${PIPESTATUS[0]}'
  printf '%q "$log" > /dev/null || status=1\n' "$errors"
  echo 'exit "$status"'
} > "$folder/obj/bench"
chmod +x "$folder/obj/bench"
poppy sim -f "$list" --top "$top" --timescale 1ns/1ps --threads "$threads" --build-threads "$threads" "$@" \
  +test=none > "$folder/check.log" 2>&1 || grep -q 'unknown test' "$folder/check.log"
