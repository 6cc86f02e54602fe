#!/bin/bash
# Clock figures of wcp at both corners in both modes
# Usage: clock_report.sh [DEF] [SPEF | extract | placement], the DEF by default
# $WCP_FINAL_DEF, at the grade of CORE_PERIOD_NS (10 or 8); WCP_CLOCK_OUT
# moves the output folder from build/own/clock/GRADE. The planned advance of
# the tile SRAM clocks and its window come from the flow settings alone.
set -euo pipefail

case ${CORE_PERIOD_NS:-} in
  10) grade=100 ;;
  8) grade=125 ;;
  *) echo "clock_report: set CORE_PERIOD_NS to the core clock period of the grade, 10 or 8" >&2; exit 1 ;;
esac
root=$(cd "$(dirname "$0")/.." && pwd)
flow_setting() {
  printf 'include %s\nprint:\n\t@echo $(%s)\n' "$root/flow/config.mk" "$1" | make -s -f - print
}
export CLOCK_TILE_WINDOW=$(flow_setting WCP_TILE_CLOCK_WINDOW)
export CLOCK_TILE_ADVANCE=$(flow_setting WCP_TILE_CLOCK_ADVANCE)
[ -n "$CLOCK_TILE_WINDOW" ] || { echo "clock_report: the flow settings give no WCP_TILE_CLOCK_WINDOW" >&2; exit 1; }
[ -n "$CLOCK_TILE_ADVANCE" ] || { echo "clock_report: the flow settings give no WCP_TILE_CLOCK_ADVANCE" >&2; exit 1; }
export CORE_PERIOD_NS
def=${1:-${WCP_FINAL_DEF:-$root/build/flow/results/ihp-sg13g2/wcp/eco/6_final.def}}
parasitics=${2:-extract}
out=$(realpath -m "${WCP_CLOCK_OUT:-$root/build/own/clock/$grade}")
mkdir -p "$out"
[ -s "$def" ] || { echo "clock_report: missing $def" >&2; exit 1; }

# One extraction serves both corners, so both see nominal wire RC
if [ "$parasitics" = extract ]; then
  spef=$out/wcp.spef
  rm -f "$spef"
  CLOCK_DEF=$def CLOCK_MODE=func CLOCK_CORNER=slow CLOCK_PARASITICS=extract:$spef \
    timeout 1800 openroad -no_init -exit -threads 4 "$root/scripts/clock_report.tcl" >"$out/extract.log" 2>&1 \
    || { echo "clock_report: extraction failed, see $out/extract.log" >&2; exit 1; }
  [ -s "$spef" ] || { echo "clock_report: extraction wrote no $spef" >&2; exit 1; }
  parasitics=$spef
elif [ "$parasitics" != placement ] && [ ! -s "$parasitics" ]; then
  echo "clock_report: missing $parasitics" >&2
  exit 1
fi
echo "clock_report: $def with parasitics from $parasitics, $grade MHz grade"

failed=0
for mode in func shift; do
  for corner in slow fast; do
    log=$out/${mode}_$corner.log
    if CLOCK_DEF=$def CLOCK_MODE=$mode CLOCK_CORNER=$corner CLOCK_PARASITICS=$parasitics \
        timeout 1800 openroad -no_init -exit -threads 4 "$root/scripts/clock_report.tcl" >"$log" 2>&1 \
        && grep -q "^clock_report: ${mode}_$corner PASS" "$log"; then
      status=PASS
    else
      status=FAIL
      failed=$((failed + 1))
    fi
    grep -E "^(FIGURE|clock_report:)" "$log" | grep -v "PASS$" || true
    echo "clock_report: $mode $corner $status ($log)"
  done
done
[ $failed -eq 0 ] || { echo "clock_report: $failed of 4 corner and mode runs failed"; exit 1; }
echo "clock_report: PASS at $grade MHz"
