#!/bin/bash
# wcp from the synthesized netlist to the routed layout, its timing ECO and GDS.
# The router comes from OPENROAD_EXE, which the tools' make include sets.
set -euo pipefail

: "${OPENROAD_EXE:?set OPENROAD_EXE to the router}"
: "${FLOW_HOME:?set FLOW_HOME to OpenROAD-flow-scripts}"
root=$(cd "$(dirname "$0")/.." && pwd)
export WCP_NETLIST=${1:-${WCP_NETLIST:-$root/build/synth/wcp.v}}
export WCP_WORK=${2:-${WCP_WORK:-$root/build/pnr}}
export SDC_FILE=${SDC_FILE:-$root/constraints/wcp_func.sdc}
config=$root/flow/config.mk
kit=$root/build/kit/ihp-sg13g2
results=$WCP_WORK/results/ihp-sg13g2/wcp/base
eco=$WCP_WORK/results/ihp-sg13g2/wcp/eco

"$root/flow/run_place.sh" "$WCP_NETLIST" "$WCP_WORK"

newer() {
  local target=$1; shift
  [ -e "$target" ] || return 0
  for source in "$@"; do
    [ "$source" -nt "$target" ] && return 0
  done
  return 1
}

flow_make() {
  timeout 5400 make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$config" WORK_HOME="$WCP_WORK" \
    OPENROAD_EXE="$OPENROAD_EXE" "$@"
}

config_value() {
  printf 'include %s\nprint:\n\t@echo $(%s)\n' "$config" "$1" | make -s -f - print
}

run_tool() {
  local log=$1; shift
  timeout 3600 "$OPENROAD_EXE" -exit -threads 4 "$@" >"$log" 2>&1 \
    || { echo "run_all: $* failed, see $log" >&2; exit 1; }
}

