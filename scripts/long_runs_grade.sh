#!/bin/bash
# Long testbench runs at one speed grade: long_runs_grade.sh GRADE [OUT]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
grade=${1:-}
case $grade in
  100) design=$root/design.json period=10 ;;
  125) design=$root/design125.json period=8 ;;
  *) echo "long_runs_grade: GRADE must be 100 or 125, not '$grade'" >&2; exit 2 ;;
esac
out=$(mkdir -p "${2:-$root/build/long_runs/$grade}" && cd "${2:-$root/build/long_runs/$grade}" && pwd)
script=${LONG_RUNS_SCRIPT:-$root/tb/long_runs.sh}
summary=$out/result.txt
rm -f "$summary"

fail() {
  echo "long_runs_grade: FAIL at $grade MHz, $1" | tee "$summary" >&2
  exit 1
}

# Inputs
[ -f "$script" ] || fail "no script $script"
[ -s "$design" ] || fail "no design file $design"
command -v verilator >/dev/null || fail "no verilator on PATH"
design_period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
[ "$design_period" = "$period" ] || fail "$design gives a core period of $design_period ns, not $period ns"

# Scratch tree
# The script takes the period from design.json beside its own folder and runs
# from that tree, so the tree holds the grade's design file as design.json and
# reaches the RTL, the bench and the test cases through links. The script
# itself is the locked one, run through the link.
tree=$out/tree
rm -rf "$tree"
mkdir -p "$tree/tb"
cp "$design" "$tree/design.json"
for name in rtl tests; do
  ln -s "$root/$name" "$tree/$name"
done
for path in "$root"/tb/*; do
  ln -s "$path" "$tree/tb/$(basename "$path")"
done
if [ -n "${LONG_RUNS_SCRIPT:-}" ]; then
  ln -sfn "$script" "$tree/tb/long_runs.sh"
fi

# Runs
log=$out/long_runs.log
start=$(date +%s)
status=0
bash "$tree/tb/long_runs.sh" "$tree/rtl" "$out/work" >"$log" 2>&1 || status=$?
seconds=$(($(date +%s) - start))
cat "$log"

# Verdict
# Exit status, the closing line, one PASS line a run and the period that
# every run log reports must all agree.
[ "$status" -eq 0 ] || fail "the script exited $status after $seconds s, see $log"
closing=$(grep -E '^long_runs: PASS, [0-9]+ runs$' "$log" | tail -n 1 || true)
[ -n "$closing" ] || fail "no pass line in $log"
runs=$(echo "$closing" | sed -E 's/.* ([0-9]+) runs$/\1/')
passed=$(grep -c '^PASS ' "$log" || true)
[ "$runs" -gt 0 ] && [ "$passed" -eq "$runs" ] || fail "$passed PASS lines for $runs runs in $log"
for number in $(seq 1 "$runs"); do
  run_log=$out/work/run$number.log
  [ -s "$run_log" ] || fail "no $run_log"
  grep -q "clk_core period $period\.000 ns" "$run_log" || fail "$run_log does not report a $period ns core period"
done
echo "long_runs_grade: PASS at $grade MHz ($period ns), $runs runs, $seconds s" | tee "$summary"
