#!/usr/bin/env python3
"""Bump feed points for the sign-off configuration"""

import argparse
import collections


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bumps", help="bumps.txt written by the grid step")
    args = parser.parse_args()

    # Group the feed points by net
    points = collections.defaultdict(list)
    with open(args.bumps) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4:
                raise SystemExit(f"bump_sources: cannot read '{line.strip()}'")
            net, layer, x, y = fields
            points[net].append(f'["{layer}", {float(x):g}, {float(y):g}]')

    # Print one sources line for each net
    for net in ("VDD", "VSS"):
        if not points[net]:
            raise SystemExit(f"bump_sources: no feed point for {net}")
        print(f"sources.{net} = [{', '.join(points[net])}]")


if __name__ == "__main__":
    main()
