#!/usr/bin/env python3
# IR hot spots of a sign-off run

import argparse
import json
import math
import re
import struct
import subprocess
import sys
import zlib
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
CELLS_HEADER = ["instance", "master", "class", "orient", "x0", "y0", "x1", "y1", "total_w"]
PHYSICAL = "fill, decap and tap"
TILE = "tile instances"
CLOCK = ("clock tree buffers", "clock gates")
DROP_ITEM = re.compile(r"([0-9.]+) % \(at most ([0-9.]+)\)")
SOURCE = re.compile(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]')
MEASURES = ("feed", "strap", "clock", "density", "current")


class Failure(Exception):
    pass


def say(text):
    print(f"ir_hotspots: {text}", flush=True)


def need(path):
    if not Path(path).is_file():
        raise Failure(f"{path} not found")
    return Path(path)


# Read each instance's class and box, made by power_classes.py
def read_cells(path):
    rows = {}
    dbu = die = None
    with open(need(path)) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if line.startswith("# dbu "):
                dbu = int(line.split()[2])
                continue
            if line.startswith("# die "):
                die = [float(value) for value in line.split()[2:6]]
                continue
            if line.startswith("#"):
                continue
            if fields == CELLS_HEADER:
                continue
            try:
                if len(fields) != len(CELLS_HEADER):
                    raise ValueError(f"{len(fields)} fields")
                rows[fields[0]] = (fields[2], *(float(value) for value in fields[4:9]))
            except ValueError as error:
                raise Failure(f"{path}:{number}: unparsed line ({error})")
    if dbu is None or die is None or not rows:
        raise Failure(f"{path}: no dbu, die or instances")
    return dbu, die, rows


# Read the limit and the worst drop of each rail from report.json
def read_report(run):
    path = need(run / "report.json")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{path} is not JSON ({error})")
    check = report.get("checks", {}).get("ir")
    if check is None or check.get("status") not in ("pass", "fail", "open"):
        raise Failure(f"{path}: the ir check did not run to a figure")
    drops = {}
    for item in check.get("items", []):
        if item.get("name", "").startswith("drop/"):
            match = DROP_ITEM.search(item.get("text", ""))
            if match is None:
                raise Failure(f"{path}: unparsed item {item.get('name')}: {item.get('text')}")
            drops[item["name"][5:]] = (float(match.group(1)), float(match.group(2)))
    if not drops:
        raise Failure(f"{path}: the ir check has no drop items")
    return report, drops


# Read the supply and the feed points of one rail from the solver's script
def read_solver(path, dbu):
    text = need(path).read_text()
    volts = re.search(r'^set ::so::volts "([0-9.eE+-]+)"', text, re.MULTILINE)
    line = re.search(r"^set ::so::sources (.*)$", text, re.MULTILINE)
    if volts is None or line is None:
        raise Failure(f"{path}: no supply or sources")
    sources = [(layer, *(int(value) / dbu for value in box)) for layer, *box in SOURCE.findall(line.group(1))]
    if not sources:
        raise Failure(f"{path}: no feed point parsed")
    return float(volts.group(1)), sources


