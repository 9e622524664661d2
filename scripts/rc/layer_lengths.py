# Routed wire length of every signal net by layer, as CSV
#   openroad -python -no_init layer_lengths.py DB OUT.csv
import sys
import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

out = open(sys.argv[2], "w")
print("net,layer,length_um,vias", file=out)
paths = odb.dbWirePathItr()
path = odb.dbWirePath()
shape = odb.dbWirePathShape()
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.getSigType() in ("POWER", "GROUND"):
        continue
    lengths = {}
    vias = 0
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                vias += 1
                continue
            dx, dy = box.getDX(), box.getDY()
            name = box.getTechLayer().getName()
            lengths[name] = lengths.get(name, 0) + (max(dx, dy) - min(dx, dy)) / dbu
    for name, length in sorted(lengths.items()):
        print(f"{net.getName()},{name},{length:.3f},{vias}", file=out)
out.close()
