# Route probe (not a flow step): where the ECO's new hold buffers stand and what they drive
import sys, collections, odb
db = odb.dbDatabase.create(); odb.read_db(db, sys.argv[1]); block = db.getChip().getBlock()
names = set(l.split()[0] for l in open(sys.argv[2]) if l.split()[2] == "new" and l.split()[1].startswith("HB4"))
dbu = block.getDbUnitsPerMicron()
sinks = collections.Counter(); ys = collections.Counter(); xs = collections.Counter(); tiles = collections.Counter()
for inst in block.getInsts():
    if inst.getName() not in names: continue
    x, y = inst.getLocation()
    ys[int(y / dbu // 10) * 10] += 1; xs[int(x / dbu // 50) * 50] += 1
    out = inst.findITerm("Y").getNet()
    for it in out.getITerms():
        if it.isInputSignal():
            m = it.getInst().getMaster()
            if m.isBlock(): sinks["tile pin " + it.getMTerm().getName().split("[")[0]] += 1; tiles[it.getInst().getName()] += 1
            else: sinks[m.getName()[:6]] += 1
print("hold buffers:", len(names))
print("y bins (10 um):", sorted(ys.items()))
print("x bins (50 um):", sorted(xs.items()))
print("sinks:", sinks.most_common(12))
print("tiles:", sorted(tiles.items()))
