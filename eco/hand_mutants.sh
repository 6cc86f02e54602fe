#!/bin/bash
# Hand-made mutants of ECO 1, each run against the bench
# Usage: eco/hand_mutants.sh
# Exits 1 if a mutant survives, 2 if the unmutated copy fails or a patch does
# not apply.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
copy=$root/build/eco1/src
patches=$root/eco/mutants
work=$root/build/eco1/mutants
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

[ -s "$copy/design.json" ] || { echo "hand_mutants: no patched copy at $copy, run make eco1-src" >&2; exit 2; }
shopt -s nullglob
mutants=("$patches"/*.patch)
shopt -u nullglob
[ ${#mutants[@]} -gt 0 ] || { echo "hand_mutants: no patches in $patches" >&2; exit 2; }

period_ns=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$copy/design.json")
mapfile -t rtl_files < <(python3 -c 'import json, sys; [print(name) for name in json.load(open(sys.argv[1]))["files"]]' "$copy/design.json")
mapfile -t bench_files < <(python3 -c 'import json, sys; [print(name) for name in json.load(open(sys.argv[1]))["bench"]["files"]]' "$copy/design.json")
sram_models=(RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal
             RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist)

# Short runs in the simulator, and the saturation run in Verilator only when
# all of them pass. Each short run is "SEED PLUSARGS".
short_runs=(
  "13 +test=stall +seed=13"
  "14 +test=stall_random +seed=14"
  "11 +test=axi +seed=11"
)
long_run="+test=stall_saturate +seed=15"

# Runs are held to four CPUs, since the simulator starts a thread per core.
cpus=0-3

# One run of the simulator: short_run FOLDER NUMBER SEED PLUSARGS...
# Prints pass, fail or build and leaves the log in FOLDER.
short_run() {
  local folder=$1 number=$2 seed=$3
  shift 3
  local log=$folder/short$number.log status=0
  (cd "$copy" && taskset -c "$cpus" tools/sim.sh "$folder/files.f" wcp_tb "$seed" "$@" +period_ns="$period_ns") \
    >"$log" 2>&1 || status=$?
  if [ "$status" -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ]; then
    echo pass
  elif grep -q "^test " "$log"; then
    echo fail
  else
    echo build
  fi
}

# The saturation run, built as tb/long_runs.sh builds it: long_run_check FOLDER
long_run_check() {
  local folder=$1 files=() log=$1/long.log status=0 last model name
  for model in "${sram_models[@]}"; do
    files+=("$sram/$model.v")
  done
  for name in "${rtl_files[@]}"; do
    files+=("$folder/rtl/${name#rtl/}")
  done
  files+=("$copy/tb/models/sg13g2_slgcp_1.v")
  for name in "${bench_files[@]}"; do
    files+=("$copy/$name")
  done
  if ! taskset -c "$cpus" verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
      --top-module wcp_tb --Mdir "$folder/obj" -o bench -j 4 "${files[@]}" >"$folder/long_build.log" 2>&1; then
    echo build
    return
  fi
  # shellcheck disable=SC2086
  (cd "$copy" && timeout 600 "$folder/obj/bench" +verilator+quiet $long_run +period_ns="$period_ns") >"$log" 2>&1 || status=$?
  rm -rf "$folder/obj"
  last=$(grep -v '^- ' "$log" | tail -n 1 || true)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo pass
  else
    echo fail
  fi
}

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
    for model in "${sram_models[@]}"; do
      echo "$sram/$model.v"
    done
    echo "$copy/tb/models/sg13g2_slgcp_1.v"
    for name in "${bench_files[@]}"; do
      echo "$copy/$name"
    done
  } >"$folder/files.f"
}

# All runs on one RTL folder: judge FOLDER
# Sets verdict (caught or survived), caught_by and first_error.
judge() {
  local folder=$1 number=0 result seed plusargs entry
  verdict=survived
  caught_by=""
  first_error=""
  for entry in "${short_runs[@]}"; do
    number=$((number + 1))
    seed=${entry%% *}
    plusargs=${entry#* }
    # shellcheck disable=SC2086
    result=$(short_run "$folder" "$number" "$seed" $plusargs)
    case $result in
      pass) ;;
      fail)
        verdict=caught
        caught_by+="${caught_by:+, }$plusargs"
        [ -n "$first_error" ] || first_error=$(grep -m 1 "^ERROR" "$folder/short$number.log" || true)
        ;;
      build)
        verdict=caught
        caught_by+="${caught_by:+, }$plusargs (build failed)"
        [ -n "$first_error" ] || first_error=$(grep -m 1 -i "error" "$folder/short$number.log" || true)
        ;;
    esac
  done
  [ "$verdict" = survived ] || return 0

  result=$(long_run_check "$folder")
  case $result in
    pass) ;;
    fail)
      verdict=caught
      caught_by="$long_run (Verilator)"
      first_error=$(grep -m 1 "^ERROR" "$folder/long.log" || tail -n 1 "$folder/long.log")
      ;;
    build)
      verdict=caught
      caught_by="$long_run (Verilator build failed)"
      first_error=$(grep -m 1 "%Error" "$folder/long_build.log" || true)
      ;;
  esac
}

started=$(date +%s)

# Control
prepare "$work/control"
start=$(date +%s)
judge "$work/control"
seconds=$(($(date +%s) - start))
if [ "$verdict" != survived ]; then
  printf '%-22s FAIL by %s (%s s): %s\n' control "$caught_by" "$seconds" "$first_error"
  echo "hand_mutants: the unmutated copy fails the bench, no mutant was run" >&2
  exit 2
fi
printf '%-22s PASS all runs (%s s)\n' control "$seconds"

# Mutants
survivors=0
for patch in "${mutants[@]}"; do
  name=$(basename "$patch" .patch)
  folder=$work/$name
  prepare "$folder" "$patch"
  start=$(date +%s)
  judge "$folder"
  seconds=$(($(date +%s) - start))
  if [ "$verdict" = caught ]; then
    printf '%-22s CAUGHT by %s (%s s): %s\n' "$name" "$caught_by" "$seconds" "${first_error:0:160}"
  else
    survivors=$((survivors + 1))
    printf '%-22s SURVIVED all runs (%s s)\n' "$name" "$seconds"
  fi
done

echo "hand_mutants: ${#mutants[@]} mutants, $((${#mutants[@]} - survivors)) caught, $survivors survived, $(($(date +%s) - started)) s in all"
[ "$survivors" -eq 0 ]
