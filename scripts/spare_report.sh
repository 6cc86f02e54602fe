#!/bin/bash
# Spare cells of a wcp layout: count, area and distance by kind, and the rules they keep
# Usage: spare_report.sh [DEF], by default $WCP_FINAL_DEF; WCP_SPARE_OUT moves the output
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
def=${1:-${WCP_FINAL_DEF:-$root/build/flow/results/ihp-sg13g2/wcp/eco/6_final.def}}
out=$(realpath -m "${WCP_SPARE_OUT:-$root/build/own/spares}")
[ -s "$def" ] || { echo "spare_report: missing $def" >&2; exit 1; }
mkdir -p "$out"
rm -f "$out/cells.tsv" "$out/report.txt"

SPARE_DEF=$def SPARE_OUT=$out/cells.tsv timeout 900 openroad -no_init -exit -threads 4 "$root/scripts/spare_report.tcl" \
  >"$out/cells.log" 2>&1 && grep -q "^spare_report: .* instances written" "$out/cells.log" \
  || { echo "spare_report: reading the layout failed, see $out/cells.log" >&2; exit 1; }
# Fanout limit of the kit, which the timer does not check on constant nets
lib=$root/build/kit/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
fanout_limit=$(sed -n 's/^[[:space:]]*default_max_fanout[[:space:]]*:[[:space:]]*\([0-9]*\).*/\1/p' "$lib")
[ -n "$fanout_limit" ] || { echo "spare_report: no default_max_fanout in $lib" >&2; exit 1; }
python3 "$root/scripts/spare_report.py" "$out/cells.tsv" --fanout-limit "$fanout_limit" | tee "$out/report.txt"
