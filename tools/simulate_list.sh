#!/bin/bash
# Runs one file list in the simulator from X, without cell delays: LIST TOP LOG [+plusargs]
set -o pipefail
list=$1
top=$2
log=$3
shift 3
${SIM:-poppy} sim -f "$list" --top "$top" --seed "${CHECK_SEED:-1}" --threads 1 -nospecify \
  ${CHECK_SIM_CACHE:+--cache "$CHECK_SIM_CACHE"} "$@" > "$log" 2>&1
