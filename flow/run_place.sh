#!/bin/bash
# wcp from the synthesized netlist through global placement.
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
stamps=$WCP_WORK/stamps
mkdir -p "$WCP_WORK"/{results,logs,objects}/ihp-sg13g2/wcp/base "$stamps"

for input in "$WCP_NETLIST" "$SDC_FILE"; do
  [ -s "$input" ] || { echo "run_place: missing $input" >&2; exit 1; }
done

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
  [ $stale = 1 ] || echo "run_place: rerunning from $stage"
  stale=1
  rm -f "$result" "$stamps/$stage.sha"
}

flow_make() {
  timeout 3600 make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$config" WORK_HOME="$WCP_WORK" \
    OPENROAD_EXE="$OPENROAD_EXE" "$@"
}

config_value() {
  printf 'include %s\nprint:\n\t@echo $(%s)\n' "$config" "$1" | make -s -f - print
}

# Kit copy with the rules
# Every stamp below chains back to this one, so the tool paths and the kit's
# sources count for every stage.
platform=$FLOW_HOME/platforms/ihp-sg13g2
macro_views=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
macros=$(config_value WCP_MACROS)
# shellcheck disable=SC2046
hash=$(content_hash "$OPENROAD_EXE $FLOW_HOME $macros" "$root/flow/rules.tcl" \
  $(find "$platform" "$macro_views" -type f | sort))
if outdated kit "$hash" "$kit/padded_masters.txt"; then
  # shellcheck disable=SC2086
  tclsh "$root/flow/rules.tcl" "$kit" "$platform" "$macro_views" $macros
  echo "$hash" >"$stamps/kit.sha"
fi

# Die and core against the netlist
# At RTL freeze, WCP_OUTLINE_OUT names the outline file to write, and the run
# stops there.
if [ -n "${WCP_OUTLINE_OUT:-}" ]; then
  TECH_LEF=$kit/lef/sg13g2_tech.lef SC_LEF=$kit/lef/sg13g2_stdcell.lef \
    ADDITIONAL_LEFS="$(config_value ADDITIONAL_LEFS)" DESIGN_NAME=wcp \
    WCP_FLOORPLAN_MK=$WCP_WORK/outline_floorplan.mk \
    timeout 600 "$OPENROAD_EXE" -exit -threads 4 "$root/flow/floorplan.tcl" >"$WCP_WORK/outline.log" 2>&1 \
    || { echo "run_place: outline sizing failed, see $WCP_WORK/outline.log" >&2; exit 1; }
  grep "^floorplan:" "$WCP_WORK/outline.log"
  exit 0
fi
hash=$(content_hash "$hash" "$WCP_NETLIST" "$root/flow/floorplan.tcl" "$root/flow/outline.mk")
if outdated floorplan "$hash" "$WCP_WORK/floorplan.mk"; then
  TECH_LEF=$kit/lef/sg13g2_tech.lef SC_LEF=$kit/lef/sg13g2_stdcell.lef \
    ADDITIONAL_LEFS="$(config_value ADDITIONAL_LEFS)" DESIGN_NAME=wcp \
    DIE_AREA="$(config_value DIE_AREA)" CORE_AREA="$(config_value CORE_AREA)" \
    WCP_FLOORPLAN_MK=$WCP_WORK/floorplan.mk \
    timeout 600 "$OPENROAD_EXE" -exit -threads 4 "$root/flow/floorplan.tcl" >"$WCP_WORK/floorplan.log" 2>&1 \
    || { echo "run_place: floorplan sizing failed, see $WCP_WORK/floorplan.log" >&2; exit 1; }
  grep "^floorplan:" "$WCP_WORK/floorplan.log"
  echo "$hash" >"$stamps/floorplan.sha"
fi

# Flow stages, each with the scripts it runs or sources
if ! cmp -s "$WCP_NETLIST" "$results/1_2_yosys.v" || ! cmp -s "$SDC_FILE" "$results/1_2_yosys.sdc"; then
  cp "$WCP_NETLIST" "$results/1_2_yosys.v"
  cp "$SDC_FILE" "$results/1_2_yosys.sdc"
fi
stage_inputs=(
  "1_synth.odb:$results/1_2_yosys.v $results/1_2_yosys.sdc $config"
  "2_1_floorplan.odb:$root/flow/hooks/fastroute.tcl"
  "2_2_floorplan_macro.odb:$root/flow/macros.tcl $root/flow/hooks/post_macro_place.tcl $root/flow/pins.tcl $root/flow/rules.tcl $root/flow/scan.tcl"
  "2_4_floorplan_pdn.odb:$root/flow/pdn.tcl"
  "3_3_place_gp.odb:$root/flow/hooks/post_global_place.tcl $root/flow/sram_registers.tcl $root/flow/fbus_place.tcl $root/flow/scan.tcl $root/flow/spares.tcl"
  "3_4_place_resized.odb:$root/flow/hooks/post_resize.tcl $root/flow/unbuffer.tcl"
  "3_5_place_dp.odb:$root/flow/hooks/pre_legalize.tcl $root/flow/tie_share.tcl $root/flow/rules.tcl"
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

# Floorplan, power grid and placement
if [ $stale = 1 ]; then
  # The flow's make goes by date, so the kept results all take one present
  # date, and it rebuilds only the stages removed above and those after them.
  now=$(date +@%s.%N)
  find "$results" "$WCP_WORK"/{logs,objects}/ihp-sg13g2/wcp/base -type f -exec touch -c -d "$now" {} +
  set +e
  flow_make -o "$results/1_2_yosys.v" -o "$results/1_2_yosys.sdc" place >"$WCP_WORK/place.log" 2>&1
  status=$?
  set -e
  grep -E "^(floorplan|macros|pins|rules|scan|pdn|spares|ties|unbuffer):|ERROR" "$WCP_WORK/place.log" || true
  [ $status = 0 ] || { echo "run_place: flow failed, see $WCP_WORK/place.log" >&2; exit 1; }
  for stamp in "${pending[@]}"; do
    echo "${stamp#*:}" >"$stamps/${stamp%%:*}.sha"
  done
fi

WCP_RESULTS=$results WCP_SDC=$SDC_FILE SLOW_LIB_FILES="$(config_value SLOW_LIB_FILES)" PLATFORM_DIR=$kit \
  timeout 900 "$OPENROAD_EXE" -exit -threads 4 "$root/flow/report_place.tcl" \
  | tee "$WCP_WORK/report_place.log"
[ "${PIPESTATUS[0]}" = 0 ] || { echo "run_place: the placed report failed" >&2; exit 1; }

# Constraints that match nothing, unconstrained endpoints, loose supplies
if grep -E "STA-0(363|366|367|368|471)|unconstrained endpoints|without a supply" "$WCP_WORK/report_place.log"; then
  echo "run_place: the placed design fails its constraint or supply checks" >&2
  exit 1
fi

# Picture, drawn by OpenROAD itself
if command -v openroad >/dev/null; then
  WCP_DEF=$results/3_place.def WCP_PICTURE=$WCP_WORK/3_place.png WCP_RESOLUTION=4.5 WCP_ROUTING=false \
    PLATFORM_DIR=$kit \
    ADDITIONAL_LEFS="$(config_value ADDITIONAL_LEFS)" QT_QPA_PLATFORM=offscreen \
    timeout 300 openroad -exit "$root/flow/picture.tcl" </dev/null >"$WCP_WORK/picture.log" 2>&1 \
    || echo "run_place: no picture, see $WCP_WORK/picture.log" >&2
fi
