#!/bin/bash
# Flow-side static IR estimate of the block on one rail (not a sign-off check)
# usage: flow/lmx_fabric/ir_probe/run.sh OUT_STEM NET ODB POWER_TSV BUMPS [EDIT]
set -euo pipefail
[ $# -ge 5 ] || { echo "ir_probe: usage: run.sh OUT_STEM NET ODB POWER_TSV BUMPS [EDIT]" >&2; exit 1; }
export OUT=$1_$2 NET=$2 ODB=$3 POWER=$4 BUMPS=$5
[ $# -ge 6 ] && export EDIT=$6
here=$(cd "$(dirname "$0")" && pwd)
openroad -no_splash -no_init -threads 1 -exit "$here/probe.tcl" > "$OUT.log" 2>&1 || { echo "ir_probe: FAIL, see $OUT.log" >&2; exit 1; }
grep -q "Percentage drop" "$OUT.log" || { echo "ir_probe: FAIL, no drop in $OUT.log" >&2; exit 1; }
echo "$(basename "$OUT") $NET $(grep 'Percentage drop' "$OUT.log" | awk '{print $4}')%"
