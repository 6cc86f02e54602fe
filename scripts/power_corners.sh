#!/bin/bash
# Power of the final wcp layout at three corners, from the bench workload's activity
# Usage: power_corners.sh [RESULTS] [VIEWS], by default the folder of
# $WCP_FINAL_NETLIST and build/views, at the grade of CORE_PERIOD_NS (10 or
# 8); WCP_POWER_OUT moves the output folder from build/power/GRADE and
# WCP_SIGNOFF_REPORT names a sign-off report.json of the same layout and grade.
set -euo pipefail

case ${CORE_PERIOD_NS:-} in
  10) grade=100 ;;
  8) grade=125 ;;
  *) echo "power_corners: set CORE_PERIOD_NS to the core clock period of the grade, 10 or 8" >&2; exit 1 ;;
esac
root=$(cd "$(dirname "$0")/.." && pwd)
results=$(realpath -m "${1:-$(dirname "${WCP_FINAL_NETLIST:-$root/build/flow/results/ihp-sg13g2/wcp/eco/6_final.v}")}")
views=$(realpath -m "${2:-${WCP_VIEWS:-$root/build/views}}")
out=$(realpath -m "${WCP_POWER_OUT:-$root/build/power/$grade}")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
netlist=$results/6_final.v
def=$results/6_final.def
scope=wcp_tb/dut

# Standard-cell corner, SRAM corner. The kit's SRAMs have no -40 C view.
corners="typ_1p20V_25C:typ_1p20V_25C
slow_1p08V_125C:slow_1p08V_125C
fast_1p32V_m40C:fast_1p32V_m55C"
detail=typ_1p20V_25C

missing=0
for file in "$netlist" "$def"; do
  [ -s "$file" ] || { echo "power_corners: missing $file" >&2; missing=1; }
done
while IFS=: read -r cells sram; do
  for file in "$views/wcp_$cells.spef" "$views/wcp_func_${grade}_$cells.sdc"; do
    [ -s "$file" ] || { echo "power_corners: missing $file" >&2; missing=1; }
  done
done <<<"$corners"
[ $missing -eq 0 ] || exit 1
mkdir -p "$out"
rm -rf "${out:?}/sim" "$out"/*_1p*V_* "$out/report.txt"
mkdir -p "$out/sim"
echo "power_corners: $results with the $grade MHz views of $views"

# Workload on the final netlist, as the bench runs it at this grade
start=$SECONDS
plusargs=$(cd "$root" && python3 -c 'import json; print(next(args for args in json.load(open("design.json"))["bench"]["plusargs"] if "+test=workload" in args.split()))')
period=$CORE_PERIOD_NS
printf '%s\n' +define+FUNCTIONAL \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" \
  "$netlist" "$root/tb/wcp_tb.sv" >"$out/sim/files.f"
# shellcheck disable=SC2086
(cd "$root" && tools/activity.sh "$out/sim/files.f" wcp_tb 1 "${scope//\//.}" "$out/sim/nets.saif" \
  $plusargs +period_ns="$period" +cases="$root/tests/cases") >"$out/sim/sim.log" 2>&1 \
  || { echo "power_corners: the workload simulation failed, see $out/sim/sim.log" >&2; exit 1; }
[ "$(tail -n 1 "$out/sim/sim.log")" = "BENCH PASS" ] \
  || { echo "power_corners: the workload did not pass on the netlist, see $out/sim/sim.log" >&2; exit 1; }
[ -s "$out/sim/nets.saif" ] || { echo "power_corners: the simulation wrote no activity" >&2; exit 1; }
python3 "$root/scripts/power_breakdown.py" pins "$out/sim/nets.saif" "$def" "$out/sim/pins.saif"
echo "power_corners: workload $plusargs +period_ns=$period simulated in $((SECONDS - start)) s"

# One timer session a corner, two at a time
run_corner() {
  local cells=$1 sram=$2 begin=$SECONDS status=0
  mkdir -p "$out/$cells"
  POWER_DEF=$def POWER_SDC=$views/wcp_func_${grade}_$cells.sdc POWER_SPEF=$views/wcp_$cells.spef \
    POWER_SAIF=$out/sim/pins.saif POWER_SCOPE=$scope POWER_CORNER=$cells POWER_SRAM_CORNER=$sram \
    POWER_OUT=$out/$cells POWER_DETAIL=$([ "$cells" = "$detail" ] && echo 1 || echo 0) \
    timeout 1800 openroad -no_init -exit -threads 4 "$root/scripts/power_corners.tcl" >"$out/$cells/power.log" 2>&1 \
    || status=$?
  if [ $status -ne 0 ] || ! grep -q "^power_corners: $cells " "$out/$cells/power.log"; then
    echo "power_corners: the $cells session failed (exit $status), see $out/$cells/power.log" >&2
    return 1
  fi
  echo "power_corners: $cells in $((SECONDS - begin)) s"
}

failed=0
pids=()
while IFS=: read -r cells sram; do
  if [ ${#pids[@]} -eq 2 ]; then
    wait "${pids[0]}" || failed=$((failed + 1))
    pids=("${pids[@]:1}")
  fi
  run_corner "$cells" "$sram" &
  pids+=($!)
done <<<"$corners"
for pid in "${pids[@]}"; do
  wait "$pid" || failed=$((failed + 1))
done
[ $failed -eq 0 ] || { echo "power_corners: $failed of 3 corner sessions failed" >&2; exit 1; }

# Tables
reference=()
if [ -n "${WCP_SIGNOFF_REPORT:-}" ]; then
  [ -s "$WCP_SIGNOFF_REPORT" ] || { echo "power_corners: missing $WCP_SIGNOFF_REPORT" >&2; exit 1; }
  reference=(--reference "$WCP_SIGNOFF_REPORT")
fi
mapfile -t names < <(cut -d: -f1 <<<"$corners")
python3 "$root/scripts/power_breakdown.py" report "$out" "$out/sim/nets.saif" "$def" \
  --corners "${names[@]}" --detail "$detail" "${reference[@]}"
echo "power_corners: PASS in $((SECONDS - start)) s"
