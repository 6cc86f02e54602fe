#!/bin/bash
# Hand-made mutants of ECO 2's row-error logic, each run against the patched bench
# Usage: eco/hand_mutants.sh
# Exits 1 if a mutant survives without an equivalence proof, 2 if the
# unmutated copy fails or a patch does not apply.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
copy=$root/build/eco2/bench/src
patches=$root/eco/mutants
work=$root/build/eco2/mutants
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cpus=${ECO2_CPUS:-0-3}

[ -e "$copy/done" ] || { echo "hand_mutants: no patched copy at $copy, run make eco2-bench" >&2; exit 2; }
shopt -s nullglob
mutants=("$patches"/*.patch)
shopt -u nullglob
[ ${#mutants[@]} -gt 0 ] || { echo "hand_mutants: no patches in $patches" >&2; exit 2; }

design=$copy/design.json
period_ns=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
mapfile -t rtl_files < <(python3 -c 'import json, sys; [print(name) for name in json.load(open(sys.argv[1]))["files"]]' "$design")
mapfile -t bench_files < <(python3 -c 'import json, sys; [print(name) for name in json.load(open(sys.argv[1]))["bench"]["files"]]' "$design")

# The ECO's own runs first, then the rest of the bench
mapfile -t runs < <(python3 -c '
import json, sys
eco = json.load(open(sys.argv[1]))["bench"]["plusargs"]
main = json.load(open(sys.argv[2]))["bench"]["plusargs"]
for args in [run for run in eco if run not in main] + [run for run in eco if run in main]:
    print(args)' "$design" "$root/design.json")

# RTL copy, patch and file list: prepare FOLDER [PATCH]
prepare() {
  local folder=$1 patch=${2:-} model name
  rm -rf "$folder"
  mkdir -p "$folder"
  cp -r "$copy/rtl" "$folder/rtl"
  if [ -n "$patch" ] && ! patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d "$folder" -i "$patch" >"$folder/patch.log" 2>&1; then
    echo "hand_mutants: $(basename "$patch") does not apply, see $folder/patch.log" >&2
    exit 2
  fi
  {
    echo +define+FUNCTIONAL
    for name in "${rtl_files[@]}"; do
      echo "$folder/rtl/${name#rtl/}"
    done
    for model in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
        RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist; do
      echo "$sram/$model.v"
    done
    echo "$copy/tb/models/sg13g2_slgcp_1.v"
    for name in "${bench_files[@]}"; do
      echo "$copy/$name"
    done
  } >"$folder/files.f"
}

# Runs in order until one fails: judge FOLDER
# Sets verdict (killed or survived), killed_by and first_error.
judge() {
  local folder=$1 number=0 plusargs log status
  verdict=survived
  killed_by=""
  first_error=""
  for plusargs in "${runs[@]}"; do
    number=$((number + 1))
    log=$folder/run$number.log
    status=0
    # shellcheck disable=SC2086
    (cd "$copy" && taskset -c "$cpus" tools/sim.sh "$folder/files.f" wcp_tb "$number" $plusargs +period_ns="$period_ns") \
      >"$log" 2>&1 || status=$?
    if [ "$status" -ne 0 ] || [ "$(tail -n 1 "$log")" != "BENCH PASS" ]; then
      verdict=killed
      killed_by=$plusargs
      first_error=$(grep -m 1 "^ERROR" "$log" || grep -m 1 -i "error" "$log" || tail -n 1 "$log")
      return 0
    fi
  done
}

# A survivor is proved equal to the unmutated unit by induction over the
# unit's ports: prove FOLDER PATCH. The unit is the one file the patch changes.
prove() {
  local folder=$1 patch=$2 unit file
  file=$(sed -n 's|^+++ b/\(rtl/[^[:space:]]*\).*|\1|p' "$patch")
  [ "$(echo "$file" | wc -l)" -eq 1 ] && [ -n "$file" ] || return 1
  unit=$(basename "$file" .sv)
  cat >"$folder/equiv.ys" <<EOF
read_verilog -sv $copy/rtl/wcp_clock_gate.sv
read_verilog -sv $copy/$file
rename $unit gold
read_verilog -sv $folder/$file
rename $unit gate
proc
opt_clean
async2sync
equiv_make gold gate equiv
hierarchy -top equiv
flatten
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
EOF
  timeout 600 yosys -q -l "$folder/equiv.log" "$folder/equiv.ys" >/dev/null 2>&1
}

started=$(date +%s)

# Control
prepare "$work/control"
start=$(date +%s)
judge "$work/control"
seconds=$(($(date +%s) - start))
if [ "$verdict" != survived ]; then
  printf '%-26s FAIL by %s (%s s): %s\n' control "$killed_by" "$seconds" "$first_error"
  echo "hand_mutants: the unmutated copy fails the bench, no mutant was run" >&2
  exit 2
fi
printf '%-26s PASS %d runs (%s s)\n' control "${#runs[@]}" "$seconds"

# Mutants
killed=0
equivalent=0
survivors=0
for patch in "${mutants[@]}"; do
  name=$(basename "$patch" .patch)
  folder=$work/$name
  prepare "$folder" "$patch"
  start=$(date +%s)
  judge "$folder"
  seconds=$(($(date +%s) - start))
  if [ "$verdict" = killed ]; then
    killed=$((killed + 1))
    printf '%-26s killed by %s (%s s): %s\n' "$name" "$killed_by" "$seconds" "${first_error:0:160}"
  elif prove "$folder" "$patch"; then
    equivalent=$((equivalent + 1))
    printf '%-26s survived, proved equivalent (%s s, %s)\n' "$name" "$seconds" "$folder/equiv.log"
  else
    survivors=$((survivors + 1))
    printf '%-26s SURVIVED all %d runs, not proved equivalent (%s s)\n' "$name" "${#runs[@]}" "$seconds"
  fi
done

echo "hand_mutants: ${#mutants[@]} mutants, $killed killed, $equivalent survived and proved equivalent, $survivors survived, $(($(date +%s) - started)) s in all"
[ "$survivors" -eq 0 ]
