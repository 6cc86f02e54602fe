#!/bin/bash
# Metal-only ECO from a release's routed database to the ECO's GDS
# Usage: run_eco.sh CHANGE START WORK
# CHANGE is the change script, START the release's results folder and WORK
# the ECO's flow work folder, whose variant eco holds the ECO's results.
# WCP_ROUTER_ECO_HOOK names the router's own settings for the scratch
# routing; ECO_MIN_ROUTING_LAYER and ECO_MAX_ROUTING_LAYER narrow its layers.
set -euo pipefail

: "${OPENROAD_EXE:?set OPENROAD_EXE to the router}"
: "${FLOW_HOME:?set FLOW_HOME to OpenROAD-flow-scripts}"
[ $# = 3 ] || { echo "usage: run_eco.sh CHANGE START WORK" >&2; exit 2; }
root=$(cd "$(dirname "$0")/.." && pwd)
change=$(realpath "$1")
work=$(realpath -m "$3")
config=$root/flow/config.mk
kit=$root/build/kit/ihp-sg13g2
start=$work/start
eco=$work/results/ihp-sg13g2/wcp/eco
logs=$work/logs/ihp-sg13g2/wcp/eco
scratch=$work/scratch

[ -s "$change" ] || { echo "run_eco: no change script $1" >&2; exit 1; }
for view in 6_final.odb 6_final.def 6_1_fill.sdc; do
  [ -s "$2/$view" ] || { echo "run_eco: the start has no $view in $2" >&2; exit 1; }
done

config_value() {
  printf 'include %s\nprint:\n\t@echo $(%s)\n' "$config" "$1" | make -s -f - print
}

run_tool() {
  local log=$1; shift
  timeout 3600 "$OPENROAD_EXE" -exit -threads 4 "$@" >"$log" 2>&1 \
    || { echo "run_eco: $* failed, see $log" >&2; tail -n 3 "$log" >&2; exit 1; }
}

slow_libs=$(config_value SLOW_LIB_FILES)
fast_libs=$(config_value FAST_LIB_FILES)
lefs=$(config_value ADDITIONAL_LEFS)
rm -rf "$work/results" "$work/logs" "$work/objects" "$work/reports" "$scratch" "$start"
mkdir -p "$start" "$eco" "$logs" "$scratch"

# The start is copied, so that the release's build can't change under the
# ECO and the frozen check compares with what the ECO started from
for view in 6_final.odb 6_final.def 6_1_fill.sdc; do
  cp "$2/$view" "$start/$view"
done
relaxed=$(realpath -m "$2/../../../../trunk_relaxed.txt")
if [ -f "$relaxed" ]; then
  cp "$relaxed" "$work/trunk_relaxed.txt"
fi

# Netlist change on the routed database
WCP_START=$start/6_final.odb WCP_ECO_CHANGE=$change WCP_ECO_WORK=$scratch run_tool "$logs/change.log" "$root/eco/metal_eco.tcl"
grep "^eco:" "$logs/change.log"

# Only the changed nets are routed: in a scratch layout every other net is
# special wiring, and the new wires are spliced into the patched layout.
python3 "$root/eco/splice.py" hold --def "$scratch/patched.def" --nets "$scratch/changed_nets.txt" \
  --tech "$kit/lef/sg13g2_tech.lef" --out "$scratch/scratch.def"
WCP_ECO_WORK=$scratch WCP_FLOW=$root/flow PLATFORM_DIR=$kit ADDITIONAL_LEFS="$lefs" \
  WCP_ROUTER_ECO_HOOK=${WCP_ROUTER_ECO_HOOK:-} \
  MIN_ROUTING_LAYER=${ECO_MIN_ROUTING_LAYER:-$(config_value MIN_ROUTING_LAYER)} \
  MAX_ROUTING_LAYER=${ECO_MAX_ROUTING_LAYER:-$(config_value MAX_ROUTING_LAYER)} \
  run_tool "$logs/route.log" "$root/eco/route_nets.tcl"
python3 "$root/eco/splice.py" splice --def "$scratch/patched.def" --routed "$scratch/scratch_routed.def" \
  --nets "$scratch/changed_nets.txt" --out "$scratch/eco.def"
WCP_ECO_WORK=$scratch WCP_ECO=$eco WCP_FLOW=$root/flow PLATFORM_DIR=$kit ADDITIONAL_LEFS="$lefs" \
  WCP_ROUTER_CHECK="$(config_value WCP_ROUTER_CHECK)" run_tool "$logs/check.log" "$root/eco/check.tcl"
grep "^eco:" "$logs/check.log"
cp "$start/6_1_fill.sdc" "$eco/6_1_fill.sdc"

# Final views and GDS by the flow's own last stages
set +e
timeout 5400 make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$config" WORK_HOME="$work" OPENROAD_EXE="$OPENROAD_EXE" \
  FLOW_VARIANT=eco do-6_report do-gds >"$work/finish.log" 2>&1
status=$?
set -e
[ $status = 0 ] || { echo "run_eco: final report of the ECO failed, see $work/finish.log" >&2; exit 1; }
for view in 6_final.odb 6_final.def 6_final.v 6_final.gds; do
  [ -s "$eco/$view" ] || { echo "run_eco: the ECO left no $view" >&2; exit 1; }
done

# Metal only: the same cells in the same places, changed pins on the
# changed nets alone, and no other wiring touched
python3 "$root/eco/compare.py" --start "$start/6_final.def" --end "$eco/6_final.def" \
  --nets "$scratch/changed_nets.txt" | tee "$work/compare.txt"

# Timing of both modes before and after, at both corners and at the grade
# the layout is built for
export CORE_PERIOD_NS=${CORE_PERIOD_NS:-$(config_value CORE_PERIOD_NS)}
for mode in func shift; do
  for stage in start eco; do
    database=$start/6_final.odb
    [ $stage = start ] || database=$eco/6_final.odb
    WCP_DB=$database WCP_SDC=$root/constraints/wcp_$mode.sdc WCP_MODE=$mode WCP_PARASITICS=extracted \
      WCP_FLOW=$root/flow PLATFORM_DIR=$kit RCX_RULES=$kit/rcx_patterns.rules \
      SLOW_LIB_FILES="$slow_libs" FAST_LIB_FILES="$fast_libs" \
      run_tool "$work/timing_${stage}_$mode.rpt" "$root/flow/report_timing.tcl"
  done
  grep -E "^(timing .*WNS|limits)" "$work/timing_eco_$mode.rpt" \
    | paste -d'|' - <(grep -E "^(timing .*WNS|limits)" "$work/timing_start_$mode.rpt") \
    | awk -F'|' '{ print $1; if ($1 != $2) print "  start: " $2 }'
done
