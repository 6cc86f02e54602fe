#!/bin/bash
# ECO 2's change run again by the metal-only flow on release 5.0's layout,
# compared with release 5.1's final DEF
# Usage: run.sh START REFERENCE_DEF WORK
set -euo pipefail

: "${WCP_ROUTER_ECO_HOOK:?set WCP_ROUTER_ECO_HOOK to the router settings of the ECO stage}"
[ $# = 3 ] || { echo "usage: run.sh START REFERENCE_DEF WORK" >&2; exit 2; }
case_dir=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$case_dir/../../.." && pwd)
[ -s "$2" ] || { echo "eco_row_error: no reference DEF $2" >&2; exit 1; }

"$root/eco/run_eco.sh" "$case_dir/change.tcl" "$1" "$3"
python3 "$case_dir/reference.py" --end "$3/results/ihp-sg13g2/wcp/eco/6_final.def" --reference "$2" \
  --nets "$3/scratch/changed_nets.txt"
