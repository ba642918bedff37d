# Route probe (not a flow step): the top's own cells below y 50 um (the
# spine) in 10 um columns: schedule-table flops, other flops, clock gates,
# entry clock buffers, hold cells and other logic.
# Usage: openroad -python -no_splash -exit flow/lmx_fabric/route_probe/top_columns.py DB
import collections
import sys
import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
columns = collections.defaultdict(collections.Counter)
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isFiller() or master.isBlock():
        continue
    x, y = inst.getLocation()
    if y / dbu > 50:
        continue
    name = inst.getName()
    cell = master.getName()
    if cell.startswith("TAPCELL"):
        continue
    if cell.startswith("SDFH"):
        kind = "table_flop" if name.startswith("u_schedule_table") else "other_flop"
    elif cell.startswith("ICG"):
        kind = "clock_gate"
    elif name.startswith("entry_clock"):
        kind = "entry_buffer"
    elif cell.startswith("HB"):
        kind = "hold_cell"
    else:
        kind = "logic"
    columns[int(x / dbu // 10) * 10][kind] += 1
for column in sorted(columns):
    print(column, dict(columns[column]))
