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
stamps=$WCP_WORK/stamps

"$root/flow/run_place.sh" "$WCP_NETLIST" "$WCP_WORK"

# Hash of a text and of the content of the files named after it
content_hash() {
  { echo "$1"; shift; [ $# = 0 ] || sha256sum "$@" | cut -c1-64; } | sha256sum | cut -c1-64
}

# A stage runs again, and so does every stage after it, when its stamp does
# not hold the hash of its inputs or its result is missing. The result and
# the stamp are removed first.
stale=0
outdated() {
  local stage=$1 hash=$2 result=$3
  if [ $stale = 0 ] && [ -e "$result" ] && [ "$(cat "$stamps/$stage.sha" 2>/dev/null)" = "$hash" ]; then
    return 1
  fi
  [ $stale = 1 ] || echo "run_all: rerunning from $stage"
  stale=1
  rm -f "$result" "$stamps/$stage.sha"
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

# Flow stages from the placed design, each with the scripts it runs or
# sources. The first hash goes on from the placement's last stamp.
hash=$(cat "$stamps/3_5_place_dp.sha")
stage_inputs=(
  "4_1_cts.odb:$root/tools/pnr_flow.mk $root/flow/hooks/pre_legalize.tcl $root/flow/tie_share.tcl $root/flow/hooks/post_cts.tcl $root/flow/sram_clock.tcl $root/flow/rules.tcl $root/flow/trunk_stacks.tcl"
  "5_1_grt.odb:$root/flow/hooks/pre_global_route.tcl $root/flow/unbuffer.tcl $root/flow/hooks/fastroute.tcl $root/flow/rules.tcl $(config_value WCP_ROUTER_HOOK)"
  "5_2_route.odb:$root/flow/hooks/pre_detail_route.tcl $root/flow/rules.tcl $root/flow/trunk_stacks.tcl $(config_value WCP_ROUTER_DETAIL_HOOK)"
  "5_3_fillcell.odb:"
  "6_1_fill.odb:"
  "6_final.gds:"
)
pending=()
for entry in "${stage_inputs[@]}"; do
  stage=${entry%%:*}
  # shellcheck disable=SC2086
  hash=$(content_hash "$hash" ${entry#*:})
  if outdated "${stage%.*}" "$hash" "$results/$stage"; then
    pending+=("${stage%.*}:$hash")
  fi
done

# Clock trees, routing, fill and the final views
if [ $stale = 1 ]; then
  # The flow's make goes by date, so the kept results all take one present
  # date, and it rebuilds only the stages removed above and those after them.
  now=$(date +@%s.%N)
  find "$results" "$WCP_WORK"/{logs,objects}/ihp-sg13g2/wcp/base -type f -exec touch -c -d "$now" {} +
  set +e
  flow_make -o "$results/1_2_yosys.v" -o "$results/1_2_yosys.sdc" finish >"$WCP_WORK/finish.log" 2>&1
  status=$?
  set -e
  grep -E "^(clocks|rules):|ERROR" "$WCP_WORK/finish.log" || true
  [ $status = 0 ] || { echo "run_all: flow failed, see $WCP_WORK/finish.log" >&2; exit 1; }
  for stamp in "${pending[@]}"; do
    echo "${stamp#*:}" >"$stamps/${stamp%%:*}.sha"
  done
fi

# Timing ECO and the clock trunk pin stacks, written as the fill stage of
# the ECO's own variant, so that the final report and the GDS follow from it.
# The trunk patch is the last change to the wiring, but the signal nets that
# it takes up and routes again had been timed by the ECO on their old wires,
# and a hold path into an SRAM lost 315 ps that way (run H1). So the ECO runs
# again on the patched layout, and the two take turns until an ECO pass finds
# nothing to repair.
slow_libs=$(config_value SLOW_LIB_FILES)
fast_libs=$(config_value FAST_LIB_FILES)
eco_logs=$WCP_WORK/logs/ihp-sg13g2/wcp/eco
trunk=$WCP_WORK/trunk
hash=$(content_hash "$hash" "$root/flow/eco.tcl" "$root/flow/views_extract.tcl" \
  "$root/scripts/views_spef.py" "$root/flow/hooks/pre_global_route.tcl" "$root/flow/hooks/fastroute.tcl" \
  "$root/flow/rules.tcl" "$root/constraints/wcp_func.sdc" "$root/constraints/wcp_shift.sdc" \
  "$root/flow/trunk_export.tcl" "$root/flow/trunk_patch.py" "$root/flow/trunk_import.tcl" "$(config_value WCP_ROUTER_CHECK)" \
  "$(config_value WCP_ROUTER_HOOK)")

run_eco() {
  local routed=$1 log=$2
  WCP_ROUTED=$routed WCP_ECO=$eco WCP_FLOW=$root/flow PLATFORM_DIR=$kit \
    SLOW_LIB_FILES="$slow_libs" FAST_LIB_FILES="$fast_libs" \
    WCP_SDC_FUNC=$root/constraints/wcp_func.sdc WCP_SDC_SHIFT=$root/constraints/wcp_shift.sdc \
    WCP_SPEF_SCALE=$root/scripts/views_spef.py FILL_CELLS="$(config_value FILL_CELLS)" \
    run_tool "$log" "$root/flow/eco.tcl"
  grep "^eco:" "$log"
}

# Nets taken up to make room for the stacks are routed again, which can move
# a trunk's wire, so the patch repeats until it finds nothing to do.
patch_trunks() {
  local round converged=0
  rm -rf "$trunk"
  mkdir -p "$trunk"
  WCP_DB=$eco/6_0_timing.odb WCP_SDC_FUNC=$root/constraints/wcp_func.sdc WCP_FLOW=$root/flow WCP_TRUNK=$trunk \
    SLOW_LIB_FILES="$slow_libs" run_tool "$trunk/export.log" "$root/flow/trunk_export.tcl"
  for round in $(seq 1 12); do
    python3 "$root/flow/trunk_patch.py" --def "$trunk/trunk_routed.def" --pins "$trunk/trunk_pins.txt" \
      --tech "$kit/lef/sg13g2_tech.lef" --out "$trunk/trunk_patched.def" --reroute "$trunk/trunk_reroute.txt" \
      >"$trunk/patch_$round.log" || { echo "run_all: the trunk patch failed, see $trunk/patch_$round.log" >&2; exit 1; }
    grep -v "^trunk: left" "$trunk/patch_$round.log"
    # A round that only takes up nets still needs them routed again
    if grep -q "^trunk: .* 0 patched, .* 0 signal nets taken up .* 0 trunk nets taken up .*, 0 for a ruled net" \
        "$trunk/patch_$round.log" && [ $round -gt 1 ]; then
      converged=1
      break
    fi
    MIN_ROUTING_LAYER=$(config_value MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(config_value MAX_ROUTING_LAYER) \
      WCP_FLOW=$root/flow WCP_TRUNK=$trunk PLATFORM_DIR=$kit ADDITIONAL_LEFS="$(config_value ADDITIONAL_LEFS)" \
      WCP_ROUTER_CHECK="$(config_value WCP_ROUTER_CHECK)" WCP_ROUTER_HOOK="$(config_value WCP_ROUTER_HOOK)" \
      run_tool "$trunk/import_$round.log" "$root/flow/trunk_import.tcl"
    grep "^trunk:" "$trunk/import_$round.log"
  done
  # Nets patched at the default spacing, for the clock spacing check
  cat "$trunk"/patch_*.log | grep "patched at the default spacing" >>"$WCP_WORK/trunk_relaxed.txt" || true
  # A round that still patches leaves wiring that no round has checked
  [ $converged = 1 ] || { echo "run_all: the trunk patch still patched or took up nets in its last round" >&2; exit 1; }
  cp "$trunk/trunk_patched.odb" "$eco/6_1_fill.odb"
}

if outdated eco "$hash" "$eco/6_1_fill.odb"; then
  mkdir -p "$eco" "$eco_logs"
  rm -f "$eco_logs"/eco_*.log
  : >"$WCP_WORK/trunk_relaxed.txt"
  routed=$results/6_final.odb
  settled=0
  for pass in 1 2 3; do
    echo "run_all: ECO pass $pass"
    run_eco "$routed" "$eco_logs/eco_$pass.log"
    if [ $pass -gt 1 ] && grep -q "^eco: nothing to repair" "$eco_logs/eco_$pass.log"; then
      settled=1
      break
    fi
    [ $pass -lt 3 ] || break
    patch_trunks
    routed=$eco/6_1_fill.odb
  done
  # A pass that still repairs leaves wiring that the patch has not seen
  [ $settled = 1 ] || { echo "run_all: the ECO still repaired timing in its last pass" >&2; exit 1; }
  echo "$hash" >"$stamps/eco.sha"
fi

# Final report and GDS of the ECO variant
hash=$(content_hash "$hash")
if outdated eco_final "$hash" "$eco/6_final.gds"; then
  set +e
  flow_make FLOW_VARIANT=eco do-6_report do-gds >"$WCP_WORK/eco_finish.log" 2>&1
  status=$?
  set -e
  [ $status = 0 ] || { echo "run_all: final report of the ECO failed, see $WCP_WORK/eco_finish.log" >&2; exit 1; }
  echo "$hash" >"$stamps/eco_final.sha"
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
