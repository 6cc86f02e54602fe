#!/bin/bash
# ECO 1 from release 1.0's final database to the ECO's GDS
# Usage: run_eco1.sh FLOW_WORK PATCH_CELLS DESIGN_NETLIST
# FLOW_WORK is the release flow's work folder; the ECO is written there as
# the flow variant eco1, next to the release's variant eco.
set -euo pipefail

: "${OPENROAD_EXE:?set OPENROAD_EXE to the router}"
: "${FLOW_HOME:?set FLOW_HOME to OpenROAD-flow-scripts}"
root=$(cd "$(dirname "$0")/.." && pwd)
work=$1
patch_cells=$2
design_netlist=$3
config=$root/flow/config.mk
kit=$root/build/kit/ihp-sg13g2
release=$work/results/ihp-sg13g2/wcp/eco
eco=$work/results/ihp-sg13g2/wcp/eco1
logs=$work/logs/ihp-sg13g2/wcp/eco1
trunk=$work/trunk_eco1

for view in 6_final.odb 6_final.def; do
  [ -s "$release/$view" ] || { echo "run_eco1: release 1.0 has no $view in $release" >&2; exit 1; }
done

config_value() {
  printf 'include %s\nprint:\n\t@echo $(%s)\n' "$config" "$1" | make -s -f - print
}

run_tool() {
  local log=$1; shift
  timeout 3600 "$OPENROAD_EXE" -exit -threads 4 "$@" >"$log" 2>&1 \
    || { echo "run_eco1: $* failed, see $log" >&2; exit 1; }
}

slow_libs=$(config_value SLOW_LIB_FILES)
fast_libs=$(config_value FAST_LIB_FILES)
rm -rf "$eco" "$logs" "$trunk"
mkdir -p "$eco" "$logs" "$trunk"

# Patch on the routed database
WCP_START=$release/6_final.odb WCP_ECO=$eco WCP_FLOW=$root/flow PLATFORM_DIR=$kit \
  WCP_PATCH_CELLS=$patch_cells WCP_DESIGN_NETLIST=$design_netlist \
  SLOW_LIB_FILES="$slow_libs" FAST_LIB_FILES="$fast_libs" \
  WCP_SDC_FUNC=$root/constraints/wcp_func.sdc WCP_SDC_SHIFT=$root/constraints/wcp_shift.sdc \
  FILL_CELLS="$(config_value FILL_CELLS)" WCP_ROUTER_HOOK="$(config_value WCP_ROUTER_HOOK)" \
  run_tool "$logs/eco1.log" "$root/eco/eco1.tcl"
grep "^eco1:" "$logs/eco1.log"

# Clock trunk pin stacks patched again, as the last change to the wiring
WCP_DB=$eco/6_0_eco1.odb WCP_SDC_FUNC=$root/constraints/wcp_func.sdc WCP_FLOW=$root/flow WCP_TRUNK=$trunk \
  SLOW_LIB_FILES="$slow_libs" run_tool "$trunk/export.log" "$root/flow/trunk_export.tcl"
for round in 1 2 3 4; do
  python3 "$root/flow/trunk_patch.py" --def "$trunk/trunk_routed.def" --pins "$trunk/trunk_pins.txt" \
    --tech "$kit/lef/sg13g2_tech.lef" --out "$trunk/trunk_patched.def" --reroute "$trunk/trunk_reroute.txt" \
    >"$trunk/patch_$round.log" || { echo "run_eco1: the trunk patch failed, see $trunk/patch_$round.log" >&2; exit 1; }
  grep -v "^trunk: left" "$trunk/patch_$round.log"
  grep -q "^trunk: .* 0 patched," "$trunk/patch_$round.log" && [ $round -gt 1 ] && break
  MIN_ROUTING_LAYER=$(config_value MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(config_value MAX_ROUTING_LAYER) \
    WCP_FLOW=$root/flow WCP_TRUNK=$trunk PLATFORM_DIR=$kit ADDITIONAL_LEFS="$(config_value ADDITIONAL_LEFS)" \
    WCP_ROUTER_CHECK="$(config_value WCP_ROUTER_CHECK)" run_tool "$trunk/import_$round.log" "$root/flow/trunk_import.tcl"
  grep "^trunk:" "$trunk/import_$round.log"
done
cp "$trunk/trunk_patched.odb" "$eco/6_1_fill.odb"

# Final views and GDS by the flow's own last stages
set +e
timeout 5400 make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$config" WORK_HOME="$work" OPENROAD_EXE="$OPENROAD_EXE" \
  FLOW_VARIANT=eco1 do-6_report do-gds >"$work/eco1_finish.log" 2>&1
status=$?
set -e
[ $status = 0 ] || { echo "run_eco1: final report of the ECO failed, see $work/eco1_finish.log" >&2; exit 1; }
for view in 6_final.odb 6_final.def 6_final.v 6_final.gds; do
  [ -s "$eco/$view" ] || { echo "run_eco1: the ECO left no $view" >&2; exit 1; }
done

# Timing of both modes on the ECO layout
for mode in func shift; do
  WCP_DB=$eco/6_final.odb WCP_SDC=$root/constraints/wcp_$mode.sdc WCP_MODE=$mode WCP_PARASITICS=extracted \
    WCP_FLOW=$root/flow PLATFORM_DIR=$kit RCX_RULES=$kit/rcx_patterns.rules \
    SLOW_LIB_FILES="$slow_libs" FAST_LIB_FILES="$fast_libs" \
    run_tool "$work/timing_eco1_$mode.rpt" "$root/flow/report_timing.tcl"
  grep -E "^(timing .*(WNS|failing)|limits|clock .* registers |area)" "$work/timing_eco1_$mode.rpt"
done

# Picture of the ECO layout
if command -v openroad >/dev/null; then
  WCP_DEF=$eco/6_final.def WCP_PICTURE=$work/eco1_final.png WCP_RESOLUTION=4.5 WCP_ROUTING=true \
    PLATFORM_DIR=$kit ADDITIONAL_LEFS="$(config_value ADDITIONAL_LEFS)" QT_QPA_PLATFORM=offscreen \
    timeout 300 openroad -exit "$root/flow/picture.tcl" </dev/null >"$work/eco1_picture.log" 2>&1 \
    || echo "run_eco1: no picture, see $work/eco1_picture.log" >&2
fi
