#!/usr/bin/env python3
# Virus toggle share
#
# Usage: python3 scripts/toggle_share.py build/activity/lmx_fabric_virus.vcd
# To see the check fail, rename one rank in a copy of the dump:
#   sed 's/scope module g_egress\[/scope module g_outlet[/' build/activity/lmx_fabric_virus.vcd >/tmp/renamed.vcd
#   python3 scripts/toggle_share.py /tmp/renamed.vcd
# To see the share over all ranks fail, freeze every vector for one edge in a
# copy of the dump:
#   awk '/^#/ { t = substr($0, 2) + 0 } !(t > 21000000 && t <= 21000941 && /^b/)' \
#     build/activity/lmx_fabric_virus.vcd >/tmp/frozen.vcd
#   python3 scripts/toggle_share.py /tmp/frozen.vcd

import argparse
import array
import re
import sys
from pathlib import Path

import numpy as np

GROUP_SIZE = 4
PACKAGE_NAMES = ("STAGE_COUNT", "MEMORY_COUNT", "MIDDLE_COUNT", "TILE_COUNT", "REQUEST_BYTES", "RESULT_BYTES")
NETWORK_LANE = r"\.g_{}\[\d+\]\.u_switch\.g_output\[\d+\]\.u_lane"


class CheckError(Exception):
    pass


def read_package(path):
    text = Path(path).read_text()
    values = {}
    for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text):
        values[name] = int(value)
    missing = [name for name in PACKAGE_NAMES if name not in values]
    if missing:
        raise CheckError(f"{path} does not set {', '.join(missing)}")
    return values


