#!/usr/bin/env python3
# Virus toggle share
#
# Usage: python3 scripts/toggle_share.py build/activity/lmx_fabric_virus.vcd

import argparse
import array
import re
import sys
from pathlib import Path

import numpy as np

GROUP_SIZE = 4
PACKAGE_NAMES = ("STAGE_COUNT", "MEMORY_COUNT", "MIDDLE_COUNT", "TILE_COUNT", "REQUEST_BYTES", "RESULT_BYTES")
NETWORK_LANE = r"\.g_{}\[\d+\]\.u_switch\.g_output\[\d+\]\.u_lane"
KINDS = ("data", "parity", "valid")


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
    """Ranks of one tile: name, lane scope pattern, lane count, data bits, parity bits."""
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
    """Value of a register after each rising edge; row 0 is the value before the first edge.

    A change stamped with the time of an edge belongs to that edge, since the
    dump writes a flop's new Q at the time of the edge that loads it.
    """
    rows = np.zeros(len(rises) + 1, dtype=np.uint32)
    if len(times) == 0:
        raise CheckError("a lane register has no value in the file")
    change_rows = np.searchsorted(rises, np.frombuffer(times, dtype=np.int64), side="right")
    if change_rows[0] != 0:
        raise CheckError("a lane register has no value before the first clock edge")
    latest = np.searchsorted(change_rows, np.arange(len(rises) + 1), side="right") - 1
    rows[:] = np.frombuffer(values, dtype=np.uint32)[latest]
    return rows


def count_toggles(registers, rows, edges, package, ranks):
    """Flops and per-edge toggle counts of each kind, for every tile and rank."""
    counts = {}
    for tile in range(package["TILE_COUNT"]):
        for rank, *_ in ranks:
            counts[(tile, rank)] = {kind: [0, np.zeros(edges, dtype=np.int64)] for kind in KINDS}
    for tile, rank, kind, code, width, data_bits in registers:
        changes = np.bitwise_xor(rows[code][1:], rows[code][:-1])
        entry = counts[(tile, rank)]
        if kind == "valid":
            entry["valid"][0] += width
            entry["valid"][1] += np.bitwise_count(changes)
            continue
        data_mask = np.uint32((1 << data_bits) - 1)
        entry["data"][0] += data_bits
        entry["data"][1] += np.bitwise_count(changes & data_mask)
        entry["parity"][0] += width - data_bits
        entry["parity"][1] += np.bitwise_count(changes & ~data_mask)
    return counts


def share(counts, keys, kinds):
    """Flops and per-edge share in percent over the given tiles and ranks and kinds of flop."""
    flops = sum(counts[key][kind][0] for key in keys for kind in kinds)
    toggles = sum(counts[key][kind][1] for key in keys for kind in kinds)
    return flops, 100.0 * toggles / flops


