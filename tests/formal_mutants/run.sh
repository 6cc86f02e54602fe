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

# Both lanes: the reset of lane 0's CORDIC wanted stage 7 only (the survivor)
# and of stages 1 to 14, and the reset of control stage 7, whose kept beat
# reaches the decimator SRAMs. The lane copy only instantiates the mutant
# CORDIC.
lanes=$out/lanes
mkdir -p "$lanes"
cp "$root/rtl/wcp_gain.sv" "$root/rtl/wcp_cordic.sv" "$root/rtl/wcp_decimator.sv" "$root/rtl/wcp_logcomp.sv" \
  "$root/rtl/wcp_lane.sv" "$root/rtl/wcp_sram_dec.sv" "$root/rtl/wcp_clock_gate.sv" "$root/tb/models/sg13g2_slgcp_1.v" \
  "$here/sram_2p_cut.sv" "$here/lanes_miter.sv" "$here/lanes.sby" "$lanes/"
mutate wcp_lane.sv wcp_lane "$lanes/wcp_lane_mutant.sv" \
  "s/^\( *\)wcp_cordic #(/\1wcp_cordic_mutant #(/"
mutate wcp_cordic.sv wcp_cordic "$lanes/stage7/wcp_cordic_mutant.sv" \
  "s/^\( *\)wanted\[i+1\]  <= 1'b0;/\1wanted[i+1]  <= i == 6 ? wanted[i] : 1'b0;/"
mutate wcp_cordic.sv wcp_cordic "$lanes/every_stage/wcp_cordic_mutant.sv" \
  "s/^\( *\)wanted\[i+1\]  <= 1'b0;/\1wanted[i+1]  <= wanted[i];/"
mutate wcp_cordic.sv wcp_cordic "$lanes/kept_control/wcp_cordic_mutant.sv" \
  "s/^\( *\)control\[i+1\] <= 5'd0;/\1control[i+1] <= i == 6 ? control[i] : 5'd0;/"

# Proofs, two at a time
start=$(date +%s)
(cd "$threshold" && timeout 600 sby -j 2 -f threshold.sby > sby.log 2>&1 || true) &
(cd "$lanes" && timeout 600 sby -j 2 -f lanes.sby > sby.log 2>&1 || true) &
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
check "$lanes" lanes prove PASS "wanted stage 7 kept in reset, by induction"
check "$lanes" lanes every_stage PASS "wanted stages 1 to 14 kept in reset, by induction"
check "$lanes" lanes kept_control FAIL "control stage 7 kept in reset, must reach the SRAM pins"
check "$lanes" lanes never_written FAIL "false property: lane 0 never writes its slot 0 SRAM"

if [ $verdict = 0 ]; then
  echo "formal mutants: PASS in $seconds s"
else
  fail "see $threshold/sby.log and $lanes/sby.log"
fi
