#!/bin/bash
# Four-state reset check
#
# Usage: bash tests/reset_check/run.sh [RTL_DIR]
# RTL_DIR defaults to rtl. To see the check fail, apply the deliberate fault to a copy:
#   mkdir -p /tmp/fault && cp -r rtl /tmp/fault/ && patch -d /tmp/fault -p1 < tests/faults/lane_valid_no_reset.patch
#   bash tests/reset_check/run.sh /tmp/fault/rtl

cd "$(dirname "$0")/../.."
rtl_dir=${1:-rtl}
out_dir=build/reset_check
mkdir -p "${out_dir}"
start=$SECONDS

# Take the block's file list from its design record
files=$(python3 -c '
import json, sys
for name in json.load(open("designs/lmx_fabric.json"))["files"]:
    print(name.replace("rtl/", sys.argv[1].rstrip("/") + "/", 1))
' "${rtl_dir}") || { echo "reset_check: cannot read designs/lmx_fabric.json"; exit 1; }

# Compile
echo "reset_check: compiling lmx_fabric from ${rtl_dir} with Icarus"
iverilog -g2012 -o "${out_dir}/reset_check.vvp" -s reset_check_tb \
  tests/reset_check/ICGx1_ASAP7_75t_L.v ${files} tests/reset_check/reset_check_tb.sv
status=$?
if [ "${status}" -ne 0 ]; then
  echo "reset_check: FAIL, compile error (exit ${status})"
  exit 1
fi
echo "reset_check: compiled in $((SECONDS - start)) s"

# Simulate, with line buffering so that progress shows through the pipe
stdbuf -oL vvp -n "${out_dir}/reset_check.vvp" | tee "${out_dir}/reset_check.log"
status=${PIPESTATUS[0]}
echo "reset_check: finished in $((SECONDS - start)) s, log ${out_dir}/reset_check.log"
if [ "${status}" -ne 0 ] || ! grep -qx 'RESET CHECK PASS' "${out_dir}/reset_check.log"; then
  echo "reset_check: FAIL"
  exit 1
fi
echo "reset_check: pass"
