#!/usr/bin/env python3
# Joiner test for the flat parasitics

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = "tests/flat"
WORK = "build/flat_join_test"
TILES = ("u_tile_0", "u_tile_1")
EDGES = ("rise", "fall")

# The tile's view lumps the tile's wiring at its pin, so the block sees no
# resistive shielding and its driver reads 2 to 3 ps slow on the test net.
TOLERANCE_PS = 5.0

start = time.time()
failures = []
joiner = "scripts/flat_spef.py"


def say(text):
    print(f"join_test: {text} ({time.time() - start:.0f} s)", flush=True)


def check(ok, text):
    say(f"{'PASS' if ok else 'FAIL'} {text}")
    if not ok:
        failures.append(text)


# Run the joiner and return its exit status and output
def join(top, tile, out):
    result = subprocess.run([sys.executable, joiner, "--top", top, "--tile", tile, "--out", out],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# Run one timing session and return its figures
def session(view, log, **variables):
    environment = dict(os.environ, JOIN_VIEW=view, JOIN_WORK=WORK, **variables)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    try:
        with open(log, "w") as stream:
            result = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit", f"{HERE}/timing.tcl"],
                                    env=environment, stdout=stream, stderr=subprocess.STDOUT, timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        say(f"{view} session did not run: {error}")
        return {}
    figures = {}
    with open(log) as stream:
        for line in stream:
            match = re.match(rf"^join_test: figure {view} (\S+) (\S+)$", line)
            if match:
                figures[match.group(1)] = float(match.group(2))
    if result.returncode != 0:
        say(f"{view} session ended with exit {result.returncode}, log {log}")
    return figures


# Compare the flat arrival at each capture register with the hierarchical sum
# The sum is the block's arrival at the tile pin on the tile's view, plus the
# tile's own arrival from its port at the slew that the block gives that pin.
def compare(flat, block, tile):
    rows = []
    for name in TILES:
        for edge in EDGES:
            keys = (f"{name}_capture_{edge}", f"{name}_pin_{edge}", f"{name}_inside_{edge}")
            if keys[0] not in flat or keys[1] not in block or keys[2] not in tile:
                rows.append((name, edge, None, None, None))
                continue
            hierarchical = block[keys[1]] + tile[keys[2]]
            rows.append((name, edge, flat[keys[0]], hierarchical, flat[keys[0]] - hierarchical))
    return rows


def complete(rows):
    return all(row[4] is not None for row in rows)


def agree(rows):
    return complete(rows) and all(abs(row[4]) <= TOLERANCE_PS for row in rows)


def show(rows):
    for name, edge, flat, hierarchical, difference in rows:
        if difference is None:
            say(f"  {name} {edge}: figure missing")
        else:
            say(f"  {name} {edge}: flat {flat:.2f} ps, hierarchical {hierarchical:.2f} ps, difference {difference:+.2f} ps")


# Rewrite one net of a joined SPEF
def plant(source, target, net, change):
    with open(source) as stream:
        text = stream.read()
    head, _, rest = text.partition(f"*D_NET {net} ")
    body, _, tail = rest.partition("*END")
    changed = change(body)
    if changed == body:
        raise SystemExit(f"join_test: FAIL the planted change left {net} as it was")
    with open(target, "w") as stream:
        stream.write(f"{head}*D_NET {net} {changed}*END{tail}")


# Give u_tile_1's piece the internal nodes of u_tile_0's, as a count per piece did
# Nodes above select:7, the last of top.spef, belong to the pieces.
def share_nodes(body):
    added = sorted({int(number) for number in re.findall(r"select:(\d+)", body) if int(number) > 7})
    half = len(added) // 2
    mapping = {f"select:{second}": f"select:{first}" for first, second in zip(added[:half], added[half:])}
    return re.sub(r"select:\d+", lambda match: mapping.get(match.group(0), match.group(0)), body)


def drop_pin_resistor(body):
    return re.sub(r"(?m)^\d+ u_tile_0:sel select:\d+ \S+\n", "", body)


def swap_pins(body):
    return body.replace("u_tile_0/u_hold:A", "@").replace("u_tile_1/u_hold:A", "u_tile_0/u_hold:A").replace("@", "u_tile_1/u_hold:A")


def main():
    global joiner
    parser = argparse.ArgumentParser()
    parser.add_argument("--joiner", default=joiner, help="joiner script, relative to the repository")
    joiner = parser.parse_args().joiner
    os.chdir(ROOT)
    os.makedirs(WORK, exist_ok=True)
    say(f"joiner {joiner}, tolerance {TOLERANCE_PS} ps on the arrival at each tile's capture register, work {WORK}")

    # Join the fixture
    joined = f"{WORK}/joined.spef"
    status, output = join(f"{HERE}/top.spef", f"{HERE}/tile.spef", joined)
    check(status == 0, f"joiner on the test net (exit {status})")
    if status != 0:
        print(output)
        return 1

    # Time the hierarchy: the tile's view, the block on it, the tile at each pin's slew
    session("view", f"{WORK}/view.log")
    block = session("block", f"{WORK}/block.log")
    slews = " ".join(f"{name} {block.get(f'{name}_slew_rise', 0):.3f} {block.get(f'{name}_slew_fall', 0):.3f}" for name in TILES)
    say(f"block done, pin slews {slews}")
    tile = session("tile", f"{WORK}/tile.log", JOIN_SLEWS=slews)
    say("tile done")

    # Time the joined net flat and compare
    flat = session("flat", f"{WORK}/flat.log", JOIN_SPEF=joined)
    rows = compare(flat, block, tile)
    show(rows)
    check(agree(rows), f"flat agrees with the hierarchical sum within {TOLERANCE_PS} ps")
    for name in TILES:
        if f"{name}_slack" in block and f"{name}_slack" in flat:
            say(f"  {name} setup slack: {block[f'{name}_slack']:.2f} ps on the tile's view, "
                f"{flat[f'{name}_slack']:.2f} ps flat (the view's constraint takes an ideal input slew)")

    # Plant bad joins, each of which the comparison must catch
    faults = (("shared_nodes", share_nodes), ("dropped_pin_resistor", drop_pin_resistor), ("swapped_pins", swap_pins))
    for fault, change in faults:
        bad = f"{WORK}/{fault}.spef"
        plant(joined, bad, "select", change)
        rows = compare(session("flat", f"{WORK}/{fault}.log", JOIN_SPEF=bad), block, tile)
        show(rows)
        check(complete(rows) and not agree(rows), f"planted {fault.replace('_', ' ')} is caught")

    # Feed the joiner bad inputs, each of which it must refuse
    status, output = join(joined, f"{HERE}/tile.spef", f"{WORK}/twice.spef")
    check(status != 0 and "loops" in output, f"joiner refuses to join a joined file again (exit {status})")
    with open(f"{HERE}/tile.spef") as stream:
        text = stream.read()
    bad_inputs = (("units", text.replace("*R_UNIT 1 OHM", "*R_UNIT 1 KOHM"), "R_UNIT"),
                  ("coupling", text.replace("6 *2:1 *1:2 0.0008", "6 *2:1 *6 0.0008"), "capacitor"))
    for fault, changed, word in bad_inputs:
        path = f"{WORK}/tile_{fault}.spef"
        with open(path, "w") as stream:
            stream.write(changed)
        status, output = join(f"{HERE}/top.spef", path, f"{WORK}/joined_{fault}.spef")
        check(status != 0 and word in output, f"joiner refuses a tile SPEF with bad {fault} (exit {status})")

    say(f"{'FAIL' if failures else 'PASS'}, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
