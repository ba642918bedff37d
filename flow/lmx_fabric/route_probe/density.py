# Route probe (not a flow step): cell area share in 4x4 um windows, the
# worst windows over the whole block and those holding table clock cells
import sys, collections
import odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
W = 4.0
area = collections.defaultdict(float)
clock = collections.defaultdict(int)
for inst in block.getInsts():
    m = inst.getMaster()
    if m.isBlock() or m.getType() in ("CORE_SPACER", "CORE_WELLTAP") and False:
        continue
    if m.isBlock(): continue
    name = m.getName()
    if name.startswith(("TAP", "FILL", "DECAP")): continue
    b = inst.getBBox()
    x0, y0, x1, y1 = b.xMin()/dbu, b.yMin()/dbu, b.xMax()/dbu, b.yMax()/dbu
    tc = "entry_clock_buffer" in inst.getName() or (name.startswith("ICG") and any(it.getNet() is not None and it.getNet().getName().endswith("entry_clk") for it in inst.getITerms() if it.isOutputSignal()))
    for i in range(int(x0 // W), int(x1 // W) + 1):
        for j in range(int(y0 // W), int(y1 // W) + 1):
            ox = min(x1, (i+1)*W) - max(x0, i*W); oy = min(y1, (j+1)*W) - max(y0, j*W)
            if ox > 0 and oy > 0:
                area[(i, j)] += ox * oy
                if tc: clock[(i, j)] += 1
worst = sorted(area.items(), key=lambda kv: -kv[1])[:8]
print("worst windows:", ", ".join("(%.0f,%.0f) %.0f%%" % (i*W, j*W, 100*a/(W*W)) for (i, j), a in worst))
tw = [(k, area[k]) for k in clock]
tw.sort(key=lambda kv: -kv[1])
print("table clock windows: %d; worst %s" % (len(tw), ", ".join("(%.0f,%.0f) %.0f%% %d cells" % (i*W, j*W, 100*a/(W*W), clock[(i, j)]) for (i, j), a in tw[:8])))
xs = [k[0]*W for k in clock]
print("table clock cells span x %.0f-%.0f um" % (min(xs), max(xs)+W))
