# Signal wires on M3 inside the columns of supply via stacks under the M7 straps
#
# openroad -python -exit scripts/strap_stub_wires.py --db build/dupion_pdu/5_route.odb
import argparse
import collections
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--layer", default="M3")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.db)
block = db.getChip().getBlock()
if block is None:
    sys.exit(f"strap_stub_wires: FAIL no block in {args.db}")
dbu = block.getDbUnitsPerMicron()
layer = db.getTech().findLayer(args.layer)
if layer is None:
    sys.exit(f"strap_stub_wires: FAIL no layer {args.layer}")

# via stack columns
# Each column is the run of M2 to M3 vias of one strap, split where the rows
# stop (a gap of more than one rail pitch of its net).
columns = collections.defaultdict(list)
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    if net is None:
        sys.exit(f"strap_stub_wires: FAIL no supply net {name}")
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                continue
            via = box.getTechVia() or box.getBlockVia()
            if via.getBottomLayer().getName() == "M2":
                columns[(box.xMin(), box.xMax())].append((box.yMin(), box.yMax()))
if not columns:
    sys.exit("strap_stub_wires: FAIL no M2 supply via found")

rail_pitch = int(0.54 * dbu)
runs = []
for (x0, x1), spans in columns.items():
    spans.sort()
    start, end = spans[0]
    for y0, y1 in spans[1:]:
        if y0 - end > rail_pitch:
            runs.append((x0, x1, start, end))
            start = y0
        end = y1
    runs.append((x0, x1, start, end))

# signal shapes inside the columns
lengths = []
nets = set()
path_itr = odb.dbWirePathItr()
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    path_itr.begin(net.getWire())
    path = odb.dbWirePath()
    while path_itr.getNextPath(path):
        path_shape = odb.dbWirePathShape()
        while path_itr.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia() or shape.getTechLayer() != layer:
                continue
            for x0, x1, y0, y1 in runs:
                if shape.xMax() > x0 and shape.xMin() < x1 and shape.yMax() > y0 and shape.yMin() < y1:
                    lengths.append(shape.yMax() - shape.yMin())
                    nets.add(net.getName())
                    break

column_length = sum(y1 - y0 for _, _, y0, y1 in runs) / dbu
print(f"via stack columns: {len(runs)}, {column_length:.1f} um")
print(f"{args.layer} signal shapes inside them: {len(lengths)} on {len(nets)} nets")
for limit in (0.1, 0.3, 0.54):
    count = sum(1 for length in lengths if length <= limit * dbu)
    print(f"  no longer than {limit} um: {count}")
