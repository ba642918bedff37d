#!/bin/bash
# Landing checks

cd "$(dirname "$0")/.."
passed=0
failed=0
failures=()
mkdir -p build/ci

# Count one finished step
record() {
  local name=$1
  local status=$2
  local seconds=$3
  if [ "${status}" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== ${name}: pass (${seconds} s)"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "=== ${name}: FAIL (${seconds} s)"
  fi
}

# Run one named step in the foreground
step() {
  local name=$1
  shift
  echo "=== ${name}: $*"
  local start=$SECONDS
  "$@"
  record "${name}" $? $((SECONDS - start))
}

# Check the verdict line of a signoff run
signoff_step() {
  local log=$1
  shift
  signoff "$@" >"${log}" 2>&1
  local status=$?
  cat "${log}"
  [ "${status}" -eq 0 ] && grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "${log}"
}

# Place the tile in the background, on four cores
echo "=== tile_place: make tile-place (background, log build/ci/tile_place.log)"
place_start=$SECONDS
make tile-place >build/ci/tile_place.log 2>&1 &
place_job=$!

step model python3 -m pytest -q tests
step reset_check bash tests/reset_check/run.sh
step lock signoff lock
step fabric_function signoff_step build/ci/fabric_function.log run signoff/lmx_fabric.toml \
  --only lock,design,bench,coverage,mutants -j 8 --out build/ci/fabric_function
step tile_function signoff_step build/ci/tile_function.log run signoff/lmx_tile.toml \
  --only lock,design -j 2 --out build/ci/tile_function

# Judge the placed tile
wait "${place_job}"
place_status=$?
tail -n 5 build/ci/tile_place.log
record tile_place "${place_status}" $((SECONDS - place_start))
step tile_early signoff_step build/ci/tile_early.log run signoff/lmx_tile.toml \
  --early build/lmx_tile/results/asap7/lmx_tile/base/3_place.odb -j 8 --out build/ci/tile_early
step floorplan_targets make check-floorplan

# Judge the block's constraints on its synthesised netlist
step fabric_synth make fabric-synth TILE_STAGE=3_place TILE_RESULTS=build/lmx_tile/results/asap7/lmx_tile/base
step fabric_early signoff_step build/ci/fabric_early.log run signoff/lmx_fabric.toml \
  --early build/lmx_fabric/results/asap7/lmx_fabric/base/1_2_yosys.v -j 8 --out build/ci/fabric_early

echo "failed steps: ${failures[*]:-none}"
echo "ci: ${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
