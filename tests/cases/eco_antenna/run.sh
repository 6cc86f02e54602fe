#!/bin/bash
# The ECO stage must stop on a long driverless net into a gate: at the route
# when the router cures the antenna with a diode, which is a new cell, and at
# the antenna check when the cure is left out
# Usage: run.sh START WORK
# WCP_ROUTER_ECO_SKIP_ANTENNAS names the router settings that leave out the
# cure. Exits 0 only if both runs stop where they must.
set -uo pipefail

: "${WCP_ROUTER_ECO_SKIP_ANTENNAS:?set WCP_ROUTER_ECO_SKIP_ANTENNAS to the router settings without the antenna cure}"
[ $# = 2 ] || { echo "usage: run.sh START WORK" >&2; exit 2; }
case_dir=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$case_dir/../../.." && pwd)
work=$(realpath -m "$2")
mkdir -p "$work"

# The net runs along Metal3, the layer of the rows' direction, so that no
# layer change breaks its area
run_case() {
  local name=$1 hook=$2
  WCP_ROUTER_ECO_HOOK=$hook ECO_MAX_ROUTING_LAYER=Metal3 \
    "$root/eco/run_eco.sh" "$case_dir/change.tcl" "$START" "$work/$name" > "$work/$name.log" 2>&1
  local status=$?
  cat "$work/$name.log"
  return $status
}
START=$1

failed=0
if run_case diode ""; then
  echo "eco_antenna: FAIL, the stage passed with the router's own antenna cure"
  failed=1
elif ! grep -q "FLW-0992" "$work/diode/logs/ihp-sg13g2/wcp/eco/route.log"; then
  echo "eco_antenna: FAIL, the stage with the router's own cure stopped, but not on a changed cell"
  failed=1
else
  echo "eco_antenna: the router's diode stopped the stage: $(grep -o 'the router changed.*' "$work/diode/logs/ihp-sg13g2/wcp/eco/route.log")"
fi

if run_case bare "$WCP_ROUTER_ECO_SKIP_ANTENNAS"; then
  echo "eco_antenna: FAIL, the stage passed a net without antenna cure"
  failed=1
else
  check=$work/bare/logs/ihp-sg13g2/wcp/eco/check.log
  nets=$(sed -n 's/^eco: router check .* antenna check \([0-9]*\) nets in violation$/\1/p' "$check" 2>/dev/null)
  if [ -z "$nets" ] || [ "$nets" -eq 0 ] || ! grep -q "FLW-0994" "$check"; then
    echo "eco_antenna: FAIL, the stage without antenna cure did not stop at its antenna check"
    failed=1
  else
    echo "eco_antenna: the antenna check stopped the stage, $nets nets in violation:"
    awk '/^Net:/ || /Pin:/ { print } /Layer:/ { layer = $0 } /VIOLATED/ { print layer; print previous; print } { previous = $0 }' "$work/bare/scratch/antenna.rpt"
  fi
fi

if [ $failed = 0 ]; then
  echo "eco_antenna: PASS, both bad inputs stopped the stage"
fi
exit $failed
