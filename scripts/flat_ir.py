#!/usr/bin/env python3
# Flat IR drop for each tile instance

# Each level's drop comes from its own signoff run, at the power-virus power.
# The top's solver draws each tile's current at one node joined to all of the
# tile's supply pins, so its voltage at u_tile_N is the top's drop at that
# instance's pins. The tile's run holds its M6 pins ideal, so its worst cell
# drop adds to that. Every copy of the tile counts with the power of the
# tile's own run at the top, and static drop scales linearly with power.

import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")


def fail(text):
    print(f"flat_ir: FAIL {text}")
    sys.exit(1)


# Read one level's run
def read_run(folder, level):
    report_path = folder / "report.json"
    if not report_path.is_file():
        fail(f"{level}: {report_path} not found")
    report = json.loads(report_path.read_text())
    checks = report.get("checks", {})
    for name in ("power", "ir"):
        status = checks.get(name, {}).get("status")
        if status not in ("pass", "fail", "open"):
            fail(f"{level}: the check {name} did not run to a figure ({status or 'absent'}) in {report_path}")
    total = next((item["text"] for item in checks["power"]["items"] if item["name"] == "total"), "")
    if "power_virus" not in total:
        fail(f"{level}: power is not from the power_virus workload ({total or 'no total'})")
    print(f"flat_ir: {level} power {total}")
    notes = " ".join(checks["ir"].get("notes", []))
    drops = {}
    for rail in RAILS:
        path = folder / "ir" / f"{rail}.voltage.csv"
        if not path.is_file():
            fail(f"{level}: {path} not found")
        with open(path) as stream:
            rows = list(csv.DictReader(stream))
        if not rows or "Instance" not in rows[0] or "Voltage" not in rows[0]:
            fail(f"{level}: {path} has no instance voltages")
        drops[rail] = rows
    return notes, drops


# Drop of one row in volts
def drop_of(row, rail, supply):
    try:
        volts = float(row["Voltage"])
    except ValueError:
        volts = math.nan
    if not math.isfinite(volts):
        fail(f"{rail}: unparsed voltage '{row['Voltage']}' at {row['Instance']}")
    return supply - volts if rail == "VDD" else volts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-run", default="build/signoff/lmx_fabric")
    parser.add_argument("--tile-run", default="build/signoff/lmx_tile")
    parser.add_argument("--bumps", default="build/lmx_fabric/results/asap7/lmx_fabric/base/bumps.txt")
    parser.add_argument("--supply", type=float, default=0.70)
    parser.add_argument("--limit-pct", type=float, default=2.4)
    parser.add_argument("--power-scale", type=float, default=1.0)
    parser.add_argument("--tiles", type=int, default=8)
    args = parser.parse_args()
    root = Path(__file__).resolve().parent.parent
    top_run, tile_run, bumps_path = (root / Path(path) for path in (args.top_run, args.tile_run, args.bumps))

    # Count the bumps' feed points of each rail
    if not bumps_path.is_file():
        fail(f"{bumps_path} not found")
    bumps = {rail: 0 for rail in RAILS}
    for line in bumps_path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 4 or fields[0] not in bumps:
            fail(f"{bumps_path}: unparsed line '{line}'")
        bumps[fields[0]] += 1
    print(f"flat_ir: bump feed points {bumps['VDD']} VDD, {bumps['VSS']} VSS")

    top_notes, top_drops = read_run(top_run, "lmx_fabric")
    _, tile_drops = read_run(tile_run, "lmx_tile")

    # Require the top to be fed at its bumps
    # Fed over its whole M9 straps, the top would show far less drop than
    # through the bumps, so any other feed fails here.
    for rail in RAILS:
        if not re.search(rf"\b{rail} at the {bumps[rail]} points of power\.sources", top_notes):
            fail(f"lmx_fabric: {rail} is not fed at its {bumps[rail]} bump feed points (ir notes: {top_notes or 'none'})")

    failures = 0
    worst = 0.0
    for rail in RAILS:

        # Take the tile's own worst drop
        tile_worst = max(drop_of(row, rail, args.supply) for row in tile_drops[rail])
        tile_pct = 100 * tile_worst * args.power_scale / args.supply
        print(f"flat_ir: {rail} lmx_tile own drop {tile_pct:.3f}%")

        # Add the top's drop at each instance
        for index in range(args.tiles):
            name = f"u_tile_{index}"
            rows = [row for row in top_drops[rail] if row["Instance"].replace("\\", "") == name]
            if not rows:
                print(f"flat_ir: FAIL {rail} {name} has no voltage in the top's run")
                failures += 1
                continue
            # Seen to fail with --limit-pct 0.1, and with a voltage row removed
            top_pct = 100 * max(drop_of(row, rail, args.supply) for row in rows) * args.power_scale / args.supply
            total = top_pct + tile_pct
            worst = max(worst, total)
            word = "PASS" if total <= args.limit_pct else "FAIL"
            failures += word == "FAIL"
            print(f"flat_ir: {word} {rail} {name} {total:.3f}% (top {top_pct:.3f}% + tile {tile_pct:.3f}%, "
                  f"at most {args.limit_pct}% at {args.power_scale:g} times the virus power)")

    print(f"flat_ir: worst {worst:.3f}% of {args.supply} V at {args.power_scale:g} times the virus power "
          f"({1.25 * worst / args.power_scale:.3f}% at 1.25 times), {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
