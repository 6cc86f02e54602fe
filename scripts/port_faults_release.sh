#!/bin/bash
# Port-fault tests on rtl/ and on an earlier release's RTL, at both core periods
# Usage: port_faults_release.sh OUT COMMIT
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
[ $# -eq 2 ] || { echo "usage: port_faults_release.sh OUT COMMIT" >&2; exit 2; }
out=$(mkdir -p "$1" && cd "$1" && pwd)
commit=$2
tests=(bank_rate rate_long bank_hold resync axi_reset_accept read_before_reset)

# The release's RTL from its commit
rm -rf "$out/release"
mkdir -p "$out/release"
git -C "$root" archive "$commit" rtl | tar -x -C "$out/release" \
  || { echo "port_faults_release: no RTL at commit $commit" >&2; exit 1; }

# Each test must pass on rtl/ and fail on the release's RTL
failed=0
for period in 10 8; do
  for side in main release; do
    if [ $side = main ]; then rtl=$root/rtl; else rtl=$out/release/rtl; fi
    log=$out/${side}_${period}ns.txt
    "$root/tests/port_faults/run.sh" "$rtl" "$period" "$out/${side}_${period}ns" >"$log" 2>&1 || true
    for test in "${tests[@]}"; do
      line=$(grep -E "^(PASS|FAIL) $test " "$log" || true)
      [ -n "$line" ] || { echo "$side at $period ns: no result for $test"; failed=1; continue; }
      result=${line%% *}
      if [ $side = main ] && [ "$result" != PASS ]; then
        echo "$side at $period ns: $test should pass: $line"; failed=1
      elif [ $side = release ] && [ "$result" != FAIL ]; then
        echo "$side at $period ns: $test should fail on $commit's RTL: $line"; failed=1
      else
        echo "$side at $period ns: $test ${result}"
      fi
      if [ $side = release ]; then
        grep -m 1 '^ERROR' "$out/${side}_${period}ns/$test.log" | cut -c1-200 || true
      fi
    done
    grep -E '^rate_long:' "$log" | sed "s/^/$side at $period ns: /" || true
  done
done
[ $failed -eq 0 ] && echo "port_faults_release: PASS" || { echo "port_faults_release: FAIL"; exit 1; }
