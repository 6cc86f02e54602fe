#!/bin/bash
# Scan shift simulation through every chain of a wcp netlist
# Usage: scan_shift.sh [NETLIST], by default $WCP_FINAL_NETLIST
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath -m "${1:-${WCP_FINAL_NETLIST:-$root/build/flow/results/ihp-sg13g2/wcp/eco/6_final.v}}")
out=$root/build/own/scan
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
[ -s "$netlist" ] || { echo "scan_shift: missing $netlist" >&2; exit 1; }
mkdir -p "$out"
rm -rf "$out/obj" "$out/chains.txt" "$out/sim.log"

# Chains from the netlist
python3 "$root/scripts/scan_chains.py" "$netlist" --plusargs "$out/chains.txt"

# Cell models from the kit's Liberty functions. The clock gate's function is
# a state table, which read_liberty skips, so the testbench model stands in.
timeout 300 yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib; \
  delete sg13g2_slgcp_1; write_verilog -noattr $out/cells.v" >"$out/cells.log" 2>&1 \
  || { echo "scan_shift: cell models failed, see $out/cells.log" >&2; exit 1; }

# Fill and other cells without a function become empty modules, but only
# where the netlist connects nothing to them
python3 - "$netlist" "$out/cells.v" "$root/tb/models/sg13g2_slgcp_1.v" >"$out/stubs.v" <<'PYTHON'
import re, sys
netlist, *models = sys.argv[1:]
defined = set()
for model in models:
    defined |= set(re.findall(r"^\s*module\s+(\w+)", open(model).read(), re.M))
text = open(netlist).read()
for cell in sorted(set(re.findall(r"^\s*(sg13g2_\w+)\s", text, re.M)) - defined):
    if re.search(rf"^\s*{cell}\s+\S+\s*\(\s*\.", text, re.M):
        sys.exit(f"scan_shift: {cell} has connections and no model")
    print(f"module {cell}();\nendmodule\n")
PYTHON

# Build and run
srams="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"
# shellcheck disable=SC2086
timeout 1800 verilator --binary --timing -j 4 --top-module scan_shift_tb -DFUNCTIONAL \
  --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --Mdir "$out/obj" -o scan_shift_tb \
  "$out/cells.v" "$out/stubs.v" "$root/tb/models/sg13g2_slgcp_1.v" $srams "$netlist" "$root/tb/scan_shift_tb.sv" \
  >"$out/build.log" 2>&1 || { echo "scan_shift: the simulation build failed, see $out/build.log" >&2; exit 1; }
# shellcheck disable=SC2046
timeout 1800 "$out/obj/scan_shift_tb" +verilator+rand+reset+2 +verilator+seed+7 +seed=7 $(cat "$out/chains.txt") \
  >"$out/sim.log" 2>&1 || true
grep "^SCAN" "$out/sim.log" || true
wrong=$(sed -n 's/^SCAN FAIL: \([0-9]*\) bits.*/\1/p' "$out/sim.log")
grep -q "^SCAN PASS" "$out/sim.log" && wrong=0
echo "FIGURE scan_shift_bits_wrong ${wrong:-unmeasured}"
grep -q "^SCAN PASS" "$out/sim.log" || { echo "scan_shift: FAIL, see $out/sim.log" >&2; exit 1; }
echo "scan_shift: PASS"
