#!/usr/bin/env python3
# Route probe (not a flow step, not a sign-off check): a detailed router's
# violation report counted by type, layer and place (50 x 25 um bins, and
# 10 x 10 um bins where asked), with the nets that it names most often.
# Usage: python3 flow/lmx_fabric/route_probe/drc_bins.py REPORT [--fine]
import collections
import re
import sys

types = collections.Counter()
layers = collections.Counter()
places = collections.Counter()
fine = collections.Counter()
sources = collections.Counter()
kind = None
names = []
entries = 0
with open(sys.argv[1]) as report:
    for line in report:
        match = re.match(r"violation type: (.*)", line)
        if match:
            kind = match.group(1).strip()
            entries += 1
            continue
        match = re.match(r"\s*srcs: (.*)", line)
        if match:
            names = match.group(1).split()
            continue
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)", line)
        if match:
            x, y = float(match.group(1)), float(match.group(2))
            types[kind] += 1
            layers[match.group(5)] += 1
            places[(int(x // 50) * 50, int(y // 25) * 25)] += 1
            fine[(int(x // 10) * 10, int(y // 10) * 10)] += 1
            for name in names:
                sources[name] += 1
        elif line.strip() and not line.lstrip().startswith(("srcs", "violation")):
            sys.exit("drc_bins: line not understood: " + line.rstrip())
if sum(types.values()) != entries:
    sys.exit("drc_bins: %d entries, %d with a box" % (entries, sum(types.values())))
print("entries", entries)
print("types", types.most_common())
print("layers", layers.most_common())
print("places (x, y; 50 x 25 um)", places.most_common(25))
if "--fine" in sys.argv:
    print("places (x, y; 10 x 10 um)", fine.most_common(25))
print("sources", sources.most_common(30))