def read_voltages(path):
    names, points, volts = [], [], []
    with open(need(path)) as stream:
        header = stream.readline().rstrip("\n").split(",")
        if header != VOLTAGE_HEADER:
            raise Failure(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split(",")
            try:
                if len(fields) != 6:
                    raise ValueError(f"{len(fields)} fields")
                point = (float(fields[3]), float(fields[4]))
                volt = float(fields[5])
                if not math.isfinite(volt):
                    raise ValueError("voltage not finite")
            except ValueError as error:
                raise Failure(f"{path}:{number}: unparsed line ({error})")
            names.append(fields[0].replace("\\", ""))
            points.append(point)
            volts.append(volt)
    if not names:
        raise Failure(f"{path}: no voltages")
    return names, np.array(points), np.array(volts)


# Read the strap segments and the vias that carry drawn current
def read_currents(path, strap_layers, drawn_pair, macro_pair):
    straps = {layer: [] for layer in strap_layers}
    drawn, macro = [], []
    with open(need(path)) as stream:
        header = stream.readline().rstrip("\n").split(",")
        if header != CURRENT_HEADER:
            raise Failure(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split(",")
            if len(fields) != 7:
                raise Failure(f"{path}:{number}: unparsed line ({len(fields)} fields)")
            first, second = fields[0], fields[3]
            if first == second and first not in straps:
                continue
            try:
                values = [float(fields[index]) for index in (1, 2, 4, 5, 6)]
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()}")
            if first == second:
                straps[first].append(values[:4])
            elif (first, second) == drawn_pair:
                drawn.append((values[0], values[1], values[4]))
            elif (first, second) == macro_pair:
                macro.append((values[0], values[1], values[4]))
    return ({layer: np.array(rows).reshape(-1, 4) for layer, rows in straps.items()},
            np.array(drawn).reshape(-1, 3), np.array(macro).reshape(-1, 3))


# Name the part of the floorplan that holds a point
def region_of(x, y, tiles, floorplan, top):
    for name, (x0, y0, x1, y1) in tiles.items():
        if x0 <= x <= x1 and y0 <= y <= y1:
            return name
    if floorplan is None:
        return top
    if floorplan["north"][0] <= y:
        return "north row"
    if y <= floorplan["spine"][1]:
        return "spine"
    ordered = sorted(floorplan["tiles"], key=lambda tile: tile["x"])
    for west, east in zip(ordered, ordered[1:]):
        if west["x"] + west["width"] <= x <= east["x"]:
            return f"channel {west['name']}/{east['name']}"
    return "die edge"


def box_distance(points, boxes):
    """Distance from each point to the nearest box (x0, y0, x1, y1)."""
    if len(boxes) == 0:
        return np.full(len(points), math.inf)
    x, y = points[:, 0:1], points[:, 1:2]
    dx = np.maximum(np.maximum(boxes[:, 0] - x, 0), x - boxes[:, 2])
    dy = np.maximum(np.maximum(boxes[:, 1] - y, 0), y - boxes[:, 3])
    return np.sqrt(dx * dx + dy * dy).min(axis=1)


def segment_distance(points, segments):
    """Distance from each point to the nearest segment (x0, y0, x1, y1)."""
    if len(segments) == 0:
        return np.full(len(points), math.inf)
    result = np.empty(len(points))
    start, delta = segments[:, 0:2], segments[:, 2:4] - segments[:, 0:2]
    length = np.maximum((delta * delta).sum(axis=1), 1e-12)
    for first in range(0, len(points), 64):
        chunk = points[first:first + 64, None, :]
        along = np.clip(((chunk - start) * delta).sum(axis=2) / length, 0, 1)
        nearest = start + along[:, :, None] * delta
        result[first:first + 64] = np.sqrt(((chunk - nearest) ** 2).sum(axis=2)).min(axis=1)
    return result


# Measure what lies around each point
def measure(points, context, radius):
    feed = box_distance(points, context["feeds"])
    straps = {layer: segment_distance(points, segments) for layer, segments in context["straps"].items()}
    strap = np.min(np.vstack(list(straps.values())), axis=0) if straps else np.full(len(points), math.inf)
    centres, areas, clocks = context["centres"], context["areas"], context["clocks"]
    vias, macro_vias = context["vias"], context["macro_vias"]
    samples = context["disc"] * radius
    rows = []
    for index, (x, y) in enumerate(points):
        near = (centres[:, 0] - x) ** 2 + (centres[:, 1] - y) ** 2 <= radius * radius
        disc = samples + (x, y)
        area = context["free"](disc).mean() * math.pi * radius * radius
        reach = context["on_die"](disc).mean() * math.pi * radius * radius
        current = vias[(vias[:, 0] - x) ** 2 + (vias[:, 1] - y) ** 2 <= radius * radius, 2].sum()
        current += macro_vias[(macro_vias[:, 0] - x) ** 2 + (macro_vias[:, 1] - y) ** 2 <= radius * radius, 2].sum()
        rows.append({
            "feed": feed[index],
            "strap": strap[index],
            "straps": {layer: distances[index] for layer, distances in straps.items()},
            "clock": int((near & clocks).sum()),
            "density": areas[near].sum() / area if area > 0 else 0.0,
            "current": 1000 * current,
            "current density": 1000 * current / reach,
        })
    return rows


# Write an RGB picture as PNG
def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001010010",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", "%": "101001010100101",
    "-": "000000111000000", " ": "000000000000000", "V": "101101101101010", "D": "110101101101110",
    "S": "011100010001110",
}