def rank_table(package):
    """Ranks of D5 in one tile: name, lane scope pattern, lane count, data bits, parity bits."""
    stages = package["STAGE_COUNT"]
    memories = package["MEMORY_COUNT"]
    middles = package["MIDDLE_COUNT"]
    request_bytes = package["REQUEST_BYTES"]
    result_bytes = package["RESULT_BYTES"]
    request = (8 * request_bytes, request_bytes)
    result = (8 * result_bytes, result_bytes)
    return [
        ("request 1", r"g_stage_request\[\d+\]\.u_port", stages, *request),
        ("request 2", "u_request_network" + NETWORK_LANE.format("ingress"), stages // GROUP_SIZE * middles, *request),
        ("request 3", "u_request_network" + NETWORK_LANE.format("middle"), middles * (memories // GROUP_SIZE), *request),
        ("request 4", "u_request_network" + NETWORK_LANE.format("egress"), memories, *request),
        ("request 5", r"g_memory_request\[\d+\]\.u_port", memories, *request),
        ("response 1", r"g_memory_response\[\d+\]\.u_port", memories, *result),
        ("response delay", r"g_memory_response\[\d+\]\.u_delay\.u_(first|second)", 2 * memories, *result),
        ("response 2", "u_response_network" + NETWORK_LANE.format("ingress"), memories // GROUP_SIZE * middles, *result),
        ("response 3", "u_response_network" + NETWORK_LANE.format("middle"), middles * (stages // GROUP_SIZE), *result),
        ("response 4", "u_response_network" + NETWORK_LANE.format("egress"), stages, *result),
        ("response 5", r"g_stage_response\[\d+\]\.u_port", stages, *result),
    ]


def read_header(stream):
    """Return the variables as (scope path, name, code, width), and the timescale text."""
    variables = []
    scopes = []
    timescale = ""
    pending = []
    for line in stream:
        pending.extend(line.split())
        if "$end" not in pending:
            continue
        words = pending
        pending = []
        keyword = words[0]
        if keyword == "$scope":
            scopes.append(re.sub(r"\((\d+)\)", r"[\1]", words[2]))
        elif keyword == "$upscope":
            scopes.pop()
        elif keyword == "$var":
            variables.append((".".join(scopes), words[4], words[3], int(words[2])))
        elif keyword == "$timescale":
            timescale = "".join(words[1:-1])
        elif keyword == "$enddefinitions":
            return variables, timescale
    raise CheckError("the file ends inside its header")


def find_fabric(variables, tile_count):
    parents = {}
    for scope, _, _, _ in variables:
        match = re.match(r"(.*)\.(u_tile_\d+)(\.|$)", scope)
        if match:
            parents.setdefault(match.group(1), set()).add(match.group(2))
    if len(parents) != 1:
        raise CheckError(f"expected one scope holding the tiles, found {len(parents)}")
    fabric, tiles = next(iter(parents.items()))
    expected = {f"u_tile_{index}" for index in range(tile_count)}
    missing = sorted(expected - tiles)
    if missing:
        raise CheckError(f"tiles missing under {fabric}: {', '.join(missing)}")
    return fabric


def find_registers(variables, fabric, package, ranks):
    """Match every lane register of every rank in every tile, and fail on any that is missing."""
    registers = []
    problems = []
    clock_code = None
    lanes = {}
    for scope, name, code, width in variables:
        if scope == fabric and name == "clk":
            clock_code = code
        match = re.match(re.escape(fabric) + r"\.u_tile_(\d+)\.(.+)$", scope)
        if not match or name not in ("valid_out", "data_out"):
            continue
        lanes.setdefault((int(match.group(1)), match.group(2)), {})[name] = (code, width)
    if clock_code is None:
        raise CheckError(f"no clk in {fabric}")

    for tile in range(package["TILE_COUNT"]):
        for rank, pattern, count, data_bits, parity_bits in ranks:
            found = sorted(path for (lane_tile, path) in lanes if lane_tile == tile and re.fullmatch(pattern, path))
            if len(found) != count:
                problems.append(f"u_tile_{tile} {rank}: {len(found)} lane registers in the file, expected {count}")
                continue
            for path in found:
                signals = lanes[(tile, path)]
                valid = signals.get("valid_out")
                data = signals.get("data_out")
                if valid is None or data is None or valid[1] != 1 or data[1] != data_bits + parity_bits:
                    problems.append(f"u_tile_{tile}.{path}: valid_out or data_out missing or of the wrong width")
                    continue
                registers.append((tile, rank, "valid", valid[0], 1, 0))
                registers.append((tile, rank, "data", data[0], data_bits + parity_bits, data_bits))
    if problems:
        raise CheckError("ranks missing from the file:\n  " + "\n  ".join(problems))
    return clock_code, registers


def read_changes(stream, clock_code, codes):
    """Collect the value changes of the given codes, and the times of the clock's rising edges."""
    times = {code: array.array("q") for code in codes}
    values = {code: array.array("I") for code in codes}
    rises = array.array("q")
    clock = None
    now = 0
    lines = 0
    for line in stream:
        lines += 1
        if lines % 5_000_000 == 0:
            print(f"toggle_share: {lines // 1_000_000} M lines read, at {now} time units", flush=True)
        first = line[:1]
        if first == "#":
            now = int(line[1:])
            continue
        if first in ("b", "B"):
            bits, code = line[1:].split()
        elif first in ("0", "1", "x", "z", "X", "Z"):
            bits, code = first, line[1:].strip()
        elif first in ("$", "r", "R", "s", "S") or not line.strip():
            continue
        else:
            raise CheckError(f"line {lines} after the header not understood: {line.strip()[:60]}")
        if code == clock_code:
            if bits == "1" and clock == "0":
                rises.append(now)
            clock = bits
        if code in times:
            try:
                value = int(bits, 2)
            except ValueError:
                raise CheckError(f"unknown value {bits} on a lane register at {now}") from None
            times[code].append(now)
            values[code].append(value)
    print(f"toggle_share: {lines} lines read, {len(rises)} rising clock edges", flush=True)
    return times, values, np.frombuffer(rises, dtype=np.int64)


def cycle_values(times, values, rises):
    """Value of a register after each rising edge; row 0 is the value before the first edge."""
    rows = np.zeros(len(rises) + 1, dtype=np.uint32)
    if len(times) == 0:
        raise CheckError("a lane register has no value in the file")
    change_rows = np.searchsorted(rises, np.frombuffer(times, dtype=np.int64), side="right")
    if change_rows[0] != 0:
        raise CheckError("a lane register has no value before the first clock edge")
    latest = np.searchsorted(change_rows, np.arange(len(rises) + 1), side="right") - 1
    rows[:] = np.frombuffer(values, dtype=np.uint32)[latest]
    return rows


def main():
    parser = argparse.ArgumentParser(description="Share of datapath flops that toggle in each cycle of the virus run")
    parser.add_argument("vcd", help="activity of the power_virus run (scripts/virus_activity.sh)")
    parser.add_argument("--package", default="rtl/lmx_pkg.sv")
    parser.add_argument("--target", type=float, default=80.0, help="percent")
    parser.add_argument("--cycles", type=int, default=2000, help="clock edges that the file must hold")
    parser.add_argument("--settle", type=int, default=10, help="leading cycles left out while the ranks fill")
    parser.add_argument("--csv", help="write every rank of every tile to this file")
    arguments = parser.parse_args()

    # Read the tile's ranks from the package
    package = read_package(arguments.package)
    ranks = rank_table(package)
    print(f"toggle_share: MIDDLE_COUNT {package['MIDDLE_COUNT']}, {len(ranks)} ranks in each of "
          f"{package['TILE_COUNT']} tiles", flush=True)

    # Find the lane registers in the header
    with open(arguments.vcd) as stream:
        variables, timescale = read_header(stream)
        fabric = find_fabric(variables, package["TILE_COUNT"])
        clock_code, registers = find_registers(variables, fabric, package, ranks)
        print(f"toggle_share: {fabric}, timescale {timescale}, {len(registers)} lane registers", flush=True)
        times, values, rises = read_changes(stream, clock_code, {register[3] for register in registers})

    # Take the window after the ranks fill
    if len(rises) < arguments.cycles:
        raise CheckError(f"{len(rises)} rising clock edges in the file, the virus run has {arguments.cycles}")
    first = arguments.settle + 1
    window = len(rises) + 1 - first
    print(f"toggle_share: window of {window} cycles, {rises[first - 1]} to {rises[-1]} time units", flush=True)

    # Count the toggled bits of each register in each cycle
    rows = {}
    for code in times:
        rows[code] = cycle_values(times[code], values[code], rises)
    results = []
    all_flops = 0
    all_per_cycle = np.zeros(window, dtype=np.int64)
    valid_flops = 0
    valid_per_cycle = np.zeros(window, dtype=np.int64)
    for tile in range(package["TILE_COUNT"]):
        for rank, _, lanes, data_bits, parity_bits in ranks:
            members = [register for register in registers if register[0] == tile and register[1] == rank]
            flops = 0
            per_cycle = np.zeros(window, dtype=np.int64)
            by_kind = {"data": 0, "parity": 0, "valid": 0}
            steady = 0
            for _, _, kind, code, width, low_bits in members:
                changes = np.bitwise_xor(rows[code][first:], rows[code][first - 1:-1])
                per_cycle += np.bitwise_count(changes)
                flops += width
                if kind == "valid":
                    by_kind["valid"] += int(np.bitwise_count(changes).sum())
                    valid_flops += width
                    valid_per_cycle += np.bitwise_count(changes)
                else:
                    low_mask = np.uint32((1 << low_bits) - 1)
                    by_kind["data"] += int(np.bitwise_count(changes & low_mask).sum())
                    by_kind["parity"] += int(np.bitwise_count(changes & ~low_mask).sum())
                for bit in range(width):
                    toggles = int(((changes >> np.uint32(bit)) & np.uint32(1)).sum())
                    if 100 * toggles >= arguments.target * window:
                        steady += 1
            all_flops += flops
            all_per_cycle += per_cycle
            share = 100.0 * per_cycle / flops
            lowest = int(per_cycle.min())
            results.append({
                "tile": tile,
                "rank": rank,
                "flops": flops,
                "mean_pct": float(share.mean()),
                "min_pct": float(share.min()),
                "passed": 100 * lowest >= arguments.target * flops,
                "steady_pct": 100.0 * steady / flops,
                "data_pct": 100.0 * by_kind["data"] / (lanes * data_bits * window),
                "parity_pct": 100.0 * by_kind["parity"] / (lanes * parity_bits * window),
                "valid_pct": 100.0 * by_kind["valid"] / (lanes * window),
            })

    # Report each rank over the tiles
    print()
    steady_label = f">={arguments.target:.0f}% %"
    print(f"{'rank':<15} {'flops':>6} {'mean %':>7} {'min %':>7} {steady_label:>8} "
          f"{'data %':>7} {'parity %':>9} {'valid %':>8}  result")
    failed = []
    for rank, *_ in ranks:
        rows_of_rank = [result for result in results if result["rank"] == rank]
        flops = sum(result["flops"] for result in rows_of_rank)
        worst = min(result["min_pct"] for result in rows_of_rank)
        passed = all(result["passed"] for result in rows_of_rank)
        if not passed:
            failed.append(rank)

        def average(key):
            return sum(result[key] for result in rows_of_rank) / len(rows_of_rank)

        print(f"{rank:<15} {flops:>6} {average('mean_pct'):>7.1f} {worst:>7.1f} {average('steady_pct'):>8.1f} "
              f"{average('data_pct'):>7.1f} {average('parity_pct'):>9.1f} {average('valid_pct'):>8.1f}  "
              f"{'pass' if passed else 'FAIL'}")

    # Share of the block's data and parity flops in each cycle. The virus
    # holds every valid at 1, so the valid flops are shown but not held.
    lane_flops = all_flops - valid_flops
    lane_per_cycle = all_per_cycle - valid_per_cycle
    lane_share = 100.0 * lane_per_cycle / lane_flops
    worst = int(np.argmin(lane_per_cycle))
    all_passed = 100 * int(lane_per_cycle[worst]) >= arguments.target * lane_flops
    print(f"{'data, parity':<15} {lane_flops:>6} {lane_share.mean():>7.1f} {lane_share.min():>7.1f} "
          f"{' ' * 35}  {'pass' if all_passed else 'FAIL'}")
    all_share = 100.0 * all_per_cycle / all_flops
    print(f"{'with valid':<15} {all_flops:>6} {all_share.mean():>7.1f} {all_share.min():>7.1f}"
          f"{' ' * 36}  (not held)")
    print(f"\ntoggle_share: worst cycle over the data and parity flops is cycle {first + worst} of the file, "
          f"edge at {rises[first - 1 + worst]} time units: {int(lane_per_cycle[worst])} of {lane_flops} flops toggle")

    # Report the held figure of each tile
    print()
    print(f"{'min % by tile':<15} " + " ".join(f"{f'u_tile_{tile}':>8}" for tile in range(package["TILE_COUNT"])))
    for rank, *_ in ranks:
        figures = [result["min_pct"] for result in results if result["rank"] == rank]
        print(f"{rank:<15} " + " ".join(f"{figure:>8.1f}" for figure in figures))

    # Write every rank of every tile
    if arguments.csv:
        with open(arguments.csv, "w") as output:
            keys = list(results[0])
            output.write(",".join(keys) + "\n")
            for result in results:
                output.write(",".join(f"{result[key]:.3f}" if isinstance(result[key], float) else str(result[key])
                                      for key in keys) + "\n")
        print(f"\ntoggle_share: {arguments.csv} written")

    print()
    print(f"Two figures are held against the target, both as min %, the share of flops that toggle in "
          f"the cycle of the window where it is lowest. Over the data and parity flops of all ranks of the "
          f"block together it must be at least {arguments.target:.0f}%, and so must the share of each "
          f"rank's data, parity and valid flops in every tile.")
    if not all_passed:
        failed.append("data and parity over all ranks")
    if failed:
        print(f"TOGGLE SHARE FAIL: below {arguments.target:.0f}% in {', '.join(failed)}")
        return 1
    print("TOGGLE SHARE PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"toggle_share: FAIL, {error}")
        sys.exit(2)
