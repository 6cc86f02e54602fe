#!/bin/bash
# Static IR drop of the final wcp layout at the typical and fast corners
# Usage: ir_corners.sh [RESULTS] [POWER], by default the ECO results and the
# output of scripts/power_corners.sh for the same layout and the grade of
# CORE_PERIOD_NS (build/power/GRADE); WCP_IR_OUT moves the output folder from
# build/ir/GRADE.
set -euo pipefail

case ${CORE_PERIOD_NS:-} in
  10) grade=100 limits=wcp.limits.toml ;;
  8) grade=125 limits=wcp125.limits.toml ;;
  *) echo "ir_corners: set CORE_PERIOD_NS to the core clock period of the grade, 10 or 8" >&2; exit 1 ;;
esac
root=$(cd "$(dirname "$0")/.." && pwd)
results=$(realpath -m "${1:-$root/build/flow/results/ihp-sg13g2/wcp/eco}")
power=$(realpath -m "${2:-${WCP_POWER_OUT:-$root/build/power/$grade}}")
out=$(realpath -m "${WCP_IR_OUT:-$root/build/ir/$grade}")
def=$results/6_final.def

# Corner and its supply in volts
corners="typ_1p20V_25C:1.20
fast_1p32V_m40C:1.32"

missing=0
[ -s "$def" ] || { echo "ir_corners: missing $def" >&2; missing=1; }
while IFS=: read -r corner volts; do
  [ -s "$power/$corner/instances.tsv" ] || { echo "ir_corners: missing $power/$corner/instances.tsv" >&2; missing=1; }
done <<<"$corners"
[ $missing -eq 0 ] || exit 1

rm -rf "$out"
mkdir -p "$out"

# One session a corner, one at a time, since each holds the whole grid
report=$out/report.txt
printf '%-16s %7s %5s %9s %9s %7s %9s\n' corner supply net worst_mv mean_mv pct power_mw >"$report"
while IFS=: read -r corner volts; do
  mkdir -p "$out/$corner"
  log=$out/$corner/ir.log
  status=0
  IR_DEF=$def IR_POWER=$power/$corner/instances.tsv IR_VOLTAGE=$volts IR_OUT=$out/$corner \
    timeout 1800 openroad -no_init -exit -threads 4 "$root/scripts/ir_corners.tcl" >"$log" 2>&1 || status=$?
  if [ $status -ne 0 ] || ! grep -q "^ir_corners: done" "$log"; then
    grep "^ir_corners:" "$log" >&2 || true
    echo "ir_corners: the $corner session failed (exit $status), see $log" >&2
    exit 1
  fi
  grep "^ir_corners:" "$log" | grep -v "done$"
  milliwatts=$(sed -n 's/^ir_corners: [0-9]* instances, \([0-9.]*\) mW$/\1/p' "$log")
  [ -n "$milliwatts" ] || { echo "ir_corners: no power total in $log" >&2; exit 1; }

  # The grid report of each net, in the order the nets were analyzed
  for net in VDD VSS; do
    figures=$(awk -v net="$net" '
      $1 == "Net" && $3 == net { found = 1; next }
      found && /^Average IR drop/ { mean = $5 }
      found && /^Worstcase IR drop/ { print mean, $4; exit }
    ' "$log")
    read -r mean worst <<<"$figures"
    if ! [[ "$mean" =~ ^[0-9.]+e[-+][0-9]+$ && "$worst" =~ ^[0-9.]+e[-+][0-9]+$ ]]; then
      echo "ir_corners: no drop of $net in $log" >&2
      exit 1
    fi
    awk -v corner="$corner" -v volts="$volts" -v net="$net" -v worst="$worst" -v mean="$mean" -v power="$milliwatts" \
      'BEGIN { printf "%-16s %6.2fV %5s %9.3f %9.3f %6.3f%% %9.3f\n", corner, volts, net, worst * 1e3, mean * 1e3, 100 * worst / volts, power }' \
      >>"$report"
  done
done <<<"$corners"
cat "$report"

# Each rail at each corner within the specification's drop limit
limit=$(python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["limits"]["ir_drop_pct"])' \
  "$root/signoff/$limits")
awk -v limit="$limit" '{ sub("%", "", $6); if ($6 + 0 > limit + 0) { over++; print "ir_corners: " $1 " " $3 " drops " $6 "%, over " limit "%" } }
  END { exit over > 0 }' "$report" || { echo "ir_corners: FAIL" >&2; exit 1; }
echo "ir_corners: PASS at $grade MHz, every rail within $limit%"
