# Cells of a level's layout by origin, taps, endcaps and fill apart
#
# openroad -python -exit scripts/cell_breakdown.py --db build/dupion_pdu/6_final.odb
import argparse
import collections
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.db)
block = db.getChip().getBlock() if db.getChip() else None
if block is None:
    sys.exit(f"cell_breakdown: FAIL no block in {args.db}")

# Instance names as the flow's stages give them. A cell that matches none
# came from synthesis (its name is a netlist name).
classes = [
    ("Port buffers", r"^(input|output|scan_out_buffer)\d+$"),
    ("Header bus buffers", r"^hb_tree_"),
    ("Hold buffers", r"^hold\d+$"),
    ("Repair and scan buffers", r"^(place|wire|load_slew|rebuffer|split|max_cap|max_length|scan_branch)"),
    ("Clock tree buffers", r"^(clkbuf|clkload)"),
]
counts = collections.Counter()
taps = 0
fill = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    if master.getType() in ("CORE_WELLTAP", "ENDCAP") or master.getName().startswith("TAPCELL"):
        taps += 1
        continue
    if master.getName().startswith(("FILLER", "DECAP")):
        fill += 1
        continue
    name = inst.getName()
    # Hierarchical names keep the module path; escaped separators belong to
    # the leaf (clock gate leaves under a module).
    leaf = re.split(r"(?<!\\)/", name)[-1]
    for label, pattern in classes:
        if re.search(pattern, leaf):
            counts[label] += 1
            break
    else:
        counts["Synthesized logic and flops"] += 1

total = sum(counts.values())
if total == 0:
    sys.exit(f"cell_breakdown: FAIL no standard cell in {args.db}")
for label in ["Synthesized logic and flops"] + [label for label, _ in classes]:
    print(f"{label:32s} {counts[label]:8d}")
print(f"{'Total':32s} {total:8d}")
print(f"{'Taps and endcaps, besides':32s} {taps:8d}")
print(f"{'Fill, besides':32s} {fill:8d}")
