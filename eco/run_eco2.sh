#!/bin/bash
# ECO 2 from release 5.0's final database to the ECO's GDS
# Usage: run_eco2.sh FLOW_WORK
# FLOW_WORK is the release flow's work folder; the ECO is written there as
# the flow variant eco2, next to the release's variant eco.
# WCP_ROUTER_ECO_HOOK names the router's own settings for the scratch routing.
set -euo pipefail

: "${OPENROAD_EXE:?set OPENROAD_EXE to the router}"
: "${FLOW_HOME:?set FLOW_HOME to OpenROAD-flow-scripts}"
root=$(cd "$(dirname "$0")/.." && pwd)
work=$1
config=$root/flow/config.mk
kit=$root/build/kit/ihp-sg13g2
release=$work/results/ihp-sg13g2/wcp/eco
eco=$work/results/ihp-sg13g2/wcp/eco2
logs=$work/logs/ihp-sg13g2/wcp/eco2
scratch=$work/eco2

for view in 6_final.odb 6_final.def 6_1_fill.sdc; do
  [ -s "$release/$view" ] || { echo "run_eco2: release 5.0 has no $view in $release" >&2; exit 1; }
done

config_value() {
  printf 'include %s\nprint:\n\t@echo $(%s)\n' "$config" "$1" | make -s -f - print
}

run_tool() {
  local log=$1; shift
  timeout 3600 "$OPENROAD_EXE" -exit -threads 4 "$@" >"$log" 2>&1 \
    || { echo "run_eco2: $* failed, see $log" >&2; exit 1; }
}

slow_libs=$(config_value SLOW_LIB_FILES)
fast_libs=$(config_value FAST_LIB_FILES)
lefs=$(config_value ADDITIONAL_LEFS)
rm -rf "$eco" "$logs" "$scratch"
mkdir -p "$eco" "$logs" "$scratch"

# Netlist change on the routed database
WCP_START=$release/6_final.odb WCP_ECO_WORK=$scratch run_tool "$logs/eco2.log" "$root/eco/eco2.tcl"
grep "^eco2:" "$logs/eco2.log"

# Only the changed nets are routed: in a scratch layout every other net is
# special wiring, and the new wires are spliced into the patched layout.
python3 "$root/eco/eco2_splice.py" hold --def "$scratch/patched.def" --nets "$scratch/changed_nets.txt" \
  --tech "$kit/lef/sg13g2_tech.lef" --out "$scratch/scratch.def"
WCP_ECO_WORK=$scratch WCP_FLOW=$root/flow PLATFORM_DIR=$kit ADDITIONAL_LEFS="$lefs" \
  WCP_ROUTER_ECO_HOOK=${WCP_ROUTER_ECO_HOOK:-} MIN_ROUTING_LAYER=$(config_value MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(config_value MAX_ROUTING_LAYER) \
  run_tool "$logs/eco2_route.log" "$root/eco/eco2_route.tcl"
grep -E "DRT-0199|antenna" "$logs/eco2_route.log" | tail -n 3
python3 "$root/eco/eco2_splice.py" splice --def "$scratch/patched.def" --routed "$scratch/scratch_routed.def" \
  --nets "$scratch/changed_nets.txt" --out "$scratch/eco2.def"
WCP_ECO_WORK=$scratch WCP_ECO=$eco WCP_FLOW=$root/flow PLATFORM_DIR=$kit ADDITIONAL_LEFS="$lefs" \
  WCP_ROUTER_CHECK="$(config_value WCP_ROUTER_CHECK)" run_tool "$logs/eco2_check.log" "$root/eco/eco2_check.tcl"
grep "^trunk: router check" "$logs/eco2_check.log" | sed 's/^trunk:/eco2:/'
cp "$release/6_1_fill.sdc" "$eco/6_1_fill.sdc"

# Final views and GDS by the flow's own last stages
set +e
timeout 5400 make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$config" WORK_HOME="$work" OPENROAD_EXE="$OPENROAD_EXE" \
  FLOW_VARIANT=eco2 do-6_report do-gds >"$work/eco2_finish.log" 2>&1
status=$?
set -e
[ $status = 0 ] || { echo "run_eco2: final report of the ECO failed, see $work/eco2_finish.log" >&2; exit 1; }
for view in 6_final.odb 6_final.def 6_final.v 6_final.gds; do
  [ -s "$eco/$view" ] || { echo "run_eco2: the ECO left no $view" >&2; exit 1; }
done

# Metal only: the same cells in the same places, changed pins on the
# changed nets alone, and no other wiring touched
python3 "$root/eco/eco2_compare.py" --start "$release/6_final.def" --end "$eco/6_final.def" \
  --nets "$scratch/changed_nets.txt" | tee "$work/eco2_compare.txt"

# Timing of both modes before and after, at both corners and at the grade
# the layout is built for
export CORE_PERIOD_NS=${CORE_PERIOD_NS:-$(config_value CORE_PERIOD_NS)}
for mode in func shift; do
  for stage in release eco2; do
    database=$release/6_final.odb
    [ $stage = release ] || database=$eco/6_final.odb
    WCP_DB=$database WCP_SDC=$root/constraints/wcp_$mode.sdc WCP_MODE=$mode WCP_PARASITICS=extracted \
      WCP_FLOW=$root/flow PLATFORM_DIR=$kit RCX_RULES=$kit/rcx_patterns.rules \
      SLOW_LIB_FILES="$slow_libs" FAST_LIB_FILES="$fast_libs" \
      run_tool "$work/timing_${stage}_$mode.rpt" "$root/flow/report_timing.tcl"
  done
  grep -E "^(timing .*WNS|limits)" "$work/timing_eco2_$mode.rpt" \
    | paste -d'|' - <(grep -E "^(timing .*WNS|limits)" "$work/timing_release_$mode.rpt") \
    | awk -F'|' '{ print $1; if ($1 != $2) print "  release: " $2 }'
done
