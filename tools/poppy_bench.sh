#!/usr/bin/env bash
# ============================================================================
# poppy_bench.sh - four-state bench of a file list, as a build hook
# ============================================================================
# Arguments: FILE_LIST TOP FOLDER THREADS [DEFINES...]. The simulator
# compiles as it starts, so FOLDER/obj/bench is a script that runs it on
# the list with the defines and the run's own arguments.
set -euo pipefail

list=$(realpath "$1")
top=$2
folder=$3
threads=$4
shift 4

mkdir -p "$folder/obj"
{
  echo '#!/usr/bin/env bash'
  printf 'exec poppy sim -f %q --top %q --seed 1 --timescale 1ns/1ps --threads %q --build-threads %q' \
    "$list" "$top" "$threads" "$threads"
  for define in "$@"; do printf ' %q' "$define"; done
  echo ' "$@"'
} > "$folder/obj/bench"
chmod +x "$folder/obj/bench"
poppy sim -f "$list" --top "$top" --timescale 1ns/1ps --threads "$threads" --build-threads "$threads" "$@" \
  +test=none > "$folder/check.log" 2>&1 || grep -q 'unknown test' "$folder/check.log"
