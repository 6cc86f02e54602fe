#!/bin/bash
# Proof that the gated CORDIC matches its ungated pipeline at the ports, and
# the same proof on a copy with one gate on the wrong enable, which must fail
# Usage: run.sh OUT
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(git -C "$here" rev-parse --show-toplevel)
out=$1
rm -rf "$out"
mkdir -p "$out/wrong_gate"

# The proof's iteration count and depth must follow the design
iterations=$(sed -n 's/.*parameter int CORDIC_ITERATIONS = \([0-9]*\).*/\1/p' "$root/rtl/wcp.sv")
proof_iterations=$(sed -n 's/^prove: .* -G ITERATIONS=\([0-9]*\) .*/\1/p' "$here/cordic_gating.sby")
proof_depth=$(sed -n 's/^prove: depth \([0-9]*\)$/\1/p' "$here/cordic_gating.sby")
if [ -z "$iterations" ] || [ "$proof_iterations" != "$iterations" ] || [ "$proof_depth" != $((iterations + 2)) ]; then
  echo "formal: FAIL, the design has ${iterations:-no} CORDIC iterations and the proof ${proof_iterations:-none} with depth ${proof_depth:-none}" >&2
  exit 1
fi

# Sources
cp "$root/rtl/wcp_cordic.sv" "$root/rtl/wcp_clock_gate.sv" "$root/tb/models/sg13g2_slgcp_1.v" \
  "$here/cordic_gating.sv" "$here/cordic_gating.sby" "$out/"

# Stage 7's angle register on the enable of stage 6
sed 's/^\( *\.enable *\)(load_z\[i\]),$/\1(load_z[i == 7 ? 6 : i]),/' "$root/rtl/wcp_cordic.sv" > "$out/wrong_gate/wcp_cordic.sv"
if [ "$(diff "$root/rtl/wcp_cordic.sv" "$out/wrong_gate/wcp_cordic.sv" | grep -c '^>')" != 1 ]; then
  echo "formal: FAIL, the wrong-gate copy was not made (no single line .enable (load_z[i]))" >&2
  exit 1
fi

# Proofs
cd "$out"
start=$(date +%s)
timeout 3600 sby -j 4 -f cordic_gating.sby prove wrong_gate > sby.log 2>&1 || true
seconds=$(( $(date +%s) - start ))

status() { sed -n "s/.*\[cordic_gating_$1\] DONE (\([A-Z]*\).*/\1/p" sby.log | tail -n 1; }
elapsed() { sed -n "s/.*\[cordic_gating_$1\] summary: Elapsed clock time .*(\([0-9]*\))$/\1/p" sby.log | tail -n 1; }
prove=$(status prove)
wrong_gate=$(status wrong_gate)
prove_seconds=$(elapsed prove)
wrong_gate_seconds=$(elapsed wrong_gate)
echo "formal: gated against ungated ${prove:-no result} in ${prove_seconds:-?} s, wrong-gate copy ${wrong_gate:-no result} in ${wrong_gate_seconds:-?} s"
grep "cordic_gating_wrong_gate\] summary:   failed assertion" sby.log | head -n 3 || true
if [ "$prove" = PASS ] && [ "$wrong_gate" = FAIL ]; then
  echo "formal: PASS in $seconds s"
else
  echo "formal: FAIL, see $out/sby.log" >&2
  exit 1
fi
