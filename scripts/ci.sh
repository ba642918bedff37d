#!/bin/bash
# Landing checks

cd "$(dirname "$0")/.."
passed=0
failed=0
failures=()

# Run one named step and count it
step() {
  local name=$1
  shift
  echo "=== ${name}: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ${name}: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "=== ${name}: FAIL ($((SECONDS - start)) s)"
  fi
}

# Check the verdict line of a signoff run
signoff_step() {
  local log=$1
  shift
  signoff "$@" 2>&1 | tee "${log}"
  local status=${PIPESTATUS[0]}
  [ "${status}" -eq 0 ] && grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "${log}"
}

mkdir -p build/ci
step model python3 -m pytest -q tests
step lock signoff lock
step fabric_function signoff_step build/ci/fabric_function.log run signoff/lmx_fabric.toml --only lock,design,bench,mutants --out build/ci/fabric_function
step tile_function signoff_step build/ci/tile_function.log run signoff/lmx_tile.toml --only lock,design --out build/ci/tile_function
step tile_place make tile-place
step tile_early signoff_step build/ci/tile_early.log run signoff/lmx_tile.toml --early build/lmx_tile/3_place.odb --out build/ci/tile_early
step fabric_early signoff_step build/ci/fabric_early.log run signoff/lmx_fabric.toml --early build/lmx_fabric/1_synth.v --out build/ci/fabric_early
step floorplan_targets make check-floorplan

echo "failed steps: ${failures[*]:-none}"
echo "ci: ${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
