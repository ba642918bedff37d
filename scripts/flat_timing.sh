#!/bin/bash
# Flat timing sessions

cd "$(dirname "$0")/.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
tile_netlist=build/lmx_tile/results/asap7/lmx_tile/eco/6_final.v
top_netlist=build/lmx_fabric/results/asap7/lmx_fabric/eco/6_final.v
tile_spef=build/signoff/lmx_tile/parasitics/CORNER.spef
top_spef=build/signoff/lmx_fabric/parasitics/CORNER.spef
sdc=flow/lmx_fabric/lmx_fabric.sdc
corners="SS TT FF"
modes="func shift"
out=build/flat_timing
skew_limit=100
unannotated_max=0

usage() {
  echo "usage: $0 [--tile-netlist V] [--top-netlist V] [--tile-spef SPEF] [--top-spef SPEF]"
  echo "          [--sdc SDC] [--corners 'SS TT FF'] [--modes 'func shift'] [--out DIR]"
  echo "          [--skew-limit PS] [--unannotated-max N]"
  echo "CORNER in a SPEF path stands for the corner (SS, TT or FF)."
  exit 2
}

# Read the options
while [ $# -gt 0 ]; do
  case $1 in
    --tile-netlist) tile_netlist=$2 ;;
    --top-netlist) top_netlist=$2 ;;
    --tile-spef) tile_spef=$2 ;;
    --top-spef) top_spef=$2 ;;
    --sdc) sdc=$2 ;;
    --corners) corners=$2 ;;
    --modes) modes=$2 ;;
    --out) out=$2 ;;
    --skew-limit) skew_limit=$2 ;;
    --unannotated-max) unannotated_max=$2 ;;
    *) usage ;;
  esac
  [ $# -ge 2 ] || usage
  shift 2
done
mkdir -p "${out}"

# Take each corner's Liberty list from the platform, as the flow sets it
liberty_files() {
  local list=$1
  make --no-print-directory -f "${FLOW_HOME}/Makefile" DESIGN_CONFIG=flow/lmx_tile/config.mk "print-${list}" 2>/dev/null \
    | sed -n "s/^${list}: //p"
}

failed=0
sessions=0
for corner in ${corners}; do
  case ${corner} in
    SS) liberty=$(liberty_files WC_NLDM_LIB_FILES) ;;
    TT) liberty=$(liberty_files TC_NLDM_LIB_FILES) ;;
    FF) liberty=$(liberty_files BC_NLDM_LIB_FILES) ;;
    *) echo "flat_timing: FAIL unknown corner ${corner}"; exit 1 ;;
  esac
  if [ -z "${liberty}" ]; then
    echo "flat_timing: FAIL ${corner} no Liberty files from ${FLOW_HOME}/platforms/asap7/config.mk"
    failed=$((failed + 1))
    continue
  fi

  # Join the tiles' port wiring to the top's nets, once for both modes
  # A missing SPEF stops the corner here (seen with a removed tile SPEF).
  joined=${out}/${corner}_top_joined.spef
  echo "flat_timing: ${corner} joining ${tile_spef//CORNER/${corner}} to ${top_spef//CORNER/${corner}}"
  if ! python3 scripts/flat_spef.py --top "${top_spef//CORNER/${corner}}" --tile "${tile_spef//CORNER/${corner}}" \
       --out "${joined}"; then
    echo "flat_timing: FAIL ${corner} parasitics could not be joined"
    failed=$((failed + 1))
    continue
  fi

  for mode in ${modes}; do
    sessions=$((sessions + 1))
    log=${out}/${corner}_${mode}.log
    echo "flat_timing: ${corner} ${mode} running, log ${log}"
    start=$SECONDS

    # Run one corner and mode in a session of its own
    LIBERTY="${liberty}" TILE_NETLIST=${tile_netlist} TOP_NETLIST=${top_netlist} \
      TILE_SPEF=${tile_spef//CORNER/${corner}} TOP_SPEF=${top_spef//CORNER/${corner}} TOP_JOINED_SPEF=${joined} \
      SDC=${sdc} SIGNOFF_CORNER=${corner} SIGNOFF_MODE=${mode} FLAT_WORK=${out}/${corner}_${mode} \
      FLAT_SKEW_LIMIT_PS=${skew_limit} FLAT_UNANNOTATED_MAX=${unannotated_max} \
      sta -no_splash -threads 2 -exit scripts/flat_timing.tcl >"${log}" 2>&1
    status=$?
    grep -E '^flat_timing: ' "${log}"

    # A crash, an error or a missing last line fails the session
    if ! grep -q "^flat_timing: ${corner} ${mode} done" "${log}"; then
      grep -E '^Error' "${log}" | head -n 5
      echo "flat_timing: FAIL ${corner} ${mode} did not finish (exit ${status}, $((SECONDS - start)) s)"
      failed=$((failed + 1))
    elif [ ${status} -ne 0 ]; then
      echo "flat_timing: FAIL ${corner} ${mode} ($((SECONDS - start)) s)"
      failed=$((failed + 1))
    else
      echo "flat_timing: PASS ${corner} ${mode} ($((SECONDS - start)) s)"
    fi
  done
done

echo "flat_timing: ${sessions} corner and mode sessions, ${failed} failed"
[ ${failed} -eq 0 ] && [ ${sessions} -gt 0 ]
