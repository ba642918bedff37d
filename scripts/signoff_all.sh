#!/bin/bash
# Full sign-off of both levels

cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
tile_results=build/lmx_tile/results/asap7/lmx_tile/eco
block_results=build/lmx_fabric/results/asap7/lmx_fabric/eco
logs=build/signoff_all
mkdir -p "${logs}"
passed=0
failed=0
failures=()
started=$SECONDS

# With FROM set to a step's name, the steps before it are taken as done
# (their databases are in the build folder) and are not run again, nor
# counted; the tile's sign-off runs only if FROM names a step before it.
from=${FROM:-}
skipping() {
  if [ -n "${from}" ] && [ "$1" = "${from}" ]; then
    from=""
  fi
  [ -n "${from}" ]
}

# Run one named step, its output in its own log, and count it
step() {
  local name=$1
  shift
  if skipping "${name}"; then
    echo "=== ${name}: taken as done (FROM=${FROM})"
    return 0
  fi
  echo "=== ${name}: $* ($(date -u +%H:%M:%S))"
  local start=$SECONDS
  "$@" >"${logs}/${name}.log" 2>&1
  local status=$?
  if [ "${status}" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== ${name}: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "=== ${name}: FAIL ($((SECONDS - start)) s, ${logs}/${name}.log)"
  fi
  return "${status}"
}

# Collect a step that ran in the background
collect() {
  local name=$1
  local pid=$2
  wait "${pid}"
  local status=$?
  if [ "${status}" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== ${name}: pass"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "=== ${name}: FAIL (${logs}/${name}.log)"
  fi
  return "${status}"
}

# Block flow steps at a pinned thread count: seven beside the tile's
# sign-off and up to global route, fourteen for the detailed route, which
# runs alone (the block of runs/lmx_fabric/stacks.rst was built so)
block_orfs() {
  local cores=$1
  shift
  make --no-print-directory -f "${FLOW_HOME}/Makefile" DESIGN_CONFIG=flow/lmx_fabric/config.mk \
    FLOW_VARIANT=base NUM_CORES="${cores}" TILE_VIEWS=build/lmx_fabric/tile "$@"
}

# Tile route and ECO, eight threads, then five
tile_route() {
  make tile-finish && make tile-eco
}

# Block synthesis and placement on the routed tile's views. A block placed
# on the placed tile's abstract keeps that abstract in its database, and
# sign-off's macros check then found 10 differences from the routed tile's
# (obstructions on LVTN, LVTP and M1 to M6; the rebuild's sign-off run).
block_place() {
  make --no-print-directory -f flow/lmx_fabric/Makefile place CORES=7
}

# Tile placement and route
step tile_place make tile-place || { echo "signoff_all: 0 passed, 1 failed"; exit 1; }
step tile_route tile_route
tile_status=$?

# Sign the tile off while the block is built on the routed tile's views
if [ "${tile_status}" -eq 0 ]; then
  step tile_views make --no-print-directory -f flow/lmx_fabric/Makefile tile-views
  tile_status=$?
fi
if [ "${tile_status}" -eq 0 ] && ! skipping tile_signoff; then
  signoff run signoff/lmx_tile.toml -j 4 --out build/signoff/lmx_tile >"${logs}/tile_signoff.log" 2>&1 &
  tile_signoff_pid=$!
fi
if [ "${tile_status}" -eq 0 ]; then
  step block_place block_place && step block_cts block_orfs 7 do-cts \
    && step block_grt block_orfs 7 do-5_1_grt \
    && step block_route block_orfs 14 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds \
    && step block_eco make --no-print-directory -f flow/lmx_fabric/Makefile eco
fi
if [ -n "${tile_signoff_pid}" ]; then
  collect tile_signoff "${tile_signoff_pid}"
fi
step block_signoff signoff run signoff/lmx_fabric.toml -j 10 --out build/signoff/lmx_fabric
step views make views

# Project checks
step floorplan_targets make check-floorplan
step reset_check bash tests/reset_check/run.sh
step scan_shift_tile bash tests/scan_shift/run.sh tile
step scan_shift_block bash tests/scan_shift/run.sh fabric
step toggle_share make toggle-share
step flat_timing bash scripts/flat_timing.sh
step flat_ir python3 scripts/flat_ir.py --bumps "${block_results}/bumps.txt"
step block_layout openroad -python -no_splash -exit flow/scripts/check_block.py \
  --config flow/lmx_fabric/config.mk --floorplan build/lmx_fabric/floorplan_base/floorplan.json \
  --tile "${tile_results}/6_final.odb" "${block_results}/6_final.odb"
step check_views make check-views

echo "failed steps: ${failures[*]:-none}"
echo "signoff_all: ${passed} passed, ${failed} failed in $(((SECONDS - started) / 60)) minutes"
[ "${failed}" -eq 0 ]
