#!/bin/bash
# Every (I, Q) pair through release 2.0's CORDIC and release 1.1's
# Usage: run.sh OUT [CORDIC_SOURCE]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(git -C "$here" rev-parse --show-toplevel)
out=$1
source=${2:-$root/rtl/wcp_cordic.sv}
release11=077fa74
shares=8

rm -rf "$out"
mkdir -p "$out/src" "$out/logs"

# Sources
cp "$source" "$out/src/wcp_cordic.sv"
git -C "$root" show "$release11:rtl/wcp_cordic.sv" > "$out/src/release11.sv"
sed 's/^module wcp_cordic\b/module wcp_cordic_release11/' "$out/src/release11.sv" > "$out/src/wcp_cordic_release11.sv"
if [ "$(grep -c '^module wcp_cordic_release11 ' "$out/src/wcp_cordic_release11.sv")" != 1 ]; then
  echo "cordic_exhaustive: FAIL, release 1.1's CORDIC module was not renamed" >&2
  exit 1
fi

iterations=$(sed -n 's/.*parameter int CORDIC_ITERATIONS = \([0-9]*\).*/\1/p' "$root/rtl/wcp.sv")
if [ -z "$iterations" ]; then
  echo "cordic_exhaustive: FAIL, no CORDIC_ITERATIONS in rtl/wcp.sv" >&2
  exit 1
fi

# Model
verilator --cc --exe --build -j 4 -O3 -Wno-fatal -Wno-LATCH \
  --top-module cordic_pair -GITERATIONS="$iterations" \
  -CFLAGS -O2 \
  --Mdir "$out/obj" -o cordic_compare \
  "$root/tb/models/sg13g2_slgcp_1.v" "$root/rtl/wcp_clock_gate.sv" \
  "$out/src/wcp_cordic.sv" "$out/src/wcp_cordic_release11.sv" \
  "$here/cordic_pair.sv" "$here/compare.cpp" > "$out/logs/build.log" 2>&1 ||
  { tail -n 20 "$out/logs/build.log" >&2; echo "cordic_exhaustive: FAIL, the model did not build" >&2; exit 1; }

# Shares, one process each
start=$(date +%s)
pids=()
for share in $(seq 0 $((shares - 1))); do
  timeout 1800 "$out/obj/cordic_compare" "$share" "$shares" > "$out/logs/share$share.log" 2>&1 &
  pids+=($!)
done

# Progress every 20 s, from the last line of each share's log
running() {
  for pid in "${pids[@]}"; do
    if kill -0 "$pid" 2> /dev/null; then
      return 0
    fi
  done
  return 1
}
while running; do
  sleep 20
  done_values=0
  for share in $(seq 0 $((shares - 1))); do
    count=$(sed -n 's/^share [0-9]*: \([0-9]*\) of .*/\1/p' "$out/logs/share$share.log" | tail -n 1)
    done_values=$((done_values + ${count:-0}))
  done
  echo "cordic_exhaustive: $done_values of 65536 I values after $(( $(date +%s) - start )) s"

  # A share that stopped without passing stops the others
  for share in "${!pids[@]}"; do
    if ! kill -0 "${pids[$share]}" 2> /dev/null && ! grep -q "^share $share: PASS, " "$out/logs/share$share.log"; then
      kill "${pids[@]}" 2> /dev/null || true
    fi
  done
done

status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
seconds=$(( $(date +%s) - start ))

# Results
beats=0
corner=0
for share in $(seq 0 $((shares - 1))); do
  line=$(grep "^share $share: PASS, " "$out/logs/share$share.log" || true)
  if [ -z "$line" ]; then
    grep -v " I values, " "$out/logs/share$share.log" >&2 || echo "share $share: stopped without a result" >&2
    status=1
    continue
  fi
  beats=$((beats + $(echo "$line" | awk '{print $4}')))
  corner=$((corner + $(echo "$line" | awk '{print $6}')))
done
if [ "$status" = 0 ] && [ "$beats" = $((1 << 32)) ] && [ "$corner" = 32768 ]; then
  echo "cordic_exhaustive: PASS, $beats beats with $iterations iterations, $corner with I < 0 and Q = -32768, in $seconds s"
else
  echo "cordic_exhaustive: FAIL, $beats beats passed and $corner at I < 0 and Q = -32768, in $seconds s; see $out/logs" >&2
  exit 1
fi
