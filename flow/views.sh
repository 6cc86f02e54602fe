#!/bin/bash
# Hand-off views of the routed wcp: GDS, LEF abstract, Liberty and SPEF for
# each corner, netlist and constraints.
set -euo pipefail

: "${OPENROAD_EXE:?set OPENROAD_EXE to the router}"
root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-$root/build/flow}
views=${2:-$root/build/views}
final=$work/results/ihp-sg13g2/wcp/eco
kit=$root/build/kit/ihp-sg13g2
macros="RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist"
mkdir -p "$views"

for view in 6_final.odb 6_final.gds 6_final.v; do
  [ -s "$final/$view" ] || { echo "views: missing $final/$view" >&2; exit 1; }
done
cp "$final/6_final.gds" "$views/wcp.gds"
cp "$final/6_final.v" "$views/wcp.v"
cp "$root/constraints/wcp_func.sdc" "$root/constraints/wcp_shift.sdc" "$views/"

run_tool() {
  local log=$1; shift
  timeout 1800 "$OPENROAD_EXE" -exit -threads 4 "$@" >"$log" 2>&1 \
    || { echo "views: $* failed, see $log" >&2; exit 1; }
}

# Abstract
WCP_DB=$final/6_final.odb WCP_VIEWS=$views WCP_FLOW=$root/flow PLATFORM_DIR=$kit \
  run_tool "$views/abstract.log" "$root/flow/abstract.tcl"
grep "^views:" "$views/abstract.log"

# Timing models without the driving cell that the functional constraints put
# on every input, which would count the slow library's buffer into each arc
sed '/^ *set_driving_cell/d' "$root/constraints/wcp_func.sdc" >"$views/wcp_model.sdc"
for corner in slow_1p08V_125C:slow_1p08V_125C typ_1p20V_25C:typ_1p20V_25C fast_1p32V_m40C:fast_1p32V_m55C; do
  cells=${corner%%:*}
  sram=${corner#*:}
  libs="$kit/lib/sg13g2_stdcell_$cells.lib"
  for macro in $macros; do
    libs="$libs $kit/lib/${macro}_$sram.lib"
  done
  WCP_CORNER=$cells WCP_LIBS=$libs WCP_DB=$final/6_final.odb WCP_VIEW_SDC=$views/wcp_model.sdc \
    WCP_VIEWS=$views PLATFORM_DIR=$kit run_tool "$views/timing_$cells.log" "$root/flow/views.tcl"
  [ -s "$views/wcp_$cells.lib" ] && [ -s "$views/wcp_$cells.spef" ] \
    || { echo "views: no Liberty or SPEF for $cells" >&2; exit 1; }
done
ls "$views"
