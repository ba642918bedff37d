#!/bin/bash
# Scan shift simulation
#
# Usage: bash tests/scan_shift/run.sh tile|fabric [NETLIST [TILE_NETLIST]]
#
# The netlists default to the flow's 6_final.v, or else to one written from
# the latest placed database (TILE_RESULTS, FABRIC_RESULTS). The expected
# chain lengths are the ones that the stitch printed in the flow's global
# placement log (TILE_LOGS, FABRIC_LOGS), or SCAN_LENGTHS if it is set.
# SIMULATOR=icarus runs the kit's own sequential models, about 100 times
# slower than the default Verilator build.
#
# To see the check fail, cut one link or cross two chains in a copy of the
# tile netlist and run that copy:
#   bash tests/scan_shift/run.sh tile && cp build/scan_shift/tile/lmx_tile.v /tmp/tile_good.v
#   awk '/\.SI\(/ && ++n == 1000 { sub(/\.SI\([^)]*\)/, ".SI(scan_enable)") } 1' \
#     /tmp/tile_good.v > /tmp/tile_cut.v
#   bash tests/scan_shift/run.sh tile /tmp/tile_cut.v
#   python3 -c 'import re, sys; t = open(sys.argv[1]).read(); s = list(re.finditer(r"\.SI\([^)]*\)", t)); a, b = (
#     s[1000], s[3000]); open(sys.argv[2], "w").write(t[:a.start()] + b.group() + t[a.end():b.start()]
#     + a.group() + t[b.end():])' /tmp/tile_good.v /tmp/tile_swap.v
#   bash tests/scan_shift/run.sh tile /tmp/tile_swap.v

cd "$(dirname "$0")/../.."
level=$1
netlist=$2
tile_netlist=$3
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
tile_results=${TILE_RESULTS:-build/lmx_tile/results/asap7/lmx_tile/eco}
tile_logs=${TILE_LOGS:-build/lmx_tile/logs/asap7/lmx_tile/base}
fabric_results=${FABRIC_RESULTS:-build/lmx_fabric/results/asap7/lmx_fabric/eco}
fabric_logs=${FABRIC_LOGS:-build/lmx_fabric/logs/asap7/lmx_fabric/base}
simulator=${SIMULATOR:-verilator}
start=$SECONDS

# Stop on a failed step
fail() {
  echo "scan_shift: FAIL, $*"
  exit 1
}

case "${level}" in
  tile)
    chains=8
    logs=${tile_logs}
    defines=""
    ;;
  fabric)
    chains=9
    logs=${fabric_logs}
    defines="-DFABRIC"
    ;;
  *)
    echo "usage: $0 tile|fabric [NETLIST [TILE_NETLIST]]"
    exit 1
    ;;
esac
out_dir=build/scan_shift/${level}
mkdir -p "${out_dir}"

# Find a level's netlist, writing one from its latest database if the flow
# has not written 6_final.v
find_netlist() {
  local results=$1
  local name=$2
  if [ -f "${results}/6_final.v" ]; then
    echo "${results}/6_final.v"
    return 0
  fi
  local stage
  for stage in 6_final 5_route 4_cts 3_place 3_5_place_dp 3_4_place_resized 3_3_place_gp; do
    if [ -f "${results}/${stage}.odb" ]; then
      echo "scan_shift: writing ${out_dir}/${name}_written.v from ${results}/${stage}.odb" >&2
      echo "read_db ${results}/${stage}.odb
write_verilog ${out_dir}/${name}_written.v" >"${out_dir}/write_${name}.tcl"
      openroad -no_init -no_splash -threads 2 -exit "${out_dir}/write_${name}.tcl" >"${out_dir}/write_${name}.log" 2>&1 \
        || return 1
      echo "${out_dir}/${name}_written.v"
      return 0
    fi
  done
  return 1
}

# Collect the netlists
if [ "${level}" = tile ]; then
  tile_netlist=${netlist}
fi
if [ -z "${tile_netlist}" ]; then
  tile_netlist=$(find_netlist "${tile_results}" lmx_tile) || fail "no tile netlist or database in ${tile_results}"
fi
netlists=("${tile_netlist}")
if [ "${level}" = fabric ]; then
  if [ -z "${netlist}" ]; then
    netlist=$(find_netlist "${fabric_results}" lmx_fabric) || fail "no block netlist or database in ${fabric_results}"
  fi
  netlists+=("${netlist}")
