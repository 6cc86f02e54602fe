#!/bin/bash
# Test row_error_reset on release 5.0's RTL and on the main line's, at both core periods
# Usage: row_error_bench.sh OUT RTL_50 [RTL_60]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
[ $# -ge 2 ] || { echo "usage: row_error_bench.sh OUT RTL_50 [RTL_60]" >&2; exit 2; }
out=$(mkdir -p "$1" && cd "$1" && pwd)
declare -A rtl=([5.0]=$2 [6.0]=${3:-$root/rtl})
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# The joined entry of design.json runs with its position as the simulator's
# seed, as the bench target runs it. The test alone runs with the same seed.
joined="+test=axi,fbus,row_error_reset +seed=11"
seed=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["plusargs"].index(sys.argv[2]) + 1)' \
  "$root/design.json" "$joined")
entries=("$joined" "+test=row_error_reset +seed=11")
erratum="row error at R, R+1 no clk_axi edge, core reset alone"

# File lists in the bench target's order, with the release's RTL folder
for release in 5.0 6.0; do
  folder=$(cd "${rtl[$release]}" && pwd)
  list=$out/files_$release.f
  {
    echo "+define+FUNCTIONAL"
    python3 -c 'import json, sys; [print(sys.argv[1] + "/" + name.rsplit("/", 1)[1]) for name in json.load(open(sys.argv[2]))["files"]]' \
      "$folder" "$root/design.json"
    for model in RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist \
        RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
      echo "$sram/$model.v"
    done
    echo "$root/tb/models/sg13g2_slgcp_1.v"
    python3 -c 'import json, sys; [print(sys.argv[1] + "/" + name) for name in json.load(open(sys.argv[2]))["bench"]["files"]]' \
      "$root" "$root/design.json"
  } >"$list"
  while read -r path; do
    case $path in +*) continue ;; esac
    [ -s "$path" ] || { echo "row_error_bench: missing $path" >&2; exit 1; }
  done <"$list"
done

# Outcome of one run: pass, erratum (the one error of the erratum's case) or
# other. Every outcome also needs the run's period and the 12 core reset
# cases placed as planned.
outcome() {
  local log=$1 status=$2 period=$3 errors
  grep -q "clk_core period $period\.000 ns" "$log" || { echo other; return; }
  grep -q "row_error: 12 of 12 core reset cases placed as planned" "$log" || { echo other; return; }
  errors=$(grep -c '^ERROR' "$log" || true)
  if [ "$status" -eq 0 ] && [ "$errors" -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ]; then
    echo pass
  elif [ "$status" -ne 0 ] && [ "$errors" -eq 1 ] && grep -q "^ERROR .*: $erratum: " "$log" \
      && grep -q "^BENCH FAIL: 1 errors in test" "$log"; then
    echo erratum
  else
    echo other
  fi
}

# Runs
declare -A expected=([5.0]=erratum [6.0]=pass)
passed=0
failed=0
number=0
cd "$root"
for release in 5.0 6.0; do
  for period in 10 8; do
    for entry in "${entries[@]}"; do
      number=$((number + 1))
      log=$out/run$number.log
      start=$(date +%s)
      status=0
      # shellcheck disable=SC2086
      "$root/tools/sim.sh" "$out/files_$release.f" wcp_tb "$seed" $entry +period_ns=$period >"$log" 2>&1 || status=$?
      seconds=$(($(date +%s) - start))
      result=$(outcome "$log" "$status" "$period")
      if [ "$result" = "${expected[$release]}" ]; then
        passed=$((passed + 1)); verdict=PASS
      else
        failed=$((failed + 1)); verdict=FAIL
      fi
      echo "$verdict release $release, $period ns, $entry: $result, expected ${expected[$release]} (exit $status, $seconds s, $log)"
      grep '^ERROR' "$log" | sed 's/^/    /' || true
    done
  done
done
echo "row_error_bench: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
