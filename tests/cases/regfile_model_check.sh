#!/usr/bin/env bash
# ============================================================================
# regfile_model_check.sh - register file model test and its faulty copies
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(realpath -m "${1:-$root/build/rf/model_check}")
cd "$root"

model=tb/models/fakeregfile_128x64.v
bench=tests/cases/regfile_model_tb.sv
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Build and run of one model
# ----------------------------------------------------------------------------
# A run passes when it exits 0, prints no BENCH FAIL and its last line of
# its own (the simulator's closing report aside) is BENCH PASS.
run_model() {
  local name="$1"
  local source="$2"
  local folder="$out/$name"
  local last
  mkdir -p "$folder"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
       --top-module regfile_model_tb --Mdir "$folder/obj" -o regfile_model_tb \
       "$source" tb/models/asap7_cells.v "$bench" > "$folder/build.log" 2>&1; then
    echo "$name: build failed, log in $folder/build.log"
    return 2
  fi
  "$folder/obj/regfile_model_tb" > "$folder/run.log" 2>&1
  local status=$?
  last=$(grep -v '^- ' "$folder/run.log" | grep -v '^\[' | tail -n 1)
  [ "$status" -eq 0 ] && ! grep -q 'BENCH FAIL' "$folder/run.log" && [ "$last" = "BENCH PASS" ]
}

failed_cases() {
  grep '^FAIL ' "$1" | sed 's/^FAIL \([^:]*\):.*/\1/' | sort -u | tr '\n' ' '
}

# ----------------------------------------------------------------------------
# The model itself
# ----------------------------------------------------------------------------
status=0
if run_model model "$model"; then
  echo "model: pass, $(grep 'checks,' "$out/model/run.log")"
else
  echo "model: FAIL in $(failed_cases "$out/model/run.log")(log in $out/model/run.log)"
  status=1
fi

# ----------------------------------------------------------------------------
# Faulty copies, each of which must fail
# ----------------------------------------------------------------------------
faults=(
  "or_write|s/word\[index\] = wdata_in\[index\];/word[index] = word[index] | wdata_in[index];/"
  "old_on_collision|s/spoil_stamp <= read_count;/spoil_stamp <= spoil_stamp;/"
  "new_on_collision|s/end else if (wclk === 1'b1 \&\& write_count/end else if (1'b0 \&\& write_count/"
  "read_without_ren|s/if (ren_in !== 1'b1 || /if (/"
)
for fault in "${faults[@]}"; do
  name=${fault%%|*}
  edit=${fault#*|}
  copy="$out/$name/fakeregfile_128x64.v"
  mkdir -p "$out/$name"
  sed "$edit" "$model" > "$copy"

  # An edit that no longer matches the model leaves nothing to test
  if cmp -s "$model" "$copy"; then
    echo "$name: the edit does not change the model"
    status=1
    continue
  fi
  run_model "$name" "$copy"
  result=$?
  if [ "$result" -eq 0 ]; then
    echo "$name: passes, but the faulty copy must fail"
    status=1
  elif [ "$result" -eq 2 ]; then
    status=1
  else
    echo "$name: fails as required in $(failed_cases "$out/$name/run.log")"
  fi
done

if [ "$status" -ne 0 ]; then
  echo "BENCH FAIL"
  exit 1
fi
echo "BENCH PASS"