def draw_text(pixels, x, y, text, size=2):
    width = (4 * len(text) + 1) * size
    pixels[max(y - size, 0):y + 6 * size, max(x - size, 0):x + width] = 255
    for offset, letter in enumerate(text):
        bits = GLYPHS[letter]
        for row in range(5):
            for column in range(3):
                if bits[3 * row + column] == "1":
                    top, left = y + row * size, x + (4 * offset + column) * size
                    pixels[top:top + size, left:left + size] = 0


COLOURS = np.array([(20, 30, 120), (30, 120, 220), (60, 190, 110), (240, 220, 50), (215, 40, 30)], float)


def colour(values):
    scaled = np.clip(values, 0, 1) * (len(COLOURS) - 1)
    low = np.minimum(scaled.astype(int), len(COLOURS) - 2)
    part = (scaled - low)[..., None]
    return COLOURS[low] * (1 - part) + COLOURS[low + 1] * part


# Draw the drop over the die
def draw_map(path, rail, die, cells, drops, tiles, feeds, places, threshold, limit, width, height):
    span_x, span_y = die[2] - die[0], die[3] - die[1]
    scale = min(width / span_x, height / span_y)
    columns, rows = int(math.ceil(span_x * scale)), int(math.ceil(span_y * scale))
    top_scale = max(drops.max(), limit)
    value = np.full((rows, columns), -1.0)
    tint = np.zeros((rows, columns), bool)

    def pixel_box(x0, y0, x1, y1):
        left = int((x0 - die[0]) * scale)
        right = max(int(math.ceil((x1 - die[0]) * scale)), left + 1)
        bottom = int((die[3] - y1) * scale)
        top = max(int(math.ceil((die[3] - y0) * scale)), bottom + 1)
        return slice(max(bottom, 0), min(top, rows)), slice(max(left, 0), min(right, columns))

    # Paint every cell with its node's drop
    for (kind, x0, y0, x1, y1), drop in zip(cells, drops):
        window = pixel_box(x0, y0, x1, y1)
        if kind == TILE:
            value[window] = drop
            tint[window] = True
        else:
            value[window] = np.maximum(value[window], drop)
            tint[window] = False
    pixels = np.full((rows, columns, 3), 255.0)
    placed = value >= 0
    pixels[placed] = colour(value[placed] / top_scale)
    pixels[tint] = 0.45 * pixels[tint] + 0.55 * 255
    pixels = pixels.astype(np.uint8)

    # Mark the feed points and outline the tiles
    for _, x0, y0, x1, y1 in feeds:
        pixels[pixel_box(x0, y0, x1, y1)] = 0
    for tile, (x0, y0, x1, y1) in tiles.items():
        vertical, horizontal = pixel_box(x0, y0, x1, y1)
        for edge in (vertical.start, vertical.stop - 1):
            pixels[edge:edge + 2, horizontal] = 0
        for edge in (horizontal.start, horizontal.stop - 1):
            pixels[vertical, edge:edge + 2] = 0
        draw_text(pixels, horizontal.start + 6, vertical.start + 6, re.sub(r"\D", "", tile)[-3:])

    # Ring each hot place and number it
    for number, place in enumerate(places, 1):
        centre_x, centre_y = (place["x"] - die[0]) * scale, (die[3] - place["y"]) * scale
        grid_y, grid_x = np.ogrid[:rows, :columns]
        ring = np.abs(np.hypot(grid_x - centre_x, grid_y - centre_y) - 7) < 1.2
        pixels[ring] = 0
        draw_text(pixels, int(min(centre_x + 9, columns - 30)), int(max(centre_y - 14, 2)), str(number))

    # Add a scale bar with the threshold and the limit
    bar = np.full((62, columns, 3), 255, np.uint8)
    ramp = colour(np.linspace(0, 1, columns - 40))
    bar[20:34, 20:columns - 20] = ramp.astype(np.uint8)[None, :, :]
    for mark, row in ((0.0, 44), (threshold, 44), (limit, 44), (drops.max(), 4)):
        position = 20 + int((columns - 41) * mark / top_scale)
        bar[16:38, position:position + 2] = 0
        label = f"{mark:.2f}%"
        draw_text(bar, min(max(position - 8, 2), columns - 4 * 2 * len(label) - 4), row, label)
    draw_text(bar, 2, 4, rail)
    picture = np.vstack([pixels, bar])
    write_png(path, picture)
    return path.stat().st_size