def main():
    parser = argparse.ArgumentParser(description="Share of datapath flops that toggle in each cycle of the virus run")
    parser.add_argument("vcd", help="activity of the power_virus run (scripts/virus_activity.sh)")
    parser.add_argument("--package", default="rtl/lmx_pkg.sv")
    parser.add_argument("--target", type=float, default=80.0, help="percent")
    parser.add_argument("--cycles", type=int, default=2000, help="clock edges that the file must hold")
    parser.add_argument("--settle", type=int, default=10, help="leading edges left out while the ranks fill")
    parser.add_argument("--csv", help="write every rank of every tile to this file")
    arguments = parser.parse_args()

    # Read the tile's ranks from the package
    package = read_package(arguments.package)
    ranks = rank_table(package)
    tiles = range(package["TILE_COUNT"])
    print(f"toggle_share: MIDDLE_COUNT {package['MIDDLE_COUNT']}, {len(ranks)} ranks in each of "
          f"{package['TILE_COUNT']} tiles", flush=True)

    # Find the lane registers in the header
    with open(arguments.vcd) as stream:
        variables, timescale = read_header(stream)
        fabric = find_fabric(variables, package["TILE_COUNT"])
        clock_code, registers = find_registers(variables, fabric, package, ranks)
        print(f"toggle_share: {fabric}, timescale {timescale}, {len(registers)} lane registers", flush=True)
        times, values, rises = read_changes(stream, clock_code, {register[3] for register in registers})
    if len(rises) < arguments.cycles:
        raise CheckError(f"{len(rises)} rising clock edges in the file, the virus run has {arguments.cycles}")

    # Count the toggled flops of each kind at every edge
    rows = {code: cycle_values(times[code], values[code], rises) for code in times}
    counts = count_toggles(registers, rows, len(rises), package, ranks)

    # Show the edges left out while the ranks fill
    every_key = list(counts)
    _, payload_all = share(counts, every_key, ("data",))
    left_out = ", ".join(f"{figure:.1f}" for figure in payload_all[:arguments.settle])
    print(f"toggle_share: payload data share at edges 1 to {arguments.settle}, left out: {left_out}", flush=True)

    # Take the window after the ranks fill
    window = slice(arguments.settle, len(rises))
    edges = len(rises) - arguments.settle
    print(f"toggle_share: window of {edges} edges, edge {arguments.settle + 1} to {len(rises)} of the file, "
          f"{rises[arguments.settle]} to {rises[-1]} time units", flush=True)

    # Report each rank over the tiles
    print()
    print(f"{'rank':<15} {'data':>6} {'min %':>6} {'mean %':>7}   {'flops':>6} {'min %':>6} {'mean %':>7}   "
          f"{'parity %':>8} {'valid %':>8}")
    print(f"{'':<15} {'payload data':^21}   {'data, parity, valid':^21}   {'mean':^8} {'mean':^8}")
    low_ranks = []
    csv_rows = []
    for rank, *_ in ranks:
        keys = [(tile, rank) for tile in tiles]
        data_flops, data_share = share(counts, keys, ("data",))
        all_flops, all_share = share(counts, keys, KINDS)
        _, parity_share = share(counts, keys, ("parity",))
        _, valid_share = share(counts, keys, ("valid",))
        data_share = data_share[window]
        all_share = all_share[window]
        if data_share.min() < arguments.target:
            low_ranks.append(rank)
        print(f"{rank:<15} {data_flops:>6} {data_share.min():>6.1f} {data_share.mean():>7.1f}   "
              f"{all_flops:>6} {all_share.min():>6.1f} {all_share.mean():>7.1f}   "
              f"{parity_share[window].mean():>8.1f} {valid_share[window].mean():>8.1f}")
        for key in keys:
            figures = {kind: share(counts, [key], (kind,)) for kind in KINDS}
            all_tile = share(counts, [key], KINDS)
            csv_rows.append([key[0], rank, figures["data"][0], figures["data"][1][window].min(),
                             figures["data"][1][window].mean(), all_tile[0], all_tile[1][window].min(),
                             all_tile[1][window].mean(), figures["parity"][1][window].mean(),
                             figures["valid"][1][window].mean()])

    # Report the three sets over the block
    print()
    sets = [
        ("payload data", ("data",), "held"),
        ("data, parity", ("data", "parity"), "shown"),
        ("data, parity, valid", KINDS, "shown"),
    ]
    print(f"{'set':<20} {'flops':>6} {'min %':>6} {'mean %':>7}  worst edge")
    results = {}
    for name, kinds, role in sets:
        flops, figures = share(counts, every_key, kinds)
        figures = figures[window]
        worst = int(np.argmin(figures))
        results[name] = figures.min()
        print(f"{name:<20} {flops:>6} {figures.min():>6.1f} {figures.mean():>7.1f}  "
              f"{arguments.settle + 1 + worst} at {rises[arguments.settle + worst]}  ({role})")

    # Hold the payload data share in every tile as well
    print()
    print(f"{'min % by tile':<20} " + " ".join(f"{f'u_tile_{tile}':>8}" for tile in tiles))
    low_tiles = []
    for name, kinds, _ in sets:
        figures = [share(counts, [(tile, rank) for rank, *_ in ranks], kinds)[1][window].min() for tile in tiles]
        if kinds == ("data",):
            low_tiles = [f"u_tile_{tile}" for tile in tiles if figures[tile] < arguments.target]
        print(f"{name:<20} " + " ".join(f"{figure:>8.1f}" for figure in figures))

    # Write every rank of every tile
    if arguments.csv:
        with open(arguments.csv, "w") as output:
            output.write("tile,rank,data_flops,data_min_pct,data_mean_pct,flops,min_pct,mean_pct,"
                         "parity_mean_pct,valid_mean_pct\n")
            for row in csv_rows:
                output.write(",".join(f"{value:.3f}" if isinstance(value, float) else str(value)
                                      for value in row) + "\n")
        print(f"\ntoggle_share: {arguments.csv} written")

    # Judge the payload data share
    print()
    if low_ranks:
        print(f"toggle_share: ranks below {arguments.target:.0f}% on their own, not held: {', '.join(low_ranks)}")
    failed = []
    if results["payload data"] < arguments.target:
        failed.append(f"the block at {results['payload data']:.1f}%")
    failed.extend(low_tiles)
    if failed:
        print(f"TOGGLE SHARE FAIL: payload data share below {arguments.target:.0f}% in some edge, "
              f"in {', '.join(failed)}")
        return 1
    print(f"TOGGLE SHARE PASS: payload data share at least {arguments.target:.0f}% at every edge, "
          f"in the block and in every tile")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"toggle_share: FAIL, {error}")
        sys.exit(2)
