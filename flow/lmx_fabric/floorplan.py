#!/usr/bin/env python3
# Block floorplan generator

import argparse
import json
import math
import os
import re

ROW = 0.27
PIN_GRID = 0.144
M7_PITCH = 0.064
M7_OFFSET = 0.016


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def tile_size(lef_path):
    text = open(lef_path).read()
    match = re.search(r"MACRO\s+lmx_tile\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        raise SystemExit(f"floorplan: no lmx_tile SIZE in {lef_path}")
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--channel", type=float, default=5.0)
    parser.add_argument("--edge", type=float, default=2.5)
    parser.add_argument("--spine", type=float, default=36.0)
    parser.add_argument("--north", type=float, default=4.0)
    parser.add_argument("--band-tracks", type=int, default=156)
    parser.add_argument("--bump-pitch", type=float, default=50.0)
    parser.add_argument("--bump-pad", type=float, default=16.0)
    args = parser.parse_args()

    tile_width, tile_height = tile_size(args.tile_lef)
    print(f"floorplan: tile {tile_width:.3f} x {tile_height:.3f} um")

    # Round the channel to the pin grid so tile pins stay on the top's tracks
    channel = snap_up(args.channel, PIN_GRID)
    span = args.tiles * tile_width + (args.tiles - 1) * channel

    # Make the die a whole number of M7 band periods
    period = args.band_tracks * M7_PITCH
    die_width = snap_up(span + 2 * args.edge, period)
    periods = round(die_width / period)
    west = snap_up((die_width - span) / 2 - PIN_GRID / 2, PIN_GRID)
    if west < args.edge - 1e-6 or die_width - west - span < args.edge - PIN_GRID:
        west = snap_up(args.edge, PIN_GRID)

    # Stack spine, tiles and north row on whole rows
    spine = round(snap_up(args.spine, ROW), 4)
    north = round(snap_up(args.north, ROW), 4)
    tile_y = spine
    die_height = round(spine + tile_height + north, 4)
    if abs(tile_height / ROW - round(tile_height / ROW)) > 1e-6:
        die_height = round(spine + snap_up(tile_height, ROW) + north, 4)

    tiles = []
    for index in range(args.tiles):
        x = round(west + index * (tile_width + channel), 4)
        tiles.append({"name": f"u_tile_{index}", "x": x, "y": tile_y,
                      "width": tile_width, "height": tile_height})
    channels = []
    for index in range(args.tiles - 1):
        left = tiles[index]["x"] + tile_width
        channels.append({"west": round(left, 4), "east": round(left + channel, 4)})

    # Reserve the middle third of every band period on M7
    band_tracks = args.band_tracks // 3
    bands = []
    for index in range(periods):
        start = M7_OFFSET + (index * args.band_tracks + band_tracks) * M7_PITCH - M7_PITCH / 2
        bands.append([round(start, 4), round(start + band_tracks * M7_PITCH, 4)])

    # Centre the bump array with a column pair straddling the die centre
    pitch = args.bump_pitch
    half = args.bump_pad / 2
    centre_x = die_width / 2
    centre_y = die_height / 2
    columns = []
    for k in range(-20, 21):
        x = centre_x + pitch / 2 + k * pitch
        if x - half >= 0 and x + half <= die_width:
            columns.append(round(x, 4))
    rows = []
    for k in range(-20, 21):
        y = centre_y + k * pitch
        if y - half >= 0 and y + half <= die_height:
            rows.append(round(y, 4))
    # Alternate the rails along each column and from column to column, so
    # that every column carries both and no cell is more than half a pitch
    # from a bump of either rail
    bumps = []
    for column_index, x in enumerate(columns):
        for row_index, y in enumerate(rows):
            net = "VDD" if (column_index + row_index) % 2 == 0 else "VSS"
            bumps.append({"net": net, "x": x, "y": y})

    plan = {
        "die": [0.0, 0.0, round(die_width, 4), die_height],
        "tile": {"width": tile_width, "height": tile_height},
        "tiles": tiles,
        "channels": channels,
        "channel": channel,
        "spine": [0.0, spine],
        "north": [round(tile_y + tile_height, 4), die_height],
        "band_period": round(period, 4),
        "band_width": round(band_tracks * M7_PITCH, 4),
        "bands": bands,
        "bump_pitch": pitch,
        "bump_pad": args.bump_pad,
        "bump_columns": columns,
        "bump_rows": rows,
        "bumps": bumps,
    }
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "floorplan.json"), "w") as handle:
        json.dump(plan, handle, indent=1)

    # Write die and core for the flow
    with open(os.path.join(args.out, "floorplan.mk"), "w") as handle:
        # Keep the outer rails two rows inside the die so their vias land
        core = f"0 {2 * ROW:.4f} {die_width:.4f} {die_height - 2 * ROW:.4f}"
        handle.write(f"export DIE_AREA = 0 0 {die_width:.4f} {die_height:.4f}\nexport CORE_AREA = {core}\n")

    # Write the figures that the floorplan, pin and grid steps share
    with open(os.path.join(args.out, "floorplan_vars.tcl"), "w") as handle:
        handle.write(f"set ::lmx_die_height {die_height:.4f}\n")
        handle.write(f"set ::lmx_spine_top {spine:.4f}\n")
        handle.write(f"set ::lmx_north_bottom {plan['north'][0]:.4f}\n")
        handle.write(f"set ::lmx_band_period {period:.4f}\n")
        handle.write(f"set ::lmx_band_width {plan['band_width']:.4f}\n")
        handle.write(f"set ::lmx_bump_pitch {pitch}\n")
        handle.write(f"set ::lmx_bump_pad {args.bump_pad}\n")
        handle.write(f"set ::lmx_bump_columns {{{' '.join(str(x) for x in columns)}}}\n")
        handle.write("set ::lmx_tiles {\n")
        for tile in tiles:
            handle.write(f"  {{{tile['name']} {tile['x']} {tile['y']}}}\n")
        handle.write("}\n")
        handle.write("set ::lmx_bands {\n")
        for band in bands:
            handle.write(f"  {{{band[0]} {band[1]}}}\n")
        handle.write("}\n")
        handle.write("set ::lmx_bumps {\n")
        for bump in bumps:
            handle.write(f"  {{{bump['net']} {bump['x']} {bump['y']}}}\n")
        handle.write("}\n")

    print(f"floorplan: die {die_width:.3f} x {die_height:.3f} um, aspect {die_width / die_height:.2f}")
    print(f"floorplan: spine {spine:.2f} um, north row {north:.2f} um, channels {channel:.3f} um")
    print(f"floorplan: {len(bands)} M7 bands of {plan['band_width']} um every {period:.3f} um")
    print(f"floorplan: {len(columns)} x {len(rows)} bumps")


if __name__ == "__main__":
    main()
