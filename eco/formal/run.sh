#!/bin/bash
# Induction proof that the stall condition's "past the discard state" and
# "needs a bank" terms never decide it (hand mutants 09 and 10), with a
# property that must fail and a cover of the reset case that must be reached
# Usage: run.sh PATCHED_RTL_FOLDER OUT
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
rtl=$1
out=$2
rm -rf "$out"
mkdir -p "$out"
cp "$rtl/wcp_ingress.sv" "$out/wcp_ingress.sv"
patch -s -d "$out" -p1 < "$here/ingress_props.patch"

# The staged set's clock gate passes the clock, which the properties never
# read
cat > "$out/clock_gate.sv" <<'VERILOG'
module wcp_clock_gate (input logic clk, input logic enable, input logic test_enable, output logic gated_clk);
  assign gated_clk = clk;
endmodule
VERILOG
cp "$here/stall_terms.sby" "$out/"

cd "$out"
timeout 900 sby -f stall_terms.sby prove cover bad > sby.log 2>&1 || true
status() { sed -n "s/.*\[stall_terms_$1\] DONE (\([A-Z]*\).*/\1/p" sby.log | tail -n 1; }
prove=$(status prove)
cover=$(status cover)
bad=$(status bad)
echo "formal: prove ${prove:-none}, cover ${cover:-none}, deliberately false property ${bad:-none}"
if [ "$prove" = PASS ] && [ "$cover" = PASS ] && [ "$bad" = FAIL ]; then
  echo "formal: PASS"
else
  echo "formal: FAIL, see $out/sby.log" >&2
  exit 1
fi
