#!/bin/bash
# Route probes of the block (not flow steps, not sign-off checks)
# usage: flow/lmx_fabric/route_probe/run.sh clock route|grt SOURCE_VARIANT
#        flow/lmx_fabric/route_probe/run.sh reroute SOURCE_VARIANT "NET ..."
# Each runs in a scratch variant of its own (probe_*), two or eight threads.
set -euo pipefail
cd "$(dirname "$0")/../../.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
kind=${1:?probe kind}
results=build/lmx_fabric/results/asap7/lmx_fabric
orfs() {
  local variant=$1 cores=$2 script=$3
  shift 3
  mkdir -p "${results}/${variant}"
  make --no-print-directory -f "${FLOW_HOME}/Makefile" DESIGN_CONFIG=flow/lmx_fabric/config.mk \
    TILE_VIEWS=build/lmx_fabric/tile FLOW_VARIANT="${variant}" NUM_CORES="${cores}" "$@" \
    RUN_SCRIPT="${script}" RUN_LOG_NAME_STEM=probe run
}
case "${kind}" in
  clock)
    stage=${2:?route or grt}
    source_variant=${3:?source variant}
    # The global-route estimate loads the source's 5_1_grt database from the probe's own folder
    mkdir -p "${results}/probe_clock_${stage}"
    if [ "${stage}" = grt ]; then
      cp -p "${results}/${source_variant}"/5_1_grt.odb "${results}/${source_variant}"/5_1_grt.sdc "${results}/probe_clock_${stage}/"
    fi
    orfs "probe_clock_${stage}" 2 flow/lmx_fabric/route_probe/clock.tcl \
      FLOORPLAN_DIR="$PWD/build/lmx_fabric/floorplan_${source_variant}" \
      PROBE_SOURCE="${results}/${source_variant}" PROBE_STAGE="${stage}"
    ;;
  reroute)
    source_variant=${2:?source variant}
    nets=${3:?nets}
    orfs probe_reroute 8 flow/lmx_fabric/route_probe/reroute.tcl \
      FLOORPLAN_DIR="$PWD/build/lmx_fabric/floorplan_${source_variant}" \
      PROBE_SOURCE="${results}/${source_variant}" PROBE_NETS="${nets}"
    ;;
  *)
    echo "route_probe: unknown probe ${kind}" >&2
    exit 1
    ;;
esac
