#!/bin/bash
# Cells of the final wcp layout by kind and by the flow stage that added them
# Usage: cell_origin.sh RESULTS_DIR SYNTH_NETLIST OUT_DIR [POWER_DIR]
# RESULTS_DIR holds base/ and eco/ of the flow's results, and its logs lie at
# ../../../logs/ihp-sg13g2/wcp from there. POWER_DIR is the output folder of
# scripts/power_corners.sh on the same layout, and WCP_VIEWS (build/views by
# default) holds its extracted parasitics. The router comes from OPENROAD_EXE,
# which the tools' make include sets, and the speed grade from CORE_PERIOD_NS
# (flow/grade.mk), which the func constraints read.
set -euo pipefail

: "${OPENROAD_EXE:?set OPENROAD_EXE to the router}"
: "${CORE_PERIOD_NS:?set CORE_PERIOD_NS to the core clock period of the layout}"
[ $# -ge 3 ] || { echo "usage: cell_origin.sh RESULTS_DIR SYNTH_NETLIST OUT_DIR [POWER_DIR]" >&2; exit 2; }
root=$(cd "$(dirname "$0")/.." && pwd)
results=$(realpath -m "$1")
netlist=$(realpath -m "$2")
out=$(realpath -m "$3")
power=${4:+$(realpath -m "$4")}
logs=$(realpath -m "$results/../../../logs/ihp-sg13g2/wcp")
kit=${CELL_ORIGIN_KIT:-$(realpath -m "$results/../../../../kit/ihp-sg13g2")}
views=$(realpath -m "${WCP_VIEWS:-$root/build/views}")
spef_slow=$views/wcp_slow_1p08V_125C.spef
spef_fast=$views/wcp_fast_1p32V_m40C.spef

missing=0
mapfile -t stages < <(python3 "$root/scripts/cell_origin.py" stages)
for stage in "${stages[@]}"; do
  [ -s "$results/$stage.odb" ] || { echo "cell_origin: missing stage database $results/$stage.odb" >&2; missing=1; }
done
for file in "$netlist" "$root/constraints/wcp_func.sdc" "$root/constraints/wcp_shift.sdc" "$kit/setRC.tcl" \
  "$logs/base/4_1_cts.log" "$spef_slow" "$spef_fast"; do
  [ -s "$file" ] || { echo "cell_origin: missing $file" >&2; missing=1; }
done
if [ -n "$power" ] && [ ! -s "$power/typ_1p20V_25C/instances.tsv" ]; then
  echo "cell_origin: no typical-corner power in $power" >&2
  missing=1
fi
[ $missing -eq 0 ] || exit 1
rm -rf "$out/lists" "$out/groups" "$out/removal" "$out/logs" "$out"/*.tsv "$out/report.txt"
mkdir -p "$out/lists" "$out/removal" "$out/logs"

run_router() {
  local log=$1; shift
  env CORE_PERIOD_NS="$CORE_PERIOD_NS" "$@" timeout 1800 "$OPENROAD_EXE" -exit -threads 4 \
    "$root/scripts/cell_origin.tcl" </dev/null >"$log" 2>&1 \
    || { echo "cell_origin: the router failed, see $log" >&2; exit 1; }
}

# Instances of every stage database
for stage in "${stages[@]}"; do
  name=${stage//\//_}
  run_router "$out/logs/list_$name.log" CELL_ORIGIN_MODE=list CELL_ORIGIN_DB="$results/$stage.odb" \
    CELL_ORIGIN_OUT="$out/lists/$name.tsv"
done

# Clock trees of the final layout
final=$results/${stages[-1]}.odb
run_router "$out/logs/clock.log" CELL_ORIGIN_MODE=clock CELL_ORIGIN_DB="$final" CELL_ORIGIN_OUT="$out/clock.tsv" \
  CELL_ORIGIN_KIT="$kit" CELL_ORIGIN_SDC="$root/constraints/wcp_func.sdc"
grep "^cell_origin:" "$out/logs/clock.log"
run_router "$out/logs/ties.log" CELL_ORIGIN_MODE=ties CELL_ORIGIN_DB="$final" CELL_ORIGIN_OUT="$out/ties.tsv"

python3 "$root/scripts/cell_origin.py" classify "$out/lists" "$netlist" "$out/clock.tsv" "$out"

# Each group of repair buffers taken out of its own scratch copy, in both
# modes, with the final layout's extraction where the group is read there
while IFS=$'\t' read -r group stage extracted clocks; do
  [ "$group" != group ] || continue
  settings=()
  if [ "$extracted" = 1 ]; then
    settings+=(CELL_ORIGIN_SPEF_SLOW="$spef_slow" CELL_ORIGIN_SPEF_FAST="$spef_fast")
  fi
  if [ "$clocks" = ideal ]; then
    settings+=(CELL_ORIGIN_IDEAL_CLOCKS=1)
  fi
  for mode in func shift; do
    run_router "$out/logs/removal_${group}_$mode.log" CELL_ORIGIN_MODE=remove CELL_ORIGIN_DB="$results/$stage.odb" \
      CELL_ORIGIN_OUT="$out/removal/${group}_$mode.tsv" CELL_ORIGIN_KIT="$kit" \
      CELL_ORIGIN_SDC="$root/constraints/wcp_$mode.sdc" CELL_ORIGIN_GROUP="$out/groups/$group.txt" "${settings[@]}"
    echo "$group, $mode: $(grep "^cell_origin:" "$out/logs/removal_${group}_$mode.log" | sed 's/^cell_origin: //')"
  done
done <"$out/groups/index.tsv"

# Fanout limit of the kit, which the timer does not check on constant nets
fanout_limit=$(sed -n 's/^[[:space:]]*default_max_fanout[[:space:]]*:[[:space:]]*\([0-9]*\).*/\1/p' \
  "$kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
[ -n "$fanout_limit" ] || { echo "cell_origin: no default_max_fanout in the kit's slow Liberty" >&2; exit 1; }

python3 "$root/scripts/cell_origin.py" report "$out" "$logs" --fanout-limit "$fanout_limit" ${power:+--power "$power"}
[ -n "$power" ] || echo "cell_origin: power not measured, no POWER_DIR given"
