# Block layout check

import argparse
import bisect
import json
import os
import re
import subprocess
import sys

import odb

TILE_MASTER = "lmx_tile"
TILE_COUNT = 8
ASPECT = 5.0
ASPECT_TOLERANCE = 0.10
CHANNEL_MAX = 10.0
SLVT_MAX = 28.0
SLVT_SUFFIX = "_ASAP7_75t_SL"
BAND_LAYERS = {"M7", "V6", "V7"}
EXAMPLES = 5

failures = []
passes = []


def report(ok, what, detail=""):
    line = f"{'PASS' if ok else 'FAIL'}  {what}" + (f": {detail}" if detail else "")
    print(line, flush=True)
    (passes if ok else failures).append(what)


def stop(message):
    print(f"FAIL  {message}", flush=True)
    sys.exit(1)


def load(path):
    if not os.path.isfile(path):
        stop(f"no database at {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        stop(f"{path} holds no design")
    return db, block


def read_floorplan(path):
    if not os.path.isfile(path):
        stop(f"no floorplan at {path}")
    plan = json.load(open(path))
    missing = [key for key in ("die", "tiles", "bands", "band_period", "band_width") if key not in plan]
    if missing:
        stop(f"{path} lacks {', '.join(missing)}")
    return plan


def flow_variable(config, name):
    if "FLOW_HOME" not in os.environ:
        stop("FLOW_HOME is not set")
    result = subprocess.run(
        ["make", "-s", "-f", f"{os.environ['FLOW_HOME']}/Makefile", f"DESIGN_CONFIG={config}", f"print-{name}"],
        capture_output=True, text=True)
    match = re.search(rf"^{name}\s*[:=]\s*(.*)$", result.stdout, re.M)
    if result.returncode != 0 or not match:
        stop(f"cannot read {name} from {config}\n{result.stderr}")
    return match.group(1).strip()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def tiles_of(block):
    return sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == TILE_MASTER),
                  key=lambda inst: inst.getBBox().xMin())


def check_outline(block, plan):
    die = block.getDieArea()
    width, height = um(block, die.dx()), um(block, die.dy())
    aspect = width / height
    low, high = ASPECT * (1 - ASPECT_TOLERANCE), ASPECT * (1 + ASPECT_TOLERANCE)
    report(low <= aspect <= high, "outline about 5:1",
           f"{width:.3f} x {height:.3f} um, aspect {aspect:.2f}, about 5:1 taken as {low:.1f} to {high:.1f}")

    planned = [block.micronsToDbu(value) for value in plan["die"]]
    actual = [die.xMin(), die.yMin(), die.xMax(), die.yMax()]
    report(planned == actual, "die as the floorplan gives it",
           f"database {[um(block, v) for v in actual]}, floorplan {plan['die']}")

    tiles = tiles_of(block)
    report(len(tiles) == TILE_COUNT, f"{TILE_COUNT} tile instances", f"{len(tiles)} found")
    placed_states = ("PLACED", "FIRM", "FIXED", "LOCKED", "COVER")
    unplaced = [tile.getName() for tile in tiles if tile.getPlacementStatus() not in placed_states]
    report(bool(tiles) and not unplaced, "tiles placed", ", ".join(unplaced))
    turned = [f"{tile.getName()} ({tile.getOrient()})" for tile in tiles if tile.getOrient() != "R0"]
    report(bool(tiles) and not turned, "tiles in R0", ", ".join(turned))
    rows = sorted({tile.getBBox().yMin() for tile in tiles})
    report(len(rows) == 1, "tiles in one row", "y = " + ", ".join(f"{um(block, y):.3f}" for y in rows))
    outside = [tile.getName() for tile in tiles
               if tile.getBBox().xMin() < die.xMin() or tile.getBBox().yMin() < die.yMin()
               or tile.getBBox().xMax() > die.xMax() or tile.getBBox().yMax() > die.yMax()]
    report(bool(tiles) and not outside, "tiles inside the die", ", ".join(outside))

    # Compare tile origins with the floorplan
    moved = []
    for entry in plan["tiles"]:
        inst = block.findInst(entry["name"])
        where = (block.micronsToDbu(entry["x"]), block.micronsToDbu(entry["y"]))
        if inst is None:
            moved.append(f"{entry['name']} missing")
        elif tuple(inst.getLocation()) != where:
            x, y = (um(block, value) for value in inst.getLocation())
            moved.append(f"{entry['name']} at {x:.3f}, {y:.3f}, planned {entry['x']:.3f}, {entry['y']:.3f}")
    report(not moved, "tiles where the floorplan puts them", "; ".join(moved[:EXAMPLES]))
    return tiles


