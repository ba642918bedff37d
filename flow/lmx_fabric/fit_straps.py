#!/usr/bin/env python3
"""Local M7 straps fitted around a routed block's signal wires

The top's worst static drop lay in the spine, where its cells reach a via
stack only where an M7 strap of their net crosses their rail, every 9.984 um
(runs/lmx_fabric/ir_straps.rst). The grid step draws a second strap of each
net in each band period before routing (flow/lmx_fabric/pdn.tcl). This
script draws the same straps on a block routed without them and moves no
signal wire: each strap is cut where an M7 signal wire passes, each of its
via stacks down to the M2 rails is drawn only where no signal shape of any
of its layers lies within the margin, and a piece of strap is kept only if
it reaches an M8 strap of its net by a via. A strap already drawn is left
alone.

Run with openroad -python:
  fit_straps.py IN.odb OUT.odb --ranges 240 420 [--margin 0.1]
It stops with "fit_straps: FAIL" on a database without the grid's straps.
"""

import argparse
import collections
import sys

import odb


def boxes_of_shape(shape):
    """(layer name, box) of a signal wire shape, via cuts and metals"""
    if shape.isVia():
        via = shape.getTechVia() or shape.getVia()
        outline = via.getBBox()
        x = shape.xMin() - outline.xMin()
        y = shape.yMin() - outline.yMin()
        return [(box.getTechLayer().getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
                for box in via.getBoxes()]
    return [(shape.getTechLayer().getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))]


