#!/usr/bin/env python3
"""Worst places of an ir_probe voltage file, one per 20 um"""
import csv
import sys

if len(sys.argv) != 3 or sys.argv[2] not in ("VDD", "VSS"):
    raise SystemExit("worst: usage: worst.py VOLTAGE_CSV VDD|VSS")
supply = 0.7
rows = []
with open(sys.argv[1]) as handle:
    reader = csv.reader(handle)
    header = next(reader)
    if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
        raise SystemExit(f"worst: FAIL unexpected header {header}")
    for number, row in enumerate(reader, 2):
        try:
            volts = float(row[5])
            rows.append((row[0], float(row[3]), float(row[4]), supply - volts if sys.argv[2] == "VDD" else volts))
        except (IndexError, ValueError) as error:
            raise SystemExit(f"worst: FAIL {sys.argv[1]}:{number}: unparsed line ({error})")
rows.sort(key=lambda row: -row[3])
places = []
for name, x, y, drop in rows:
    if any(abs(x - a) < 20 and abs(y - b) < 20 for a, b in places):
        continue
    places.append((x, y))
    print(f"{name:32s} {x:8.2f} {y:7.2f} {drop / supply * 100:.3f}%")
    if len(places) == 6:
        break
