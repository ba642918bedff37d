#!/bin/bash
# Virus activity file
#
# Usage: bash scripts/virus_activity.sh [OUT_DIR]
# OUT_DIR defaults to build/activity. The file is OUT_DIR/lmx_fabric_virus.vcd.

cd "$(dirname "$0")/.."
out_dir=${1:-build/activity}
vcd=${out_dir}/lmx_fabric_virus.vcd
raw_vcd=${out_dir}/lmx_fabric_virus.full.vcd
log=${out_dir}/power_virus.log
mkdir -p "${out_dir}"
start=$SECONDS

# Take the file lists and the core period from the design record
read -r period_ns files < <(python3 -c '
import json
design = json.load(open("designs/lmx_fabric.json"))
names = design["files"] + design["bench"]["files"]
print(design["clocks"][0]["period_ns"], " ".join(names))
') || { echo "virus_activity: cannot read designs/lmx_fabric.json"; exit 1; }
if [ -z "${files}" ]; then
  echo "virus_activity: no source files in designs/lmx_fabric.json"
  exit 1
fi

# Build the bench under the dump wrapper
echo "virus_activity: building the bench with Verilator (log ${out_dir}/build.log)"
verilator --binary --timing --trace -Wno-fatal -Wno-TIMESCALEMOD \
  --top-module lmx_activity_top --build-jobs 2 -Mdir "${out_dir}/obj" \
  tests/activity/lmx_activity.vlt tests/reset_check/ICGx1_ASAP7_75t_L.v \
  ${files} tests/activity/lmx_activity_top.sv >"${out_dir}/build.log" 2>&1
status=$?
if [ "${status}" -ne 0 ]; then
  tail -20 "${out_dir}/build.log"
  echo "virus_activity: FAIL, Verilator exit ${status}"
  exit 1
fi
echo "virus_activity: built in $((SECONDS - start)) s"

# Run the virus test with the signed-off period
echo "virus_activity: running +test=power_virus +period_ns=${period_ns}"
rm -f "${raw_vcd}" "${vcd}"
"${out_dir}/obj/Vlmx_activity_top" +test=power_virus +activity_vcd="${raw_vcd}" \
  +period_ns="${period_ns}" >"${log}" 2>&1
status=$?
grep -E '^FIGURE|activity:' "${log}"
if [ "${status}" -ne 0 ] || ! grep -qx 'BENCH PASS' "${log}" \
   || grep -qE 'BENCH FAIL|%Error|Assertion failed' "${log}"; then
  echo "virus_activity: FAIL, the bench did not pass (exit ${status}, log ${log})"
  exit 1
fi

# Cut the dump at the end of the virus window
end_ns=$(awk '$1 == "FIGURE" && $2 == "virus_end_ns" { print $3 }' "${log}")
if [ -z "${end_ns}" ] || [ ! -s "${raw_vcd}" ]; then
  echo "virus_activity: FAIL, no virus_end_ns figure or no dump"
  exit 1
fi
if ! head -n 5 "${raw_vcd}" | grep -q 'timescale 1ps'; then
  echo "virus_activity: FAIL, the dump is not in picoseconds"
  exit 1
fi
awk -v end_ps="$(awk -v ns="${end_ns}" 'BEGIN { printf "%d", ns * 1000 + 0.5 }')" '
  /^#[0-9]/ { if (substr($0, 2) + 0 > end_ps) exit }
  { print }
' "${raw_vcd}" >"${vcd}" || { echo "virus_activity: FAIL, cannot write ${vcd}"; exit 1; }
rm -f "${raw_vcd}"
echo "virus_activity: ${vcd}, $(du -h "${vcd}" | cut -f1), cut at ${end_ns} ns"
echo "virus_activity: done in $((SECONDS - start)) s"
