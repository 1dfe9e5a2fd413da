#!/bin/sh
# usage: tools/check_sim.sh FILES.f TOP LOG [+ARG ...]
set -u

list=$1
top=$2
log=$3
shift 3

# four states from X, cell timing off
poppy sim -f "$list" --top "$top" -nospecify --threads 1 --build-threads 2 "$@" >"$log" 2>&1
