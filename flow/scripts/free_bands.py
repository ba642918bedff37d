#!/usr/bin/env python3
# Reopen the M7 bands in a block abstract

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("lef_in")
    parser.add_argument("lef_out")
    args = parser.parse_args()

    plan = json.load(open(args.floorplan))
    bands = sorted((band[0], band[1]) for band in plan["bands"])
    text = open(args.lef_in).read()

    # Find the obstruction section and its M7 rectangles
    obs = re.search(r"(\n\s*OBS\n)(.*?)(\n\s*END\n)", text, re.S)
    if not obs:
        sys.exit("free_bands: no OBS section in the abstract")
    lines = obs.group(2).split("\n")
    kept = []
    layer = None
    replaced = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            kept.append(line)
            continue
        if layer == "M7" and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            # Split the rectangle around every band that it covers
            start = x0
            for west, east in bands:
                if east <= start or west >= x1:
                    continue
                if west > start:
                    kept.append(f"        RECT {start:.3f} {y0:.3f} {west:.3f} {y1:.3f} ;")
                start = max(start, east)
            if start < x1:
                kept.append(f"        RECT {start:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;")
            replaced += 1
            continue
        kept.append(line)
    if replaced == 0:
        sys.exit("free_bands: the abstract has no M7 obstruction")

    body = "\n".join(kept)
    text = text[:obs.start(2)] + body + text[obs.end(2):]
    with open(args.lef_out, "w") as out:
        out.write(text)
    print(f"free_bands: {replaced} M7 obstructions split around {len(bands)} bands")


if __name__ == "__main__":
    main()
