#!/usr/bin/env bash
# ============================================================================
# four_state.sh - file list and verdict of the four-state reset run
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/.."

usage="usage: scripts/four_state.sh prepare [--rtl-dir DIR | --netlist TOP.v SLICE.v] OUT_DIR
       scripts/four_state.sh judge LOG"

fail() {
  echo "FAIL four-state: $*"
  exit 1
}

[ $# -ge 1 ] || { echo "$usage" >&2; exit 2; }
step=$1
shift

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# The run passes when the simulator ended with 0 and the bench's last word is
# its PASS line. LOG.status holds the simulator's exit code.
if [ "$step" = judge ]; then
  [ $# -eq 1 ] || { echo "$usage" >&2; exit 2; }
  log=$1
  [ -f "$log" ] || fail "no log $log"
  [ -f "$log.status" ] || fail "no exit code beside $log"
  status=$(cat "$log.status")
  grep -E '^(released|checked|FAIL|FOUR STATE)' "$log" || true
  verdict=$(grep -E '^FOUR STATE (PASS|FAIL)' "$log" | tail -n 1 || true)
  if [ "$status" != 0 ] || [ "${verdict%%:*}" != "FOUR STATE PASS" ] || grep -q '^FAIL' "$log"; then
    [ -n "$verdict" ] || tail -n 20 "$log"
    fail "run status $status, see $log"
  fi
  echo "PASS four-state: $verdict"
  exit 0
fi

[ "$step" = prepare ] || { echo "$usage" >&2; exit 2; }

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
rtl_dir=rtl
netlists=()
while [ $# -gt 1 ]; do
  case "$1" in
    --rtl-dir) rtl_dir=$2; shift 2 ;;
    --netlist) netlists=("$2" "$3"); shift 3 ;;
    *)         echo "$usage" >&2; exit 2 ;;
  esac
done
[ $# -eq 1 ] || { echo "$usage" >&2; exit 2; }
out=$1
mkdir -p "$out"

bench=scripts/four_state_tb.sv
sram_models=("tb/models/${STATS_MACRO:-fakeram_256x64}.v" tb/models/fakeram7_256x256.v)
files=()

if [ ${#netlists[@]} -eq 0 ]; then
  # A derivative's copy of the sources holds its own design file beside its
  # RTL folder, which names its memory wrappers.
  design=design.json
  [ -f "$rtl_dir/../design.json" ] && design=$rtl_dir/../design.json
  mapfile -t design_files < <(python3 -c '
import json, sys
for path in json.load(open(sys.argv[1]))["files"]:
    print(path.rsplit("/", 1)[-1])' "$design")
  [ ${#design_files[@]} -gt 0 ] || fail "$design lists no files"
  for name in "${design_files[@]}"; do
    files+=("$rtl_dir/$name")
  done
  files+=("${sram_models[@]}" tb/models/asap7_cells.v)

  # Kit cells that the RTL names beyond those of the bench models
  extra_cells=scripts/four_state_cells.v
  if grep -qwF -f <(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$extra_cells") "${files[@]:0:${#design_files[@]}}"; then
    files+=("$extra_cells")
  fi
else
  # The kit's models are RVT only, and LVT and SLVT cells share their
  # function, so the netlists are copied with every cell named RVT.
  cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
  files+=("$rtl_dir/ctn_pkg.sv")
  for name in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
    files+=("$cells/asap7sc7p5t_$name.v")
  done
  files+=("$cells/empty.v" "${sram_models[@]}")
  index=0
  for netlist in "${netlists[@]}"; do
    [ -f "$netlist" ] || fail "missing input $netlist"
    sed -E 's/(_ASAP7_75t)_(L|SL)\b/\1_R/g' "$netlist" > "$out/netlist_$index.v"
    files+=("$out/netlist_$index.v")
    index=$((index + 1))
  done
fi
files+=("$bench")

for path in "${files[@]}"; do
  [ -f "$path" ] || fail "missing input $path"
done
printf '%s\n' "${files[@]}" > "$out/files.f"
echo "four-state  ${#files[@]} files in $out/files.f"
