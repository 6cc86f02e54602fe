#!/bin/bash
# Clock tree cells of wcp by level, with the kit's fanout limit checked
# Usage: clock_levels.sh [DEF], by default $WCP_FINAL_DEF; WCP_CLOCK_LEVELS_OUT moves the output
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
def=${1:-${WCP_FINAL_DEF:-$root/build/flow/results/ihp-sg13g2/wcp/eco/6_final.def}}
out=$(realpath -m "${WCP_CLOCK_LEVELS_OUT:-$root/build/own/clock_levels}")
[ -s "$def" ] || { echo "clock_levels: missing $def" >&2; exit 1; }
mkdir -p "$out"
rm -f "$out"/clock_*.tsv

CLOCK_DEF=$def CLOCK_LEVELS_OUT=$out timeout 1200 openroad -no_init -exit -threads 4 "$root/scripts/clock_levels.tcl" \
  >"$out/tree.log" 2>&1 && grep -q "^clock_levels: tree written" "$out/tree.log" \
  || { echo "clock_levels: the tree walk failed, see $out/tree.log" >&2; exit 1; }
python3 "$root/scripts/clock_levels.py" "$out" --table "$out/levels.tsv"
