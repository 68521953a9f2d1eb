# SLVT share of each level's cells. Run: openroad -python -exit scripts/slvt_share.py [--limit PCT] DB...

import argparse
import gzip
import os
import re
import sys
from collections import Counter
from pathlib import Path

import odb

CELL_NAME = re.compile(r"^(?P<stem>[A-Z0-9]+?)x(?P<drive>\d+(?:p\d+)?|p\d+)(?P<tail>[A-Za-z]*)_ASAP7_75t_(?P<vt>SL|L|R|SRAM)$")
THRESHOLDS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")
LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)', re.MULTILINE)
SEQUENTIAL_GROUP = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell", re.MULTILINE)


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, default=32.0, help="highest SLVT share of a level's cells, percent")
    parser.add_argument("databases", nargs="+")
    return parser.parse_args()


# Kit SLVT cells
# A cell is sequential when its Liberty group holds a flop, a latch or a
# clock gate. The kit update's banned cells are counted by count_banned.py
# against the list that the kit script derives.
def kit_slvt_cells():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise RuntimeError("FLOW_HOME is not set")
    lib_dir = Path(flow_home) / "platforms/asap7/lib/NLDM"
    files = sorted(lib_dir.glob("asap7sc7p5t_*_SLVT_SS_*.lib*"))
    if not files:
        raise FileNotFoundError(f"no SLVT Liberty under {lib_dir}")
    cells = {}
    for path in files:
        text = gzip.open(path, "rt").read() if path.suffix == ".gz" else path.read_text()
        starts = list(LIBERTY_CELL.finditer(text))
        if not starts:
            raise RuntimeError(f"{path.name}: no cell group")
        for index, start in enumerate(starts):
            name = start.group(1)
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            match = CELL_NAME.match(name)
            if match is None or match.group("vt") != "SL":
                raise RuntimeError(f"{path.name}: cell name {name} has no drive or is not SLVT")
            cells[name] = {"sequential": SEQUENTIAL_GROUP.search(text, start.end(), end) is not None}
    return cells


def level_figures(path, kit):
    if not Path(path).is_file():
        raise FileNotFoundError(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no block")
    block = chip.getBlock()

    counts = Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        kind = master.getType()
        if not kind.startswith("CORE") or kind in PHYSICAL_TYPES or PHYSICAL_NAMES.match(name):
            continue
        match = CELL_NAME.match(name)
        if match is None:
            raise RuntimeError(f"{path}: cell {name} ({inst.getName()}) has no threshold suffix")
        threshold = THRESHOLDS[match.group("vt")]
        counts["cells"] += 1
        counts[threshold] += 1
        if threshold != "SLVT":
            continue
        if name not in kit:
            raise RuntimeError(f"{path}: {name} is in no SLVT Liberty of the kit")
        counts["sequential"] += kit[name]["sequential"]
    if counts["cells"] == 0:
        raise RuntimeError(f"{path}: no standard cell")
    return block.getName(), counts


def main():
    args = parse_args()
    kit = kit_slvt_cells()
    failed = []
    for path in args.databases:
        level, counts = level_figures(path, kit)
        share = 100.0 * counts["SLVT"] / counts["cells"]
        verdict = "pass" if share <= args.limit else "FAIL"
        print(f"{level} ({path})")
        print(f"  cells {counts['cells']} (taps, fill and decap left out): "
              f"SLVT {counts['SLVT']}, LVT {counts['LVT']}, RVT {counts['RVT']}")
        print(f"  slvt_share_pct {share:.2f} against at most {args.limit:g}: {verdict}")
        print(f"  SLVT sequential instances {counts['sequential']}")
        if share > args.limit:
            failed.append(level)
    if failed:
        print(f"slvt_share: FAIL, SLVT above {args.limit:g}% in {', '.join(failed)}")
        sys.exit(1)
    print(f"slvt_share: pass, every level at most {args.limit:g}% SLVT")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"slvt_share: {error}", file=sys.stderr)
        sys.exit(1)
