#!/bin/bash
# Four-state simulation with Poppy: sim.sh FILELIST TOP SEED [PLUSARG ...]
set -euo pipefail
[ $# -ge 3 ] || { echo "usage: sim.sh FILELIST TOP SEED [PLUSARG ...]" >&2; exit 2; }
filelist=$1
top=$2
seed=$3
shift 3
exec timeout 900 poppy sim -f "$filelist" --top "$top" --seed "$seed" "$@"