class Index:
    """Rectangles by layer in buckets of a fixed size"""

    def __init__(self, bucket):
        self.bucket = bucket
        self.cells = collections.defaultdict(list)

    def _keys(self, layer, box):
        b = self.bucket
        for i in range(box[0] // b, box[2] // b + 1):
            for j in range(box[1] // b, box[3] // b + 1):
                yield (layer, i, j)

    def add(self, layer, box):
        for key in self._keys(layer, box):
            self.cells[key].append(box)

    def hits(self, layer, box, margin):
        grown = (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)
        for key in self._keys(layer, grown):
            for other in self.cells.get(key, ()):
                if other[0] < grown[2] and other[2] > grown[0] and other[1] < grown[3] and other[3] > grown[1]:
                    return True
        return False


def fail(message):
    print(f"fit_straps: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--ranges", nargs="+", type=float, required=True, help="x ranges in um: low high ...")
    parser.add_argument("--margin", type=float, default=0.1, help="clearance to signal shapes in um")
    args = parser.parse_args()
    if len(args.ranges) % 2:
        fail("--ranges needs pairs of values")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.source)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    margin = round(args.margin * dbu)
    m7 = tech.findLayer("M7")
    m7_width = round(0.544 * dbu)
    ranges = [(args.ranges[i] * dbu, args.ranges[i + 1] * dbu) for i in range(0, len(args.ranges), 2)]

    tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == "lmx_tile"]
    if not tiles:
        fail("no tile in the database")
    spine_top = min(inst.getBBox().yMin() for inst in tiles)
    strap_top = spine_top + round(1.6 * dbu)

    # Every signal and clock wire shape, and the tiles' obstructions and pins
    index = Index(2 * dbu)
    shapes = 0
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                for layer, box in boxes_of_shape(piece.shape):
                    index.add(layer, box)
                    shapes += 1
    # Each tile blocks every layer up to M6 over its outline, and M7 where its
    # abstract has M7 shapes (tiles are placed unrotated)
    for tile in tiles:
        if tile.getOrient() != "R0":
            fail(f"{tile.getName()} is placed {tile.getOrient()}, not R0")
        outline = tile.getBBox()
        for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "V1", "V2", "V3", "V4", "V5"):
            index.add(layer, (outline.xMin(), outline.yMin(), outline.xMax(), outline.yMax()))
        x, y = tile.getLocation()
        master = tile.getMaster()
        boxes = list(master.getObstructions())
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                boxes.extend(mpin.getGeometry())
        for box in boxes:
            layer = box.getTechLayer()
            if layer is not None and layer.getName() in ("M7", "V6"):
                index.add(layer.getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
    print(f"fit_straps: {shapes} signal shapes read")

    # Straps already drawn, of either net
    taken = []
    for name in ("VDD", "VSS"):
        for swire in block.findNet(name).getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer() == m7 and box.yMin() < spine_top:
                    taken.append((box.xMin() + box.xMax()) // 2)

    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        swire = net.getSWires()[0]
        straps = sorted({(box.xMin(), box.xMax(), box.yMin())
                         for sw in net.getSWires() for box in sw.getWires()
                         if not box.isVia() and box.getTechLayer() == m7 and box.yMin() < spine_top
                         and box.xMax() - box.xMin() == m7_width})
        if not straps:
            fail(f"no M7 strap of {name} over the spine")
        left, right, _ = straps[0]
        centre = (left + right) // 2
        # The first strap's vias below strap_top, by row: each M2 rail's
        # stack, and the vias up to M8
        stacks = collections.defaultdict(list)
        uplinks = []
        for sw in net.getSWires():
            for box in sw.getWires():
                if not box.isVia():
                    continue
                via = box.getBlockVia()
                if via is None or via.getName().startswith("via6_7_544_288"):
                    continue
                vx, vy = box.getViaXY()
                if abs(vx - centre) >= m7_width or vy >= strap_top:
                    continue
                if via.getTopLayer().getName() == "M8":
                    uplinks.append((via, vx - centre, vy))
                else:
                    stacks[vy].append((via, vx - centre))
        shift = round((5.4 if name == "VDD" else -5.4) * dbu)
        counts = collections.Counter()
        for left, right, bottom in straps:
            x = (left + right) // 2 + shift
            if not any(low <= x <= high for low, high in ranges):
                continue
            if any(abs(other - x) < m7_width + round(0.1 * dbu) for other in taken):
                counts["place taken"] += 1
                continue
            # Cut the strap at each M7 signal shape within the margin
            column = (x - m7_width // 2, bottom, x + m7_width // 2, strap_top)
            blocked = []
            for y in range(bottom, strap_top, 20):
                probe = (column[0], y, column[2], min(y + 20, strap_top))
                if index.hits("M7", probe, margin):
                    blocked.append(y)
            counts["M7 steps blocked"] += len(blocked)
            counts["M7 steps"] += len(range(bottom, strap_top, 20))
            pieces = []
            start = bottom
            for y in blocked + [strap_top]:
                end = y - margin if y != strap_top else strap_top
                if end - start > 2 * margin:
                    pieces.append((start, end))
                start = y + 20 + margin
            def on_piece(via, vy, low, high):
                """The via's M7 enclosure lies on the piece"""
                for box in via.getBoxes():
                    if box.getTechLayer() == m7 and not (low <= vy + box.yMin() and vy + box.yMax() <= high):
                        return False
                return True

            for low, high in pieces:
                links = [(via, dx, vy) for via, dx, vy in uplinks if on_piece(via, vy, low, high)]
                if not links:
                    counts["pieces without a via to M8"] += 1
                    continue
                drawn_stacks = []
                for vy, vias in stacks.items():
                    if not all(on_piece(via, vy, low, high) for via, dx in vias):
                        continue
                    clear = True
                    for via, dx in vias:
                        for box in via.getBoxes():
                            rect = (x + dx + box.xMin(), vy + box.yMin(), x + dx + box.xMax(), vy + box.yMax())
                            if index.hits(box.getTechLayer().getName(), rect, margin):
                                clear = False
                                break
                        if not clear:
                            break
                    if clear:
                        drawn_stacks.append((vy, vias))
                    else:
                        counts["stacks left out"] += 1
                if not drawn_stacks:
                    counts["pieces without a stack"] += 1
                    continue
                odb.dbSBox_create(swire, m7, column[0], low, column[2], high, "STRIPE")
                for via, dx, vy in links:
                    odb.dbSBox_create(swire, via, x + dx, vy, "STRIPE")
                for vy, vias in drawn_stacks:
                    for via, dx in vias:
                        odb.dbSBox_create(swire, via, x + dx, vy, "STRIPE")
                counts["pieces"] += 1
                counts["stacks"] += len(drawn_stacks)
                counts["vias to M8"] += len(links)
            counts["straps"] += 1
        print(f"fit_straps: {name} " + ", ".join(f"{key} {value}" for key, value in sorted(counts.items())))
    odb.write_db(db, args.out)
    print(f"fit_straps: wrote {args.out}")


if __name__ == "__main__":
    main()