def check_channels(block, tiles):
    if len(tiles) < 2:
        report(False, "channels between tiles", f"{len(tiles)} tiles, nothing to measure")
        return
    widths = []
    for west, east in zip(tiles, tiles[1:]):
        width = um(block, east.getBBox().xMin() - west.getBBox().xMax())
        widths.append((width, f"{west.getName()}-{east.getName()} {width:.3f} um"))
    wide = [label for width, label in widths if width > CHANNEL_MAX]
    closed = [label for width, label in widths if width <= 0]
    report(not wide and not closed, f"channels at most {CHANNEL_MAX:.0f} um",
           f"{min(widths)[0]:.3f} to {max(widths)[0]:.3f} um"
           + (f", too wide {', '.join(wide)}" if wide else "")
           + (f", overlapping {', '.join(closed)}" if closed else ""))

    # Report the strips around the row of tiles
    die = block.getDieArea()
    spine = um(block, min(tile.getBBox().yMin() for tile in tiles) - die.yMin())
    north = um(block, die.yMax() - max(tile.getBBox().yMax() for tile in tiles))
    west = um(block, tiles[0].getBBox().xMin() - die.xMin())
    east = um(block, die.xMax() - tiles[-1].getBBox().xMax())
    print(f"check_block: spine {spine:.3f} um, north row {north:.3f} um, "
          f"west end {west:.3f} um, east end {east:.3f} um", flush=True)


class Bands:
    def __init__(self, block, plan):
        self.block = block
        self.edges = [(block.micronsToDbu(west), block.micronsToDbu(east)) for west, east in plan["bands"]]
        self.edges.sort()
        self.wests = [west for west, _ in self.edges]

    def hit(self, x_min, x_max):
        """The band that the span overlaps by more than an edge, or None."""
        index = bisect.bisect_left(self.wests, x_max) - 1
        while index >= 0:
            west, east = self.edges[index]
            if east <= x_min:
                return None
            if west < x_max:
                return (west, east)
            index -= 1
        return None


def check_band_layout(block, plan, bands):
    die = block.getDieArea()
    edges = bands.edges
    if not edges:
        report(False, "M7 bands defined", "the floorplan has none")
        return
    widths = {east - west for west, east in edges}
    steps = {second[0] - first[0] for first, second in zip(edges, edges[1:])}
    period = block.micronsToDbu(plan["band_period"])
    even = len(widths) == 1 and all(abs(step - period) <= 1 for step in steps)
    spread = edges[0][0] - die.xMin() < period and die.xMax() - edges[-1][1] < period
    report(even and spread, "M7 bands evenly spaced across the die",
           f"{len(edges)} bands of {um(block, max(widths)):.3f} um every {plan['band_period']:.3f} um, "
           f"first at {um(block, edges[0][0]):.3f} um, last ending {um(block, edges[-1][1]):.3f} um")

    # Count the reserved M7 tracks
    grid = block.findTrackGrid(block.getDataBase().getTech().findLayer("M7"))
    tracks = list(grid.getGridX()) if grid is not None else []
    if not tracks:
        report(False, "one third of the M7 tracks reserved", "no vertical M7 track grid in the database")
        return
    reserved = sum(1 for x in tracks if bands.hit(x, x + 1) is not None)
    report(3 * reserved >= len(tracks) - 2, "one third of the M7 tracks reserved",
           f"{reserved} of {len(tracks)} tracks ({100.0 * reserved / len(tracks):.1f}%)")


