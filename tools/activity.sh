#!/bin/bash
# Net activity of one bench run with Poppy: activity.sh FILELIST TOP SEED SCOPE SAIF [PLUSARG ...]
# SCOPE is the instance path with dots (wcp_tb.dut). Poppy leaves cell
# internals out of the SAIF file, so it holds the nets of that scope alone.
set -euo pipefail
[ $# -ge 5 ] || { echo "usage: activity.sh FILELIST TOP SEED SCOPE SAIF [PLUSARG ...]" >&2; exit 2; }
filelist=$1
top=$2
seed=$3
scope=$4
saif=$5
shift 5
exec timeout 1800 poppy sim -f "$filelist" --top "$top" --seed "$seed" -nospecify --threads 4 \
  --activity "$saif" --activity-scope "$scope" "$@"