# Restart from the first stage whose scripts changed
stage_inputs=(
  "4_1_cts.odb:$results/3_place.odb $root/flow/hooks/post_cts.tcl $root/flow/trunk_stacks.tcl $root/tools/pnr_flow.mk $config"
  "5_1_grt.odb:$root/flow/hooks/pre_global_route.tcl $root/flow/rules.tcl"
  "5_2_route.odb:$root/flow/hooks/pre_detail_route.tcl $root/flow/trunk_stacks.tcl"
  "5_3_fillcell.odb:"
  "6_1_fill.odb:"
)
stale=0
for entry in "${stage_inputs[@]}"; do
  stage=${entry%%:*}
  # shellcheck disable=SC2086
  if [ $stale = 1 ] || newer "$results/$stage" ${entry#*:}; then
    stale=1
    rm -f "$results/$stage"
  fi
done

# Clock trees, routing, fill and the final views
set +e
flow_make -o "$results/1_2_yosys.v" -o "$results/1_2_yosys.sdc" finish >"$WCP_WORK/finish.log" 2>&1
status=$?
set -e
grep -E "^(clocks|rules):|ERROR" "$WCP_WORK/finish.log" || true
[ $status = 0 ] || { echo "run_all: flow failed, see $WCP_WORK/finish.log" >&2; exit 1; }

# Timing ECO on the routed database, written as the fill stage of its own
# variant, so that the final report and the GDS follow from it
slow_libs=$(config_value SLOW_LIB_FILES)
fast_libs=$(config_value FAST_LIB_FILES)
if newer "$eco/6_0_timing.odb" "$results/6_final.odb" "$root/flow/eco.tcl" "$root/flow/rules.tcl" \
     "$root/flow/hooks/pre_global_route.tcl" "$root/constraints/wcp_func.sdc" \
     "$root/constraints/wcp_shift.sdc"; then
  mkdir -p "$eco" "$WCP_WORK/logs/ihp-sg13g2/wcp/eco"
  WCP_ROUTED=$results/6_final.odb WCP_ECO=$eco WCP_FLOW=$root/flow PLATFORM_DIR=$kit \
    SLOW_LIB_FILES="$slow_libs" FAST_LIB_FILES="$fast_libs" \
    WCP_SDC_FUNC=$root/constraints/wcp_func.sdc WCP_SDC_SHIFT=$root/constraints/wcp_shift.sdc \
    FILL_CELLS="$(config_value FILL_CELLS)" \
    run_tool "$WCP_WORK/logs/ihp-sg13g2/wcp/eco/eco.log" "$root/flow/eco.tcl"
  grep "^eco:" "$WCP_WORK/logs/ihp-sg13g2/wcp/eco/eco.log"
fi
# Clock trunk pin stacks patched on the routed layout, as the last change to
# its wiring. Nets taken up to make room are routed again, which can move a
# trunk's wire, so the patch repeats until it finds nothing to do.
trunk=$WCP_WORK/trunk
if newer "$eco/6_1_fill.odb" "$eco/6_0_timing.odb" "$root/flow/trunk_export.tcl" "$root/flow/trunk_patch.py" \
     "$root/flow/trunk_import.tcl"; then
  rm -rf "$trunk"
  mkdir -p "$trunk"
  WCP_DB=$eco/6_0_timing.odb WCP_SDC_FUNC=$root/constraints/wcp_func.sdc WCP_FLOW=$root/flow WCP_TRUNK=$trunk \
    SLOW_LIB_FILES="$slow_libs" run_tool "$trunk/export.log" "$root/flow/trunk_export.tcl"
  for round in 1 2 3 4; do
    python3 "$root/flow/trunk_patch.py" --def "$trunk/trunk_routed.def" --pins "$trunk/trunk_pins.txt" \
      --tech "$kit/lef/sg13g2_tech.lef" --out "$trunk/trunk_patched.def" --reroute "$trunk/trunk_reroute.txt" \
      >"$trunk/patch_$round.log" || { echo "run_all: the trunk patch failed, see $trunk/patch_$round.log" >&2; exit 1; }
    grep -v "^trunk: left" "$trunk/patch_$round.log"
    grep -q "^trunk: .* 0 patched," "$trunk/patch_$round.log" && [ $round -gt 1 ] && break
    MIN_ROUTING_LAYER=$(config_value MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(config_value MAX_ROUTING_LAYER) \
      WCP_FLOW=$root/flow WCP_TRUNK=$trunk PLATFORM_DIR=$kit ADDITIONAL_LEFS="$(config_value ADDITIONAL_LEFS)" \
      WCP_ROUTER_CHECK="$(config_value WCP_ROUTER_CHECK)" run_tool "$trunk/import_$round.log" "$root/flow/trunk_import.tcl"
    grep "^trunk:" "$trunk/import_$round.log"
  done
  cp "$trunk/trunk_patched.odb" "$eco/6_1_fill.odb"
fi
if newer "$eco/6_final.gds" "$eco/6_1_fill.odb"; then
  set +e
  flow_make FLOW_VARIANT=eco do-6_report do-gds >"$WCP_WORK/eco_finish.log" 2>&1
  status=$?
  set -e
  [ $status = 0 ] || { echo "run_all: final report of the ECO failed, see $WCP_WORK/eco_finish.log" >&2; exit 1; }
fi
for view in 6_final.odb 6_final.def 6_final.v 6_final.gds; do
  [ -s "$eco/$view" ] || { echo "run_all: the ECO left no $view" >&2; exit 1; }
done

# Timing of both modes on the final layout
for mode in func shift; do
  WCP_DB=$eco/6_final.odb WCP_SDC=$root/constraints/wcp_$mode.sdc WCP_MODE=$mode WCP_PARASITICS=extracted \
    WCP_FLOW=$root/flow PLATFORM_DIR=$kit RCX_RULES=$kit/rcx_patterns.rules \
    SLOW_LIB_FILES="$slow_libs" FAST_LIB_FILES="$fast_libs" \
    run_tool "$WCP_WORK/timing_$mode.rpt" "$root/flow/report_timing.tcl"
  grep -E "^(timing .*(WNS|failing)|limits|clock .* registers |area)" "$WCP_WORK/timing_$mode.rpt"
done

# Picture of the routed design, drawn by OpenROAD itself
if command -v openroad >/dev/null; then
  WCP_DEF=$eco/6_final.def WCP_PICTURE=$WCP_WORK/6_final.png WCP_RESOLUTION=4.5 WCP_ROUTING=true \
    PLATFORM_DIR=$kit ADDITIONAL_LEFS="$(config_value ADDITIONAL_LEFS)" QT_QPA_PLATFORM=offscreen \
    timeout 300 openroad -exit "$root/flow/picture.tcl" </dev/null >"$WCP_WORK/picture_final.log" 2>&1 \
    || echo "run_all: no picture, see $WCP_WORK/picture_final.log" >&2
fi