class BandScan:
    def __init__(self, block, bands):
        self.block = block
        self.bands = bands
        self.examined = {}
        self.found = {}
        self.examples = []
        self.via_boxes = {}

    def shape(self, kind, owner, layer, x_min, y_min, x_max, y_max):
        if layer not in BAND_LAYERS:
            return
        self.examined[kind] = self.examined.get(kind, 0) + 1
        band = self.bands.hit(x_min, x_max)
        if band is None:
            return
        self.found[kind] = self.found.get(kind, 0) + 1
        if len(self.examples) < EXAMPLES:
            x_low, x_high, y_low, y_high = (um(self.block, value) for value in (x_min, x_max, y_min, y_max))
            self.examples.append(
                f"{kind} {owner} {layer} x {x_low:.3f} to {x_high:.3f}, y {y_low:.3f} to {y_high:.3f} um, "
                f"band {um(self.block, band[0]):.3f} to {um(self.block, band[1]):.3f} um")

    def via(self, kind, owner, via, origin):
        key = (via.getObjectType(), via.getId(), via.getName())
        if key not in self.via_boxes:
            self.via_boxes[key] = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                                   for box in via.getBoxes()
                                   if box.getTechLayer() is not None and box.getTechLayer().getName() in BAND_LAYERS]
        x, y = origin
        for layer, x_min, y_min, x_max, y_max in self.via_boxes[key]:
            self.shape(kind, owner, layer, x + x_min, y + y_min, x + x_max, y + y_max)

    def box(self, kind, owner, box):
        if box.isVia():
            via = box.getTechVia() or box.getBlockVia()
            self.via(f"{kind} via", owner, via, box.getViaXY())
        else:
            self.shape(kind, owner, box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())


