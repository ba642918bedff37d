#!/usr/bin/env python3
# Bump map of the block

import argparse
import collections
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Write the position and rail of every bump of the block")
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the block")
    parser.add_argument("--feed-points", required=True, help="bumps.txt that the grid step leaves beside the results")
    parser.add_argument("--design", default="lmx_fabric")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    plan = json.load(open(args.floorplan))
    bumps = plan["bumps"]
    half = plan["bump_pad"] / 2
    columns = {x: index for index, x in enumerate(plan["bump_columns"])}
    rows = {y: index for index, y in enumerate(plan["bump_rows"])}
    print(f"bump_map: {len(bumps)} bumps in {args.floorplan}", flush=True)

    # Read the feed points that the grid step found under the pads
    points = []
    with open(args.feed_points) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"bump_map: FAIL, cannot read '{line.strip()}' in {args.feed_points}")
            points.append((fields[0], float(fields[2]), float(fields[3])))
    print(f"bump_map: {len(points)} feed points in {args.feed_points}", flush=True)

    # Match every feed point to the one pad that covers it
    fed = collections.Counter()
    stray = []
    for net, x, y in points:
        under = [index for index, bump in enumerate(bumps)
                 if abs(x - bump["x"]) <= half and abs(y - bump["y"]) <= half]
        if len(under) != 1 or bumps[under[0]]["net"] != net:
            stray.append(f"{net} ({x}, {y})")
        else:
            fed[under[0]] += 1
    unfed = [f"{bump['net']} ({bump['x']}, {bump['y']})" for index, bump in enumerate(bumps) if not fed[index]]
    if stray:
        print(f"bump_map: FAIL, {len(stray)} feed points under no pad of their rail: {', '.join(stray[:4])}")
    if unfed:
        print(f"bump_map: FAIL, {len(unfed)} bumps with no feed point: {', '.join(unfed[:4])}")
    if stray or unfed:
        sys.exit(1)
    print(f"bump_map: every bump feeds the grid, {min(fed.values())} to {max(fed.values())} points each",
          flush=True)

    # Write one bump to a line, west to east and south to north
    with open(args.out, "w") as out:
        out.write(f"# {args.design} bump map\n")
        out.write(f"# {plan['bump_pad']:g} um square M9 pads at a {plan['bump_pitch']:g} um pitch, "
                  f"centres in um from the die's lower left corner\n")
        out.write("# column row rail x y\n")
        for bump in sorted(bumps, key=lambda bump: (bump["x"], bump["y"])):
            out.write(f"{columns[bump['x']]} {rows[bump['y']]} {bump['net']} {bump['x']:.3f} {bump['y']:.3f}\n")
    rails = collections.Counter(bump["net"] for bump in bumps)
    print(f"bump_map: wrote {args.out}, " + ", ".join(f"{count} {net}" for net, count in sorted(rails.items())),
          flush=True)


if __name__ == "__main__":
    main()
