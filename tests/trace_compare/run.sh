#!/bin/bash
# Every bench run on a release's RTL and on the new RTL, compared signal by signal
# Usage: run.sh OUT [RTL_DIR [RELEASE]], RELEASE 1.1 (default) or 2.0
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(git -C "$here" rev-parse --show-toplevel)
out=$1
rtl=${2:-$root/rtl}
release=${3:-1.1}
start=$(date +%s)

fail() {
  echo "trace_compare: $1" >&2
  echo "trace_compare: FAIL after $(( $(date +%s) - start )) s" >&2
  exit 1
}

case $release in
  1.1) reference=077fa74 ;;
  2.0) reference=bb3d691 ;;
  *) fail "no release $release, only 1.1 and 2.0" ;;
esac

rm -rf "$out"
mkdir -p "$out/reference/rtl" "$out/new/rtl" "$out/logs"
out=$(cd "$out" && pwd)

# Sources of both designs, each in the order of its own design.json
design_files() {
  python3 -c 'import json, sys; print("\n".join(json.load(sys.stdin)["files"]))'
}

git -C "$root" show "$reference:design.json" > "$out/reference/design.json" ||
  fail "release $release ($reference) is not in the repository"
reference_list=$(design_files < "$out/reference/design.json") && [ -n "$reference_list" ] ||
  fail "release $release's design.json lists no file"
reference_files=()
for file in $reference_list; do
  git -C "$root" show "$reference:$file" > "$out/reference/rtl/$(basename "$file")" ||
    fail "release $release has no $file"
  reference_files+=("$out/reference/rtl/$(basename "$file")")
done

new_list=$(design_files < "$root/design.json") && [ -n "$new_list" ] ||
  fail "design.json lists no file"
new_files=()
for file in $new_list; do
  cp "$rtl/$(basename "$file")" "$out/new/rtl/" || fail "no $(basename "$file") in $rtl"
  new_files+=("$out/new/rtl/$(basename "$file")")
done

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

# The models are read through copies that keep them out of the trace. Note
# that a tracing_off in a Verilator configuration file leaves the macros'
# ports in the trace.
mkdir -p "$out/models"
model_copies=()
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "no model file $model"
  { echo '/* verilator tracing_off */'; cat "$model"; } > "$out/models/$(basename "$model")"
  model_copies+=("$out/models/$(basename "$model")")
done

# Both benches, every register starting at 0 so that both start alike
build() {
  local side=$1
  shift
  verilator --cc --exe --main --timing --trace --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial 0 --x-assign 0 \
    --output-groups 4 --output-split-cfuncs 1000 \
    --prefix Vbench --top-module wcp_tb -o bench --Mdir "$out/$side/obj" \
    -I"$root/tb" -I"$out/$side/rtl" \
    "${model_copies[@]}" "$@" "$root/tb/wcp_tb.sv" "$here/trace_dump.sv" &&
  make -s -C "$out/$side/obj" -f Vbench.mk -j 4 OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0
}

command -v verilator > /dev/null || fail "no verilator on the PATH"
build reference "${reference_files[@]}" > "$out/logs/build_reference.log" 2>&1 &
reference_build=$!
build new "${new_files[@]}" > "$out/logs/build_new.log" 2>&1 &
new_build=$!
built=1
wait $reference_build || { tail -n 20 "$out/logs/build_reference.log" >&2; built=0; }
wait $new_build || { tail -n 20 "$out/logs/build_new.log" >&2; built=0; }
[ $built = 1 ] || fail "a bench did not build, see $out/logs"
echo "trace_compare: both benches built in $(( $(date +%s) - start )) s"

# Runs, four simulations at once, each with its own trace reader
if python3 "$here/compare.py" --root "$root" --out "$out" --jobs 4 --reference "$release"; then
  echo "trace_compare: PASS in $(( $(date +%s) - start )) s"
else
  fail "see the lines above and $out/logs"
fi
