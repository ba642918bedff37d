#!/usr/bin/env python3
"""Tile floorplan and pin plan.

Usage: tile_floorplan.py die | core | pins OUTPUT.tcl [--package rtl/lmx_pkg.sv]
"""

import argparse
import re
import sys
from pathlib import Path

# Tile outline in um. The width is a multiple of 0.432 um, which is common to
# the site (0.054), M3 (0.036) and M5 (0.048). The height is a whole number of
# rows (0.270).
DIE_WIDTH = 83.376
DIE_HEIGHT = 90.720
CORE_MARGIN_X = 0.864
CORE_MARGIN_Y = 1.080

# Pin tracks on the south and north edges, from the platform's make_tracks
TRACKS = {"M3": (0.009, 0.036), "M5": (0.012, 0.048)}
PIN_LAYERS = ("M3", "M5")

# Keep pins off the corners, where the west and east ends of the rows lie
EDGE_KEEPOUT = 1.0

STAGE_COUNT = 16
MEMORY_COUNT = 32


def middle_count(package):
    text = Path(package).read_text()
    match = re.search(r"localparam\s+int\s+MIDDLE_COUNT\s*=\s*(\d+)\s*;", text)
    if not match:
        sys.exit(f"tile_floorplan: MIDDLE_COUNT not found in {package}")
    return int(match.group(1))


def bits(name, first, count):
    return [f"{name}[{index}]" for index in range(first, first + count)]


def spread(pins, low, high):
    """Give each pin of a group a wanted x, evenly across [low, high)."""
    step = (high - low) / len(pins)
    return [(low + step * (index + 0.5), pin) for index, pin in enumerate(pins)]


def south_pins(middle):
    middle_bits = 3 if middle > 4 else 2
    width = DIE_WIDTH
    wanted = []

    # Stage ports and the controls of ingress switch g, under stages 4g to 4g+3
    for group in range(STAGE_COUNT // 4):
        pins = []
        for stage in range(4 * group, 4 * group + 4):
            pins += bits("st_req_valid", stage, 1)
            pins += bits("st_req_data", 8 * stage, 8)
            pins += bits("st_req_parity", stage, 1)
            pins += bits("stage_enable", stage, 1)
            pins += bits("st_parity_error", stage, 1)
            pins += bits("rsp_egress_enable", stage, 1)
            pins += bits("rsp_egress_select", middle_bits * stage, middle_bits)
            pins += bits("st_rsp_valid", stage, 1)
            pins += bits("st_rsp_data", 16 * stage, 16)
            pins += bits("st_rsp_parity", 2 * stage, 2)
        pins += bits("req_ingress_select", 2 * middle * group, 2 * middle)
        wanted += spread(pins, width * group / 4, width * (group + 1) / 4)

    # Middle switch m, across its share of the width
    for switch in range(middle):
        pins = bits("req_middle_select", 16 * switch, 16)
        pins += bits("rsp_middle_select", 12 * switch, 12)
        wanted += spread(pins, width * switch / middle, width * (switch + 1) / middle)

    # Controls of the north switches, under memories 4k to 4k+3, with scan chain k
    for group in range(MEMORY_COUNT // 4):
        pins = bits("scan_in", group, 1)
        for memory in range(4 * group, 4 * group + 4):
            pins += bits("req_egress_enable", memory, 1)
            pins += bits("req_egress_select", middle_bits * memory, middle_bits)
            pins += bits("port_delay", 2 * memory, 2)
            pins += bits("mem_parity_error", memory, 1)
        pins += bits("rsp_ingress_select", 2 * middle * group, 2 * middle)
        pins += bits("scan_out", group, 1)
        wanted += spread(pins, width * group / 8, width * (group + 1) / 8)

    # Clock in the middle, with the reset and the scan enable beside it
    centre = width / 2
    wanted += [(centre - 0.01, "rst_n"), (centre, "clk"), (centre + 0.01, "scan_enable")]
    return wanted


def north_pins():
    pins = []
    for memory in range(MEMORY_COUNT):
        pins += bits("mem_req_valid", memory, 1)
        pins += bits("mem_req_data", 8 * memory, 8)
        pins += bits("mem_req_parity", memory, 1)
        pins += bits("mem_rsp_valid", memory, 1)
        pins += bits("mem_rsp_data", 16 * memory, 16)
        pins += bits("mem_rsp_parity", 2 * memory, 2)
    return spread(pins, 0.0, DIE_WIDTH)


def snap(layer, x):
    offset, pitch = TRACKS[layer]
    return round(offset + pitch * round((x - offset) / pitch), 4)


def lay_out(wanted, y):
    """Place pins in order of wanted x at an even pitch, alternating layers."""
    ordered = [pin for _, pin in sorted(wanted, key=lambda item: item[0])]
    usable = DIE_WIDTH - 2 * EDGE_KEEPOUT
    pitch = usable / len(ordered)
    placed = []
    for index, pin in enumerate(ordered):
        layer = PIN_LAYERS[index % 2]
        x = snap(layer, EDGE_KEEPOUT + pitch * (index + 0.5))
        placed.append((pin, layer, x, y))
    return placed, pitch


def write_pins(output, middle):
    south, south_pitch = lay_out(south_pins(middle), 0.0)
    north, north_pitch = lay_out(north_pins(), DIE_HEIGHT)
    names = [pin for pin, _, _, _ in south + north]
    if len(names) != len(set(names)):
        sys.exit("tile_floorplan: a pin is planned twice")

    # Check spacing on each layer before writing anything
    for edge in (south, north):
        for layer in PIN_LAYERS:
            xs = sorted(x for _, pin_layer, x, _ in edge if pin_layer == layer)
            closest = min(b - a for a, b in zip(xs, xs[1:]))
            if closest < 2 * TRACKS[layer][1] - 1e-6:
                sys.exit(f"tile_floorplan: {layer} pins {closest:.3f} um apart")

    with open(output, "w") as out:
        out.write("# Tile pins\n")
        for pin, layer, x, y in south + north:
            out.write(f"place_pin -pin_name {{{pin}}} -layer {layer} -location {{{x} {y}}} "
                      f"-force_to_die_boundary\n")
    print(f"tile_floorplan: MIDDLE_COUNT {middle}, {len(south)} south pins at "
          f"{south_pitch * 1000:.0f} nm, {len(north)} north pins at {north_pitch * 1000:.0f} nm")


def main():
    parser = argparse.ArgumentParser(description="Tile floorplan and pin plan")
    parser.add_argument("what", choices=["die", "core", "pins"])
    parser.add_argument("output", nargs="?")
    parser.add_argument("--package", default="rtl/lmx_pkg.sv")
    args = parser.parse_args()

    if args.what == "die":
        print(f"0 0 {DIE_WIDTH} {DIE_HEIGHT}")
    elif args.what == "core":
        print(f"{CORE_MARGIN_X} {CORE_MARGIN_Y} "
              f"{DIE_WIDTH - CORE_MARGIN_X:.3f} {DIE_HEIGHT - CORE_MARGIN_Y:.3f}")
    else:
        if not args.output:
            parser.error("pins needs an output file")
        write_pins(args.output, middle_count(args.package))


if __name__ == "__main__":
    main()
