# Route probe (not a flow step): routed length per layer of the tile clock nets
import sys, collections, odb
db = odb.dbDatabase.create(); odb.read_db(db, sys.argv[1]); block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
for inst in block.getInsts():
    n = inst.getName()
    if not (n.startswith("tile_clock_delay_") and n.endswith("_0")) and n not in ("wire18425",):
        continue
    net = inst.findITerm("A").getNet()
    drv = [it.getInst().getName() for it in net.getITerms() if it.isOutputSignal()]
    loads = len([it for it in net.getITerms() if it.isInputSignal()])
    per = collections.Counter()
    w = net.getWire()
    if w:
        dec = odb.dbWireDecoder(); dec.begin(w); last = None; layer = None
        while True:
            op = dec.next()
            if op == odb.dbWireDecoder.END_DECODE: break
            if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
                layer = dec.getLayer().getName(); last = None
            elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                pt = dec.getPoint()
                if last is not None: per[layer] += (abs(pt[0]-last[0]) + abs(pt[1]-last[1])) / dbu
                last = pt[:2]
            elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                per["vias"] += 1
                l = dec.getVia().getTopLayer() if op == odb.dbWireDecoder.VIA else dec.getTechVia().getTopLayer()
                layer = l.getName()
    xs=[]; ys=[]
    for it2 in net.getITerms():
        ok, x, y = it2.getAvgXY()
        if ok: xs.append(x/dbu); ys.append(y/dbu)
    per["hpwl"] = (max(xs)-min(xs)) + (max(ys)-min(ys))
    bb = net.getTermBBox() if hasattr(net, "getTermBBox") else None
    print(n, "net", net.getName(), "driver", drv, "loads", loads, "ndr", net.getNonDefaultRule().getName() if net.getNonDefaultRule() else None,
          {k: round(v, 1) for k, v in sorted(per.items())})
