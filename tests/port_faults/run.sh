#!/bin/bash
# Port-fault testbench, every test against one RTL folder
# Usage: run.sh RTL_DIR PERIOD_NS [OUT]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(git -C "$here" rev-parse --show-toplevel) || { echo "port_faults: not in a git worktree" >&2; exit 1; }
[ $# -ge 2 ] || { echo "usage: run.sh RTL_DIR PERIOD_NS [OUT]" >&2; exit 2; }
rtl=$1
period=$2
out=${3:-$root/build/port_faults/${period}ns}
tests=(bank_rate rate_long bank_hold resync axi_reset_accept read_before_reset)
jobs_max=4

fail() {
  echo "port_faults: $1" >&2
  echo "port_faults: FAIL" >&2
  exit 1
}

case $period in
  10|8) ;;
  *) fail "period $period ns: only 10 and 8 are speed grades" ;;
esac
[ -d "$rtl" ] || fail "no RTL folder $rtl"
rtl=$(cd "$rtl" && pwd)
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)

# File list: the RTL in the order of design.json, then the kit models
design_files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json") \
  || fail "design.json could not be read"
[ -n "$design_files" ] || fail "design.json lists no file"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
{
  echo +define+FUNCTIONAL
  for file in $design_files; do
    echo "$rtl/$(basename "$file")"
  done
  for model in RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist \
               RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
    echo "$kit/$model.v"
  done
  echo "$root/tb/models/sg13g2_slgcp_1.v"
  echo "$here/port_faults_tb.sv"
} > "$out/files.f"
while read -r file; do
  case $file in
    +*) ;;
    *) [ -f "$file" ] || fail "missing file $file" ;;
  esac
done < "$out/files.f"

# Runs, at most four at once
echo "port_faults: $rtl at $period ns"
run_test() {
  local test=$1 seed=$2
  local started=$(date +%s)
  (cd "$out" && "$root/tools/sim.sh" "$out/files.f" port_faults_tb "$seed" \
     +test="$test" +period_ns="$period") > "$out/$test.log" 2>&1
  echo $? > "$out/$test.status"
  echo $(( $(date +%s) - started )) > "$out/$test.seconds"
}

seed=0
for test in "${tests[@]}"; do
  seed=$((seed + 1))
  while [ "$(jobs -rp | wc -l)" -ge $jobs_max ]; do
    wait -n
  done
  run_test "$test" "$seed" &
done
wait

# Verdicts
passed=0
failed=0
for test in "${tests[@]}"; do
  log=$out/$test.log
  status=$(cat "$out/$test.status" 2>/dev/null || echo none)
  seconds=$(cat "$out/$test.seconds" 2>/dev/null || echo "?")
  last=$(tail -n 1 "$log" 2>/dev/null)
  if [ "$status" = 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q '^ERROR' "$log"; then
    passed=$((passed + 1))
    echo "PASS $test (${seconds} s)"
  else
    failed=$((failed + 1))
    case $status in
      124) reason="time-out" ;;
      0) reason=$(grep -m 1 '^ERROR' "$log" || echo "last line: $last") ;;
      *) reason="exit $status, $(grep -m 1 '^ERROR' "$log" || echo "last line: $last")" ;;
    esac
    echo "FAIL $test (${seconds} s, $log): $reason"
  fi
  grep -h '^rate_long:' "$log" 2>/dev/null || true
done
echo "port_faults: $passed passed, $failed failed at $period ns"
[ $failed -eq 0 ] && [ $passed -eq ${#tests[@]} ]
