#!/bin/bash
# Proofs that the two surviving mutants of the sign-off draw change no port of
# their unit, each with a mutant that does and a false property, which must fail
# Usage: run.sh OUT
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(git -C "$here" rev-parse --show-toplevel)
out=$1
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "formal mutants: FAIL, $1" >&2
  exit 1
}

# The proofs are written for 14 phase bits
iterations=$(sed -n 's/.*parameter int CORDIC_ITERATIONS = \([0-9]*\).*/\1/p' "$root/rtl/wcp.sv")
[ "$iterations" = 14 ] || fail "the design has ${iterations:-no} CORDIC iterations and the proofs 14"

# mutate FILE MODULE OUTFILE SED: a copy of FILE whose module is MODULE_mutant,
# changed by SED in exactly one line
mutate() {
  local file=$1 module=$2 target=$3 script=$4
  mkdir -p "$(dirname "$target")"
  sed -e "s/^module $module #(/module ${module}_mutant #(/" -e "$script" "$root/rtl/$file" > "$target"
  local changed
  changed=$(diff "$root/rtl/$file" "$target" | grep -c '^>' || true)
  [ "$changed" = 2 ] || fail "$target changes $changed lines, expected the module line and one more"
}

# Threshold unit: bit 8 of phase1_line's prefill, at stage 2 (the survivor)
# and at stage 0, which reaches thr_phase1
threshold=$out/threshold
mkdir -p "$threshold"
cp "$root/rtl/wcp_threshold.sv" "$root/rtl/wcp_clock_gate.sv" "$root/tb/models/sg13g2_slgcp_1.v" \
  "$here/threshold_miter.sv" "$here/threshold.sby" "$threshold/"
for stage in 2 0; do
  mutate wcp_threshold.sv wcp_threshold "$threshold/stage$stage/wcp_threshold_mutant.sv" \
    "s/^\( *\)phase1_line\[i\] <= in_phase1;/\1phase1_line[i] <= i == $stage ? in_phase1 ^ PHASE_BITS'(1 << 8) : in_phase1;/"
done

# Lane 1's decimator: sum_control reset to 1 (the survivor) and to 4, whose
# ping start bit reaches out_ping_start
decimator=$out/decimator
mkdir -p "$decimator"
cp "$root/rtl/wcp_decimator.sv" "$root/rtl/wcp_sram_dec.sv" "$root/rtl/wcp_clock_gate.sv" \
  "$root/tb/models/sg13g2_slgcp_1.v" "$here/sram_2p_cut.sv" "$here/decimator_miter.sv" "$here/decimator.sby" \
  "$decimator/"
mutate wcp_decimator.sv wcp_decimator "$decimator/reset_one/wcp_decimator_mutant.sv" \
  "s/^\( *\)sum_control <= 5'd0;/\1sum_control <= 5'd1;/"
mutate wcp_decimator.sv wcp_decimator "$decimator/reset_four/wcp_decimator_mutant.sv" \
  "s/^\( *\)sum_control <= 5'd0;/\1sum_control <= 5'd4;/"

# Proofs, two at a time
start=$(date +%s)
(cd "$threshold" && timeout 1800 sby -j 2 -f threshold.sby > sby.log 2>&1 || true) &
(cd "$decimator" && timeout 1800 sby -j 2 -f decimator.sby > sby.log 2>&1 || true) &
wait
seconds=$(( $(date +%s) - start ))

status() { sed -n "s/.*\[$2_$3\] DONE (\([A-Z]*\).*/\1/p" "$1/sby.log" | tail -n 1; }
elapsed() { sed -n "s/.*\[$2_$3\] summary: Elapsed clock time .*(\([0-9]*\))$/\1/p" "$1/sby.log" | tail -n 1; }

verdict=0
check() {
  local folder=$1 unit=$2 task=$3 wanted=$4 what=$5 got
  got=$(status "$folder" "$unit" "$task")
  echo "formal mutants: $unit $task (${what}) ${got:-no result} in $(elapsed "$folder" "$unit" "$task") s, expected $wanted"
  grep "\[${unit}_${task}\] summary:   failed assertion" "$folder/sby.log" | head -n 2 || true
  [ "$got" = "$wanted" ] || verdict=1
}

check "$threshold" threshold prove PASS "stage 2 of the prefill, by induction"
check "$threshold" threshold stage0 FAIL "stage 0, must reach thr_phase1"
check "$threshold" threshold short_rows FAIL "stage 2 with rows of two pairs, outside the contract"
check "$threshold" threshold never_valid FAIL "false property: thr_valid never rises"
check "$decimator" decimator prove PASS "sum_control reset to 1, by induction"
check "$decimator" decimator ping_bit FAIL "sum_control reset to 4, must reach out_ping_start"
check "$decimator" decimator never_dirty FAIL "false property: the copies' SRAMs never differ"

if [ $verdict = 0 ]; then
  echo "formal mutants: PASS in $seconds s"
else
  fail "see $threshold/sby.log and $decimator/sby.log"
fi