fi

# Map every cell to the kit's RVT model, which has the same function at
# every threshold voltage
sources=()
names=(lmx_tile lmx_fabric)
for index in "${!netlists[@]}"; do
  file=${netlists[index]}
  name=${names[index]}
  [ -f "${file}" ] || fail "no netlist ${file}"
  sed -E 's/(_ASAP7_75t_)(SL|L|R)\b/\1R/g' "${file}" >"${out_dir}/${name}.v"
  sources+=("${out_dir}/${name}.v")
  echo "scan_shift: ${file} as ${out_dir}/${name}.v"
done

# Read the expected lengths
if [ -n "${SCAN_LENGTHS}" ]; then
  read -r -a lengths <<<"${SCAN_LENGTHS}"
else
  log=${logs}/3_3_place_gp.log
  [ -f "${log}" ] || fail "no stitch log ${log} (set SCAN_LENGTHS)"
  lengths=()
  for ((chain = 0; chain < chains; chain++)); do
    length=$(sed -nE "s/^scan_stitch: chain ${chain} has ([0-9]+) flops.*/\1/p" "${log}" | tail -1)
    [ -n "${length}" ] || fail "no length of chain ${chain} in ${log}"
    lengths+=("${length}")
  done
fi
[ "${#lengths[@]}" -eq "${chains}" ] || fail "${#lengths[@]} lengths given for ${chains} chains"
echo "scan_shift: expected lengths ${lengths[*]}"

# Count the scan flops, each of which must be on exactly one chain
count_flops() {
  grep -cE '^ *SDFHx[0-9]+_ASAP7_75t_R ' "$1"
}
flops=$(count_flops "${sources[0]}")
if [ "${level}" = fabric ]; then
  tiles=$(grep -cE '^ *lmx_tile ' "${sources[1]}")
  flops=$((tiles * flops + $(count_flops "${sources[1]}")))
fi
sum=0
for length in "${lengths[@]}"; do
  sum=$((sum + length))
done
echo "scan_shift: ${flops} scan flops in the netlist, ${sum} on the chains"
[ "${sum}" -eq "${flops}" ] || fail "the chains hold ${sum} flops, the netlist ${flops}"
plusargs=()
for ((chain = 0; chain < chains; chain++)); do
  plusargs+=("+length${chain}=${lengths[chain]}")
done

# Compile
combinational=("${platform}/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "${platform}/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "${platform}/asap7sc7p5t_AO_RVT_TT_201020.v" "${platform}/asap7sc7p5t_OA_RVT_TT_201020.v" "${platform}/empty.v")
echo "scan_shift: compiling ${level} with ${simulator}"
if [ "${simulator}" = icarus ]; then
  iverilog -g2012 ${defines} -o "${out_dir}/scan_shift.vvp" -s scan_shift_tb "${combinational[@]}" \
    "${platform}/asap7sc7p5t_SEQ_RVT_TT_220101.v" "${sources[@]}" tests/scan_shift/scan_shift_tb.sv \
    >"${out_dir}/compile.log" 2>&1
  status=$?
  command=(vvp -n "${out_dir}/scan_shift.vvp")
else
  rm -rf "${out_dir}/obj"
  verilator --binary --timing -j 2 --threads 1 ${defines} -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    -Wno-TIMESCALEMOD --top-module scan_shift_tb --Mdir "${out_dir}/obj" -o scan_shift "${combinational[@]}" \
    tests/scan_shift/sequential_cells.v "${sources[@]}" tests/scan_shift/scan_shift_tb.sv \
    >"${out_dir}/compile.log" 2>&1
  status=$?
  command=("${out_dir}/obj/scan_shift")
fi
[ "${status}" -eq 0 ] || fail "compile error (exit ${status}), see ${out_dir}/compile.log"
echo "scan_shift: compiled in $((SECONDS - start)) s"

# Simulate
stdbuf -oL "${command[@]}" "${plusargs[@]}" | tee "${out_dir}/scan_shift.log"
status=${PIPESTATUS[0]}
echo "scan_shift: finished in $((SECONDS - start)) s, log ${out_dir}/scan_shift.log"
if [ "${status}" -ne 0 ] || ! grep -qx 'SCAN SHIFT PASS' "${out_dir}/scan_shift.log"; then
  fail "${level}"
fi
echo "scan_shift: pass"
