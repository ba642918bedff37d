# Route probe (not a flow step): the standard cells of a box, by master, with
# their area share and signal and clock pins, in each database named.
# Usage: openroad -python -no_splash -exit flow/lmx_fabric/route_probe/box_cells.py X0 Y0 X1 Y1 DB [DB ...]
import collections
import sys
import odb

x0, y0, x1, y1 = [float(value) for value in sys.argv[1:5]]
if len(sys.argv) < 6:
    sys.exit("box_cells: no database named")
area_box = (x1 - x0) * (y1 - y0)
for path in sys.argv[5:]:
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    masters = collections.Counter()
    area = 0.0
    pins = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller() or master.isBlock():
            continue
        box = inst.getBBox()
        cx = (box.xMin() + box.xMax()) / 2 / dbu
        cy = (box.yMin() + box.yMax()) / 2 / dbu
        if not (x0 <= cx <= x1 and y0 <= cy <= y1):
            continue
        masters[master.getName().split("_ASAP7")[0]] += 1
        area += box.getDX() * box.getDY() / dbu / dbu
        pins += sum(1 for iterm in inst.getITerms()
                    if iterm.getNet() is not None and iterm.getNet().getSigType() in ("SIGNAL", "CLOCK"))
    print("%s: %d cells, %.2f of the box's area, %d signal and clock pins, %.1f a square um"
          % (path, sum(masters.values()), area / area_box, pins, pins / area_box))
    print("  masters:", masters.most_common(16))