def check_bands(block, bands):
    scan = BandScan(block, bands)
    die = block.getDieArea()

    # Scan routed wires
    print("check_block: scanning signal wires", flush=True)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            walker = odb.dbWirePathItr()
            walker.begin(wire)
            while walker.getNextPath(path):
                while walker.getNextShape(path_shape):
                    shape = path_shape.shape
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        scan.via("wire via", net.getName(), via, shape.getViaXY())
                    else:
                        scan.shape("wire", net.getName(), shape.getTechLayer().getName(),
                                   shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())

        # Scan special wires of the same net
        for swire in net.getSWires():
            for box in swire.getWires():
                scan.box("special wire", net.getName(), box)

    # Scan pins, fill and obstructions
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                scan.box("pin", bterm.getName(), box)
    for fill in block.getFills():
        rect = fill.getRect()
        scan.shape("fill", "fill", fill.getTechLayer().getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
    reservations = 0
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        layer = box.getTechLayer()
        edges = (box.xMin(), box.xMax())
        # The floorplan reserves each band with an M7 obstruction of exactly its size and the die's height
        if (layer is not None and layer.getName() == "M7" and edges in bands.edges
                and box.yMin() <= die.yMin() and box.yMax() >= die.yMax() and obstruction.getInstance() is None):
            reservations += 1
            continue
        if layer is not None:
            scan.box("obstruction", obstruction.getInstance().getName() if obstruction.getInstance() else "block", box)

    # Scan the metal that instance masters bring
    print("check_block: scanning cell and tile masters", flush=True)
    master_boxes = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in master_boxes:
            boxes = [box for box in master.getObstructions()]
            boxes += [box for term in master.getMTerms() for pin in term.getMPins() for box in pin.getGeometry()]
            master_boxes[master.getName()] = [box for box in boxes
                                              if box.getTechLayer() is not None
                                              and box.getTechLayer().getName() in BAND_LAYERS]
        if not master_boxes[master.getName()]:
            continue
        transform = inst.getTransform()
        for box in master_boxes[master.getName()]:
            corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
            for corner in corners:
                transform.apply(corner)
            xs = sorted(corner.x() for corner in corners)
            ys = sorted(corner.y() for corner in corners)
            scan.shape("instance", inst.getName(), box.getTechLayer().getName(), xs[0], ys[0], xs[1], ys[1])

    examined = ", ".join(f"{kind} {count}" for kind, count in sorted(scan.examined.items())) or "none"
    print(f"check_block: M7, V6 and V7 shapes examined: {examined}; "
          f"{reservations} reservation obstructions of {len(bands.edges)} bands", flush=True)
    total = sum(scan.found.values())
    report(total == 0, "no block metal in the M7 bands",
           f"{total} in bands ("
           + ", ".join(f"{kind} {count}" for kind, count in sorted(scan.found.items())) + ")" if total else "")
    for example in scan.examples:
        print(f"      {example}", flush=True)


def cell_counts(block):
    """Logic cells and their SLVT share, and every standard cell, leaving the tile instances out."""
    logic = slvt = cells = slvt_cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isCore():
            continue
        name = master.getName()
        cells += 1
        slvt_cells += name.endswith(SLVT_SUFFIX)
        if master.isFiller() or master.getType() == "CORE_WELLTAP":
            continue
        logic += 1
        slvt += name.endswith(SLVT_SUFFIX)
    return logic, slvt, cells, slvt_cells


def check_slvt(block, tile_block, tiles):
    # Logic cells exclude filler, decap (both CORE SPACER in the kit) and tap cells
    top = cell_counts(block)
    tile = cell_counts(tile_block)
    count = len(tiles)
    flat = [a + count * b for a, b in zip(top, tile)]
    logic, slvt, cells, slvt_cells = flat
    print(f"check_block: top {top[1]} SLVT of {top[0]} logic cells, each tile {tile[1]} of {tile[0]}, "
          f"{count} tiles", flush=True)
    if logic == 0:
        report(False, f"SLVT share at most {SLVT_MAX:.0f}%", "no logic cells counted")
        return
    share = 100.0 * slvt / logic
    every = 100.0 * slvt_cells / cells
    report(share <= SLVT_MAX, f"SLVT share at most {SLVT_MAX:.0f}%",
           f"{share:.2f}% ({slvt} of {logic} logic cells, flat); "
           f"{every:.2f}% ({slvt_cells} of {cells}) with filler, decap and tap cells")


def check_utilization(block, tiles, density):
    footprints = [tile.getBBox() for tile in tiles]
    row_area = 0
    for row in block.getRows():
        box = row.getBBox()
        covered = 0
        for footprint in footprints:
            dx = min(box.xMax(), footprint.xMax()) - max(box.xMin(), footprint.xMin())
            dy = min(box.yMax(), footprint.yMax()) - max(box.yMin(), footprint.yMin())
            if dx > 0 and dy > 0:
                covered += dx * dy
        row_area += box.dx() * box.dy() - covered
    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isCore() and not master.isFiller():
            cell_area += master.getWidth() * master.getHeight()
    if row_area <= 0 or cell_area <= 0:
        scale = block.getDbUnitsPerMicron() ** 2
        report(False, "top utilization",
               f"nothing to measure: {row_area / scale:.0f} um2 of rows, {cell_area / scale:.0f} um2 of cells")
        return
    scale = block.getDbUnitsPerMicron() ** 2
    utilization = 100.0 * cell_area / row_area
    report(utilization <= 100.0 * density, "top utilization at most the placement density",
           f"{utilization:.1f}% ({cell_area / scale:.0f} of {row_area / scale:.0f} um2 of rows outside the tiles), "
           f"density {density:.2f}")


def main():
    parser = argparse.ArgumentParser(description="Block layout check")
    parser.add_argument("--config", required=True, help="the block's config.mk")
    parser.add_argument("--floorplan", required=True, help="floorplan.json from flow/lmx_fabric/floorplan.py")
    parser.add_argument("--tile", required=True, help="the tile's final database, for its cell counts")
    parser.add_argument("block", help="the block's placed, routed or final database")
    args = parser.parse_args()

    density = float(flow_variable(args.config, "PLACE_DENSITY"))
    plan = read_floorplan(args.floorplan)
    print(f"check_block: block {args.block}", flush=True)
    _, block = load(args.block)
    print(f"check_block: tile {args.tile}", flush=True)
    _, tile_block = load(args.tile)

    tiles = check_outline(block, plan)
    check_channels(block, tiles)
    bands = Bands(block, plan)
    check_band_layout(block, plan, bands)
    check_bands(block, bands)
    check_slvt(block, tile_block, tiles)
    check_utilization(block, tiles, density)

    print(f"{len(passes)} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


main()
