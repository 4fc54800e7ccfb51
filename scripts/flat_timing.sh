#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh - flat timing of the assembled top, by mode and corner
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."

usage="usage: scripts/flat_timing.sh [--clocks ideal|propagated] [--modes LIST] [--corners LIST]
         --top-netlist V --slice-netlist V --top-spef SPEF --slice-spef SPEF OUT_DIR
       scripts/flat_timing.sh --estimate [--clocks ideal|propagated] [--modes LIST] [--corners LIST]
         --top-def DEF --slice-def DEF --slice-lef LEF OUT_DIR"

fail() {
  echo "FAIL flat timing: $*"
  exit 1
}

estimate=0
clocks=propagated
modes="func shift"
corners="slow typical fast"
top_netlist=""
slice_netlist=""
top_spef=""
slice_spef=""
top_def=""
slice_def=""
slice_lef=""
while [ $# -gt 1 ]; do
  case "$1" in
    --estimate)      estimate=1; shift ;;
    --clocks)        clocks=$2; shift 2 ;;
    --modes)         modes=$2; shift 2 ;;
    --corners)       corners=$2; shift 2 ;;
    --top-netlist)   top_netlist=$2; shift 2 ;;
    --slice-netlist) slice_netlist=$2; shift 2 ;;
    --top-spef)      top_spef=$2; shift 2 ;;
    --slice-spef)    slice_spef=$2; shift 2 ;;
    --top-def)       top_def=$2; shift 2 ;;
    --slice-def)     slice_def=$2; shift 2 ;;
    --slice-lef)     slice_lef=$2; shift 2 ;;
    *)               echo "$usage" >&2; exit 2 ;;
  esac
done
[ $# -eq 1 ] || { echo "$usage" >&2; exit 2; }
out=$1
case "$clocks" in
  ideal|propagated) ;;
  *) echo "$usage" >&2; exit 2 ;;
esac
[ -n "${FLAT_TIMER:-}" ] || fail "FLAT_TIMER names no timer"
mkdir -p "$out/logs" "$out/reports"

sdc=constraints/tobago_ctn.sdc
kit_lef=$FLOW_HOME/platforms/asap7/lef

# ----------------------------------------------------------------------------
# Placement estimates of both levels
# ----------------------------------------------------------------------------
# Each level's wires are estimated from its own DEF, and its netlist is
# written from the same database, so that the two always agree.
if [ "$estimate" -eq 1 ]; then
  for path in "$top_def" "$slice_def" "$slice_lef"; do
    [ -n "$path" ] && [ -f "$path" ] || fail "missing input '$path'"
  done
  for level in tobago_ctn ctn_slice; do
    if [ "$level" = tobago_ctn ]; then
      def=$top_def
      lefs="$kit_lef/fakeram7_256x256.lef $slice_lef"
    else
      def=$slice_def
      lefs="$kit_lef/${STATS_MACRO:-fakeram_256x64}.lef"
    fi
    echo "estimate    $def"
    FLAT_STEP=estimate FLAT_CORNER=slow FLAT_DEF=$def FLAT_LEFS=$lefs \
      FLAT_SPEF=$out/${level}_estimate.spef FLAT_NETLIST=$out/${level}_estimate.v \
      $FLAT_TIMER scripts/flat_timing.tcl > "$out/logs/estimate_$level.log" 2>&1 \
      || { tail -n 5 "$out/logs/estimate_$level.log"; fail "estimate of $level, see $out/logs/estimate_$level.log"; }
  done
  top_netlist=$out/tobago_ctn_estimate.v
  slice_netlist=$out/ctn_slice_estimate.v
  top_spef=$out/tobago_ctn_estimate.spef
  slice_spef=$out/ctn_slice_estimate.spef
fi

for path in "$top_netlist" "$slice_netlist" "$top_spef" "$slice_spef" "$sdc"; do
  [ -n "$path" ] && [ -f "$path" ] || fail "missing input '$path'"
done

# ----------------------------------------------------------------------------
# One session for each mode and corner
# ----------------------------------------------------------------------------
failed=0
rm -f "$out"/reports/figures_*.txt
for mode in $modes; do
  for corner in $corners; do
    log=$out/logs/time_${mode}_$corner.log
    FLAT_STEP=time FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_CLOCKS=$clocks FLAT_SDC=$sdc \
      FLAT_TOP_NETLIST=$top_netlist FLAT_SLICE_NETLIST=$slice_netlist \
      FLAT_TOP_SPEF=$top_spef FLAT_SLICE_SPEF=$slice_spef FLAT_REPORTS=$out/reports \
      $FLAT_TIMER scripts/flat_timing.tcl > "$log" 2>&1
    status=$?
    figures=$out/reports/figures_${mode}_$corner.txt
    if [ "$status" -ne 0 ] || [ ! -s "$figures" ]; then
      tail -n 5 "$log"
      printf 'FAIL   %-8s %-6s session ended with %d, see %s\n' "$corner" "$mode" "$status" "$log" >> "$out/reports/figures.txt.new"
      failed=$((failed + 1))
      continue
    fi
    cat "$figures" >> "$out/reports/figures.txt.new"
    grep -q '^PASS' "$figures" || failed=$((failed + 1))
  done
done

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
kind="parasitics as given"
[ "$estimate" -eq 1 ] && kind="ESTIMATE from placement, $clocks clocks"
{
  echo "flat timing of tobago_ctn with every ctn_slice, $kind (ps)"
  printf '%-6s %-8s %-6s %10s %12s %10s %12s %8s %8s\n' verdict corner mode setup_wns setup_tns \
    hold_wns hold_tns open untimed
  cat "$out/reports/figures.txt.new"
} > "$out/reports/figures.txt"
rm -f "$out/reports/figures.txt.new"
cat "$out/reports/figures.txt"
if [ "$failed" -ne 0 ]; then
  fail "$failed of the mode and corner sessions"
fi
echo "PASS flat timing"