# Merge the hot nodes into places around their peaks
def merge(points, order, radius):
    peaks, members = [], []
    for index in order:
        if peaks:
            distance = np.hypot(*(np.array(peaks) - points[index]).T)
            nearest = int(distance.argmin())
            if distance[nearest] <= radius:
                members[nearest].append(index)
                continue
        peaks.append(points[index])
        members.append([index])
    return members


def main():
    parser = argparse.ArgumentParser(description="IR map and hot spots of a sign-off run, per rail")
    parser.add_argument("--run", required=True, help="sign-off run folder (ir/, power/, report.json)")
    parser.add_argument("--out", required=True, help="folder for the pictures and the spot list")
    parser.add_argument("--cells", help="instance classes and boxes from power_classes.py "
                        "(default: made in --out by power_classes.py)")
    parser.add_argument("--floorplan", help="floorplan.json, to outline the tiles and name the top's regions")
    parser.add_argument("--rails", default="VDD,VSS")
    parser.add_argument("--limit-pct", type=float, help="drop limit (default: the run's report.json)")
    parser.add_argument("--margin-pct", type=float, default=0.3, help="list nodes this close to the limit")
    parser.add_argument("--supply", type=float, help="supply in volts (default: the solver's)")
    parser.add_argument("--radius-um", type=float, default=10.0, help="radius of the local measures")
    parser.add_argument("--merge-um", type=float, default=20.0, help="nodes this near a peak join its place")
    parser.add_argument("--strap-layers", default="M7,M8")
    parser.add_argument("--drawn-vias", default="M2-M3", help="via level whose current cells draw")
    parser.add_argument("--macro-vias", default="M6-M7", help="via level onto macro pins, counted in macros")
    parser.add_argument("--cause-percentile", type=float, default=90.0)
    parser.add_argument("--heavy-percentile", type=float, default=98.0,
                        help="a hot place's worst cell above this share of the run's cells by current is heavy")
    parser.add_argument("--samples", type=int, default=2000, help="placed nodes sampled for the run's spread")
    parser.add_argument("--width", type=int, default=1600, help="largest picture width in pixels")
    parser.add_argument("--height", type=int, default=700, help="largest picture height in pixels")
    parser.add_argument("--name", help="label of the run in file names (default: the folder's name)")
    arguments = parser.parse_args()

    run = Path(arguments.run)
    if not run.is_dir():
        raise Failure(f"{run} is not a folder")
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    name = arguments.name or run.name
    strap_layers = [layer for layer in arguments.strap_layers.split(",") if layer]
    drawn_pair = tuple(arguments.drawn_vias.split("-"))
    macro_pair = tuple(arguments.macro_vias.split("-"))

    # Make the cell table if none is given
    cells_path = Path(arguments.cells) if arguments.cells else out / f"{name}.cells.tsv"
    if not arguments.cells:
        say(f"classifying the cells of {run} into {cells_path}")
        command = ["openroad", "-python", "-no_splash", "-threads", "1", str(ROOT / "scripts" / "power_classes.py"),
                   "--run", str(run), "--cells-out", str(cells_path)]
        finished = subprocess.run(command, capture_output=True, text=True)
        if finished.returncode != 0 or not cells_path.is_file():
            lines = [line for line in finished.stdout.splitlines() if line.startswith("power_classes:")]
            raise Failure(f"power_classes.py failed ({finished.returncode}): {lines[-1] if lines else 'no output'}")
    dbu, die, cells = read_cells(cells_path)
    say(f"{len(cells)} cells from {cells_path}, {dbu} units per um, die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    report, report_drops = read_report(run)

    # Take the tile outlines from the database, and check the floorplan against them
    tiles = {name: tuple(row[1:5]) for name, row in cells.items() if row[0] == TILE}
    floorplan = None
    if arguments.floorplan:
        try:
            floorplan = json.loads(need(arguments.floorplan).read_text())
        except json.JSONDecodeError as error:
            raise Failure(f"{arguments.floorplan} is not JSON ({error})")
        if not all(key in floorplan for key in ("tiles", "spine", "north")):
            raise Failure(f"{arguments.floorplan} has no tiles, spine or north row")
        for tile in floorplan.get("tiles", []):
            box = (tile["x"], tile["y"], tile["x"] + tile["width"], tile["y"] + tile["height"])
            placed = tiles.get(tile["name"])
            if placed is None or max(abs(a - b) for a, b in zip(box, placed)) > 0.01:
                raise Failure(f"{arguments.floorplan}: {tile['name']} at {box}, the database has {placed}")
        if len(floorplan.get("tiles", [])) != len(tiles):
            raise Failure(f"{arguments.floorplan} has {len(floorplan.get('tiles', []))} tiles, the run {len(tiles)}")
        say(f"floorplan {arguments.floorplan} agrees with the {len(tiles)} tile instances")

    # Find the area that the level's own cells can use
    tile_boxes = np.array(list(tiles.values())).reshape(-1, 4)

    def on_die(points):
        return (points[:, 0] >= die[0]) & (points[:, 0] <= die[2]) & (points[:, 1] >= die[1]) & (points[:, 1] <= die[3])

    def free(points):
        inside = on_die(points)
        for x0, y0, x1, y1 in tile_boxes:
            inside &= ~((points[:, 0] >= x0) & (points[:, 0] <= x1) & (points[:, 1] >= y0) & (points[:, 1] <= y1))
        return inside

    grid = np.linspace(-1, 1, 41)
    disc = np.array([(x, y) for x in grid for y in grid if x * x + y * y <= 1])
    names = list(cells)
    kinds = np.array([cells[name][0] for name in names])
    boxes = np.array([cells[name][1:5] for name in names])
    watts = np.array([cells[name][5] for name in names])
    logic = (kinds != PHYSICAL) & (kinds != TILE)
    free_area = free(np.column_stack([np.random.default_rng(1).uniform(die[0], die[2], 200000),
                                      np.random.default_rng(2).uniform(die[1], die[3], 200000)])).mean() \
        * (die[2] - die[0]) * (die[3] - die[1])
    say(f"top's own area {free_area:.0f} um2, cell utilisation {100 * ((boxes[logic, 2] - boxes[logic, 0]) * (boxes[logic, 3] - boxes[logic, 1])).sum() / free_area:.1f}%")

    results = []
    for rail in [rail for rail in arguments.rails.split(",") if rail]:
        say(f"{rail}: reading the solver's script, voltages and currents")
        supply, sources = read_solver(run / "ir" / f"{rail}.tcl", dbu)
        supply = arguments.supply or supply
        node_names, points, volts = read_voltages(run / "ir" / f"{rail}.voltage.csv")
        straps, vias, macro_vias = read_currents(run / "ir" / f"{rail}.current.csv", strap_layers, drawn_pair, macro_pair)
        inside_macro = ~free(macro_vias[:, :2]) if len(macro_vias) else np.zeros(0, bool)
        macro_vias = macro_vias[inside_macro] if len(macro_vias) else macro_vias
        say(f"{rail}: {len(node_names)} nodes, {len(sources)} feed points, "
            + ", ".join(f"{len(segments)} {layer} segments" for layer, segments in straps.items())
            + f", {1000 * vias[:, 2].sum():.1f} mA through {arguments.drawn_vias} vias, "
            f"{1000 * macro_vias[:, 2].sum():.1f} mA through {arguments.macro_vias} vias onto macros "
            f"(the run's {report['figures'].get('power_mw', math.nan) / supply:.1f} mA at {supply} V)")

        # Find the drop of every node, and check it against the report
        ground = np.median(volts) < supply / 2
        drops = 100 * (volts if ground else supply - volts) / supply
        if rail not in report_drops:
            raise Failure(f"report.json has no drop item for {rail}")
        reported, limit = report_drops[rail]
        if abs(drops.max() - reported) > 0.001:
            raise Failure(f"{rail}: worst drop {drops.max():.4f}% in the voltages, {reported}% in report.json")
        limit = arguments.limit_pct if arguments.limit_pct is not None else limit
        threshold = limit - arguments.margin_pct
        missing = [node for node in node_names if node not in cells]
        if missing:
            raise Failure(f"{rail}: {len(missing)} nodes are not in {cells_path}, for example {missing[:3]}")
        node_kind = np.array([cells[node][0] for node in node_names])
        say(f"{rail}: {'ground' if ground else 'supply'} rail, worst {drops.max():.3f}%, limit {limit}%, "
            f"{(drops >= threshold).sum()} nodes at {threshold:.2f}% or more")

        # Measure the run's spread at sampled placed nodes
        context = {
            "feeds": np.array([box for _, *box in sources]), "straps": straps, "vias": vias, "macro_vias": macro_vias,
            "centres": np.column_stack([(boxes[:, 0] + boxes[:, 2]) / 2, (boxes[:, 1] + boxes[:, 3]) / 2])[logic],
            "areas": ((boxes[:, 2] - boxes[:, 0]) * (boxes[:, 3] - boxes[:, 1]))[logic],
            "clocks": np.isin(kinds[logic], CLOCK), "disc": disc, "free": free, "on_die": on_die,
        }
        eligible = np.flatnonzero(node_kind != TILE)
        sample = np.random.default_rng(7).choice(eligible, min(arguments.samples, len(eligible)), replace=False)
        say(f"{rail}: measuring {len(sample)} sampled nodes within {arguments.radius_um} um")
        spread = measure(points[sample], context, arguments.radius_um)
        bars = {key: np.percentile([row[key if key != "current" else "current density"] for row in spread],
                                   arguments.cause_percentile) for key in MEASURES}
        say(f"{rail}: {arguments.cause_percentile:g}th percentiles: feed {bars['feed']:.1f} um, "
            f"strap {bars['strap']:.2f} um, {bars['clock']:.0f} clock cells, density {100 * bars['density']:.0f}%, "
            f"{1000 * bars['current']:.2f} uA/um2")

        # Merge the hot nodes and measure each place at its peak
        hot = np.flatnonzero(drops >= threshold)
        order = hot[np.argsort(-drops[hot], kind="stable")]
        places = []
        for members in merge(points, order, arguments.merge_um):
            peak = members[0]
            worst_cell = next((index for index in members if node_kind[index] not in (PHYSICAL,)), peak)
            member_points = points[members]
            places.append({
                "x": points[peak][0], "y": points[peak][1], "drop": drops[peak], "nodes": len(members),
                "extent": (*member_points.min(axis=0), *member_points.max(axis=0)),
                "cell": node_names[worst_cell], "cell_drop": drops[worst_cell],
                "region": region_of(*points[peak], tiles, floorplan, report.get("top", "top")),
            })
        say(f"{rail}: {len(hot)} hot nodes in {len(places)} places (merged within {arguments.merge_um} um)")
        loads = np.sort(watts[logic])
        heavy = np.percentile(loads, arguments.heavy_percentile)
        for place in places:
            load = cells[place["cell"]][5]
            place["cell_ua"] = 1e6 * load / supply
            place["cell_rank"] = 100 * np.searchsorted(loads, load, side="right") / len(loads)
            place["heavy"] = cells[place["cell"]][0] != PHYSICAL and load >= heavy
        for place, measured in zip(places, measure(np.array([[p["x"], p["y"]] for p in places]).reshape(-1, 2),
                                                   context, arguments.radius_um)):
            place.update(measured)
            causes = []
            if place["feed"] > bars["feed"]:
                causes.append("far from feed")
            if place["strap"] > bars["strap"]:
                causes.append("far from strap")
            if place["clock"] > bars["clock"]:
                causes.append("clock cluster")
            if place["density"] > bars["density"]:
                causes.append("cell density")
            if place["current density"] > bars["current"]:
                causes.append("local current")
            if place["heavy"]:
                causes.append("heavy cell")
            place["causes"] = causes or ["grid (no local excess)"]

        # Draw the map
        cell_rows = [cells[node][:5] for node in node_names]
        picture = out / f"{name}_{rail}.png"
        size = draw_map(picture, rail, die, cell_rows, drops, tiles, sources, places, threshold, limit,
                        arguments.width, arguments.height)
        say(f"{rail}: wrote {picture} ({size // 1024} kB)")
        results.append((rail, limit, threshold, drops.max(), places))

    # List the places
    table = out / f"{name}_spots.tsv"
    columns = ["rail", "place", "x_um", "y_um", "drop_pct", "limit_pct", "nodes", "extent_um", "region", "cell",
               "feed_um"] + [f"{layer}_um" for layer in strap_layers] + \
              ["clock_cells", "density_pct", "current_ma", "cell_ua", "cell_percentile", "causes"]
    with open(table, "w") as stream:
        stream.write(f"# generated by scripts/ir_hotspots.py from {run} ({report.get('top')}), "
                     f"radius {arguments.radius_um} um, merge {arguments.merge_um} um\n")
        stream.write("\t".join(columns) + "\n")
        for rail, limit, threshold, worst, places in results:
            for number, place in enumerate(places, 1):
                extent = "{:.1f},{:.1f}..{:.1f},{:.1f}".format(*place["extent"])
                values = [rail, number, f"{place['x']:.3f}", f"{place['y']:.3f}", f"{place['drop']:.3f}", limit,
                          place["nodes"], extent, place["region"], place["cell"], f"{place['feed']:.1f}"] + \
                         [f"{place['straps'][layer]:.2f}" for layer in strap_layers] + \
                         [place["clock"], f"{100 * place['density']:.0f}", f"{place['current']:.3f}",
                          f"{place['cell_ua']:.1f}", f"{place['cell_rank']:.1f}", "; ".join(place["causes"])]
                stream.write("\t".join(str(value) for value in values) + "\n")
                print(f"  {rail} {number:>3} ({place['x']:8.3f}, {place['y']:7.3f}) {place['drop']:.3f}% "
                      f"{place['nodes']:>5} nodes  {place['region']:<24} {place['cell'][:32]:<32} "
                      f"feed {place['feed']:5.1f} strap {place['strap']:5.2f} clock {place['clock']:>3} "
                      f"density {100 * place['density']:3.0f}% {place['current']:7.3f} mA cell {place['cell_ua']:7.1f} uA  "
                      f"{', '.join(place['causes'])}",
                      flush=True)
    say(f"wrote {table}")
    for rail, limit, threshold, worst, places in results:
        say(f"{rail}: worst {worst:.3f}% against {limit}%, {len(places)} places at {threshold:.2f}% or more")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        say(f"FAIL {error}")
        sys.exit(1)
