#!/bin/bash
# Four-state reset check of the wcp RTL: no control output unknown after reset
# Usage: reset_xcheck.sh [RTL_FOLDER]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
out=$root/build/own/reset
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"
rm -f "$out/sim.log"

# File list: the RTL in the order of design.json, the kit's SRAM models, the
# clock gate's model and the testbench
{
  echo "+define+FUNCTIONAL"
  for model in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
      RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist; do
    echo "$sram/$model.v"
  done
  python3 -c 'import json, sys; [print(sys.argv[1] + "/" + name.rsplit("/", 1)[1]) for name in json.load(open(sys.argv[2]))["files"]]' \
    "$rtl" "$root/design.json"
  echo "$root/tb/models/sg13g2_slgcp_1.v"
  echo "$root/tb/reset_xcheck_tb.sv"
} >"$out/files.f"
while read -r path; do
  case $path in +*) continue ;; esac
  [ -s "$path" ] || { echo "reset_xcheck: missing $path" >&2; exit 1; }
done <"$out/files.f"

status=0
"$root/tools/sim.sh" "$out/files.f" reset_xcheck_tb 1 >"$out/sim.log" 2>&1 || status=$?
grep "^XCHECK" "$out/sim.log" || true
unknown=$(sed -n 's/^XCHECK FAIL: \([0-9]*\) unknown.*/\1/p' "$out/sim.log")
grep -q "^XCHECK PASS" "$out/sim.log" && unknown=0
echo "FIGURE reset_unknown_control_outputs ${unknown:-unmeasured}"
if [ "$status" -ne 0 ] || ! grep -q "^XCHECK PASS" "$out/sim.log"; then
  echo "reset_xcheck: FAIL (simulator exit $status), see $out/sim.log" >&2
  exit 1
fi
echo "reset_xcheck: PASS"
