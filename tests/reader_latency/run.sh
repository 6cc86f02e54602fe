#!/bin/bash
# Reader latency check against copies of the RTL with one tile read stage more and one less
# Usage: run.sh [OUT] [RTL_DIR]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(git -C "$here" rev-parse --show-toplevel)
out=${1:-$root/build/reader_latency}
rtl=${2:-$root/rtl}
plusargs=(+test=vectors +case=rows +seed=5 +period_ns=10)
start=$(date +%s)

fail() {
  echo "reader_latency: $1" >&2
  echo "reader_latency: FAIL after $(( $(date +%s) - start )) s" >&2
  exit 1
}

rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Kit SRAM models and the clock gate model, as the bench's file list names them
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
models=()
while read -r line; do
  case $line in
    +*|'') ;;
    '$PDK_ROOT/'*) models+=("$PDK_ROOT/${line#\$PDK_ROOT/}") ;;
    /*) models+=("$line") ;;
    *) models+=("$root/$line") ;;
  esac
done < "$root/tb/files.f"
[ ${#models[@]} -gt 0 ] || fail "tb/files.f names no model"
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "no model file $model"
done

design_files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
[ -n "$design_files" ] || fail "design.json lists no file"

# Copies of the RTL
# The longer copy puts a second register behind the capture register of
# every tile SRAM, and the shorter one makes the capture register a wire.
# Neither touches the reader, its valid pipeline or the check.
make_copy() {
  local variant=$1
  mkdir -p "$out/$variant/rtl"
  for file in $design_files; do
    cp "$rtl/$(basename "$file")" "$out/$variant/rtl/" || fail "no $(basename "$file") in $rtl"
  done
}

edit_copy() {
  local variant=$1
  local old=$2
  local new=$3
  python3 - "$out/$variant/rtl/wcp_sram_tile.sv" "$old" "$new" <<'EOF' || fail "the $variant copy could not be made"
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"{path}: the text to replace is found {text.count(old)} times, not once")
open(path, "w").write(text.replace(old, new))
EOF
}

capture='  always_ff @(posedge clk) begin
    read_data <= macro_dout;
  end'

make_copy base
make_copy longer
edit_copy longer "$capture" '  logic [31:0] macro_word;

  always_ff @(posedge clk) begin
    macro_word <= macro_dout;
    read_data <= macro_word;
  end'
make_copy shorter
edit_copy shorter "$capture" '  always_comb begin
    read_data = macro_dout;
  end'

for variant in longer shorter; do
  if diff -q "$out/base/rtl/wcp_sram_tile.sv" "$out/$variant/rtl/wcp_sram_tile.sv" > /dev/null; then
    fail "the $variant copy equals the RTL"
  fi
  changed=$({ diff -rq "$out/base/rtl" "$out/$variant/rtl" || [ $? = 1 ]; } | wc -l)
  [ "$changed" = 1 ] || fail "the $variant copy differs from the RTL in $changed files, not 1"
done

# Bench builds and runs, in both simulators
file_list() {
  local variant=$1
  echo +define+FUNCTIONAL
  for file in $design_files; do
    echo "$out/$variant/rtl/$(basename "$file")"
  done
  printf '%s\n' "${models[@]}" "$root/tb/wcp_tb.sv"
}

command -v verilator > /dev/null || fail "no verilator on the PATH"
for variant in base longer shorter; do
  file_list "$variant" > "$out/$variant/files.f"

  "$root/tools/sim.sh" "$out/$variant/files.f" wcp_tb 1 "${plusargs[@]}" > "$out/$variant/four_state.log" 2>&1 &&
    echo 0 > "$out/$variant/four_state.status" || echo $? > "$out/$variant/four_state.status"

  # An optimized build takes minutes and the run a second, so the C++ is compiled without optimization.
  if ! { verilator --cc --exe --main --timing --timescale 1ns/1ps \
           -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
           -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
           --output-groups 4 --output-split-cfuncs 1000 \
           --prefix Vbench --top-module wcp_tb --Mdir "$out/$variant/obj" -o bench \
           -I"$root/tb" $(grep -v '^+' "$out/$variant/files.f") &&
         make -s -C "$out/$variant/obj" -f Vbench.mk -j 4 OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0; } \
       > "$out/$variant/build.log" 2>&1; then
    tail -n 20 "$out/$variant/build.log" >&2
    fail "the $variant bench did not build in Verilator"
  fi
  (cd "$root" && timeout 600 "$out/$variant/obj/bench" +verilator+seed+1 +verilator+rand+reset+2 "${plusargs[@]}") \
    > "$out/$variant/two_state.log" 2>&1 &&
    echo 0 > "$out/$variant/two_state.status" || echo $? > "$out/$variant/two_state.status"
done

# Verdicts
# The unmodified RTL must pass with no message from the check, and each copy
# must bring the check's own message, whatever else fails with it.
message='read latency: the tile read of'
failed=0
printf '%-8s %-11s %-6s %-9s %s\n' variant simulator exit messages verdict
for variant in base longer shorter; do
  for run in four_state two_state; do
    log=$out/$variant/$run.log
    status=$(cat "$out/$variant/$run.status")
    count=$(grep -c "$message" "$log" || true)
    if [ "$variant" = base ]; then
      if [ "$status" = 0 ] && [ "$count" = 0 ] && grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
        verdict=passes
      else
        verdict=FAILED
      fi
    elif [ "$count" -gt 0 ]; then
      verdict=caught
    else
      verdict=MISSED
    fi
    [ "$verdict" = passes ] || [ "$verdict" = caught ] || failed=$((failed + 1))
    printf '%-8s %-11s %-6s %-9s %s\n' "$variant" "$run" "$status" "$count" "$verdict"
  done
done

for variant in longer shorter; do
  for run in four_state two_state; do
    first=$(grep -m 1 "$message" "$out/$variant/$run.log" || true)
    [ -z "$first" ] || echo "$variant, $run: ${first#*read latency: }"
  done
done

[ $failed = 0 ] || fail "$failed of 6 runs went wrong, see $out"
echo "reader_latency: PASS in $(( $(date +%s) - start )) s"
