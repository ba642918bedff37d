#!/bin/bash
# Full sign-off of both levels

cd "$(dirname "$0")/.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
tile_results=build/lmx_tile/results/asap7/lmx_tile/eco
block_results=build/lmx_fabric/results/asap7/lmx_fabric/base
passed=0
failed=0
failures=()

# Run one named step and count it
step() {
  local name=$1
  shift
  echo "=== ${name}: $*"
  local start=$SECONDS
  "$@"
  local status=$?
  if [ "${status}" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== ${name}: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "=== ${name}: FAIL ($((SECONDS - start)) s)"
  fi
}

# Build both levels to GDS and the block's hand-off views
step tile_build make tile-finish tile-eco
step block_build make -f flow/lmx_fabric/Makefile finish views

# Run signoff on each level, the tile first
step tile_signoff signoff run signoff/lmx_tile.toml -j 8 --out build/signoff/lmx_tile
step block_signoff signoff run signoff/lmx_fabric.toml -j 8 --out build/signoff/lmx_fabric

# Run the project's own checks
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

echo "failed steps: ${failures[*]:-none}"
echo "signoff_all: ${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
