#!/bin/bash
# Hand-off views of the routed wcp
set -euo pipefail

: "${OPENROAD_EXE:?set OPENROAD_EXE to the router}"
root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-$root/build/flow}
views=${2:-$root/build/views}
final=$work/results/ihp-sg13g2/wcp/eco
kit=$root/build/kit/ihp-sg13g2
logs=$views/logs
macros="RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist"
modes="func shift"
open_timer=${OPEN_TIMER:-openroad}

# Standard-cell corner, SRAM corner and capacitance factor. The kit's SRAMs
# have no -40 C view, so the fast corner takes their -55 C one. The wire
# capacitance is the nominal extraction scaled as in sign-off.
corners="slow_1p08V_125C:slow_1p08V_125C:1.12
typ_1p20V_25C:typ_1p20V_25C:1.00
fast_1p32V_m40C:fast_1p32V_m55C:0.88"

# Speed grades: the core clock period in ns and the name in MHz. Both are
# judged on this one layout, so only the constraints and models differ.
grades="10:100
8:125"

for view in 6_final.odb 6_final.def 6_final.gds; do
  [ -s "$final/$view" ] || { echo "views: missing $final/$view" >&2; exit 1; }
done
[ -d "$kit/lib" ] || { echo "views: no kit copy in $kit" >&2; exit 1; }
mkdir -p "$views" "$logs"
rm -f "$views"/wcp* "$views"/check*.txt "$views/README" "$logs"/*

run_tool() {
  local log=$1; shift
  timeout 1800 "$OPENROAD_EXE" -exit -threads 4 "$@" >"$log" 2>&1 \
    || { echo "views: $* failed, see $log" >&2; exit 1; }
}

libraries() {
  local list="$kit/lib/sg13g2_stdcell_$1.lib" macro
  for macro in $macros; do
    list="$list $kit/lib/${macro}_$2.lib"
  done
  echo "$list"
}

export WCP_ROOT=$root WCP_VIEWS=$views WCP_LOGS=$logs WCP_DB=$final/6_final.odb
export WCP_FLOW=$root/flow WCP_MACROS=$macros PLATFORM_DIR=$kit

# Netlist and parasitics
# The router's own extraction leaves out the via resistance, which on the
# 1.9 mm wire of fbus_out_strobe[3] gave 916 ohm against the sign-off
# extraction's 1,697, so the parasitics come from OpenROAD's extraction.
run_tool "$logs/netlist.log" "$root/flow/views_netlist.tcl"
WCP_DEF=$final/6_final.def OPENROAD_EXE=$open_timer \
  run_tool "$logs/extract.log" "$root/flow/views_extract.tcl"
while IFS=: read -r cells sram factor; do
  python3 "$root/scripts/views_spef.py" "$logs/wcp_nominal.spef" "$views/wcp_$cells.spef" "$factor"
done <<<"$corners"
rm "$logs/wcp_nominal.spef"

# Layout
cp "$final/6_final.gds" "$views/wcp.gds"
python3 "$root/scripts/views_gds.py" "$views/wcp.gds" "$views/wcp.v" "$kit/gds" $macros | tee "$logs/gds.log"

# Abstract
run_tool "$logs/abstract.log" "$root/flow/abstract.tcl"
grep "^views:" "$logs/abstract.log"

# Constraints, timing models and the timing of the views, for each grade
# The constraints are written in OpenROAD's timer, the one sign-off runs,
# since the port budgets count from the register that its own reckoning puts
# nearest the mean clock arrival. The router's timer leaves the scan lockup
# latches out of that mean and picked another register on clk_fbus at the
# typical corner, 10.6 ps later than sign-off's.
views_grade() {
  local period=$1 grade=$2 cells sram factor mode timer executable sdc
  export CORE_PERIOD_NS=$period WCP_GRADE=$grade

  # Constraints of each mode, written by the timer so that they stand alone
  while IFS=: read -r cells sram factor; do
    for mode in $modes; do
      WCP_MODE=$mode WCP_CORNER=$cells WCP_LIBS=$(libraries "$cells" "$sram") WCP_DEF=$final/6_final.def \
        OPENROAD_EXE=$open_timer run_tool "$logs/sdc_${mode}_${grade}_$cells.log" "$root/flow/views_sdc.tcl"
      sdc=$views/wcp_${mode}_${grade}_$cells.sdc
      if grep -nE '^[[:space:]]*(source|read_sdc|include)[[:space:]]|[[:space:]"{]/[[:alnum:]_.]' "$sdc"; then
        echo "views: $sdc names a file outside itself" >&2
        exit 1
      fi
    done
  done <<<"$corners"

  # Timing models, from the functional constraints without the driving cell
  # on every input, which would count the slow library's buffer into each arc
  while IFS=: read -r cells sram factor; do
    grep -v '^set_driving_cell' "$views/wcp_func_${grade}_$cells.sdc" >"$logs/model_${grade}_$cells.sdc"
    WCP_CORNER=$cells WCP_LIBS=$(libraries "$cells" "$sram") WCP_MODEL_SDC=$logs/model_${grade}_$cells.sdc \
      run_tool "$logs/model_${grade}_$cells.log" "$root/flow/views.tcl"
    [ -s "$views/wcp_${grade}_$cells.lib" ] || { echo "views: no Liberty for $cells at $grade MHz" >&2; exit 1; }
  done <<<"$corners"

  # Timing from the views alone, in the router's timer and in OpenROAD's,
  # which sign-off uses
  while IFS=: read -r cells sram factor; do
    for mode in $modes; do
      for timer in router openroad; do
        executable=$OPENROAD_EXE
        [ "$timer" = router ] || executable=$open_timer
        WCP_TIMER=$timer WCP_MODE=$mode WCP_CORNER=$cells WCP_LIBS=$(libraries "$cells" "$sram") \
          OPENROAD_EXE=$executable run_tool "$logs/check_${timer}_${mode}_${grade}_$cells.log" "$root/flow/views_check.tcl"
        grep "^views_check:" "$logs/check_${timer}_${mode}_${grade}_$cells.log"
      done
    done
  done <<<"$corners" >"$views/check_$grade.txt"
}

# The two grades run side by side, one tool session each.
pids=()
while IFS=: read -r period grade; do
  views_grade "$period" "$grade" &
  pids+=($!)
done <<<"$grades"
failed=0
for pid in "${pids[@]}"; do
  wait "$pid" || failed=$((failed + 1))
done
[ $failed -eq 0 ] || { echo "views: $failed of 2 grades failed" >&2; exit 1; }
cat "$views"/check_*.txt

# Contents
{
  echo "wcp hand-off views, written by flow/views.sh from $final"
  echo
  echo "The layout, netlist, abstract and parasitics serve both speed grades. The"
  echo "constraints and timing models are written for each grade, named by its core"
  echo "clock rate in MHz. The shift mode runs at 25 MHz in either grade, so its"
  echo "constraints are the same in both sets."
  echo
  echo "wcp.gds                     layout with the SRAMs merged in"
  echo "wcp.lef                     abstract; supply pins on TopMetal1, reserved Metal5 tracks and TopMetal2 free"
  echo "wcp.v                       final netlist"
  echo "wcp_CORNER.spef             parasitics, nominal extraction with capacitance scaled by the factor below"
  echo "wcp_GRADE_CORNER.lib        timing model of the func mode"
  echo "wcp_MODE_GRADE_CORNER.sdc   constraints of the func and shift modes"
  echo "check_GRADE.txt             worst slack of each path group, timed from these views alone"
  echo "logs/                       logs of the steps above"
  echo
  echo "Grade     clk_core   clk_axi   clk_fbus   Files"
  while IFS=: read -r period grade; do
    printf '%-9s %-10s %-9s %-10s %s\n' "$grade MHz" "$period ns" "$((2 * period)) ns" "8 ns" "wcp_*_${grade}_CORNER.*, check_$grade.txt"
  done <<<"$grades"
  echo
  echo "Corner            Standard cells                 SRAMs                                Capacitance"
  while IFS=: read -r cells sram factor; do
    printf '%-17s %-30s %-36s %s\n' "$cells" "sg13g2_stdcell_$cells" "RM_IHPSG13_*_$sram" "$factor"
  done <<<"$corners"
} >"$views/README"
ls "$views"
