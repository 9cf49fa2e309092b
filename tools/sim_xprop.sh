#!/bin/sh
# ============================================================================
# sim_xprop.sh : four-state poppy simulation of a bench
# ============================================================================

log=$1
top=$2
shift 2

mkdir -p "$(dirname "$log")"
poppy sim --top "$top" --threads 4 "$@" > "$log" 2>&1
