# Macro and partition placement of an ECO layout against its frozen start.
# Run: openroad -python -exit scripts/compare_macros.py --start FROZEN.odb --db ECO.odb

import argparse
import sys
from pathlib import Path

import odb


def macros(path):
    if not Path(path).is_file():
        raise FileNotFoundError(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no block")
    found = {}
    for inst in chip.getBlock().getInsts():
        master = inst.getMaster()
        if master.isBlock():
            found[inst.getName()] = (master.getName(), tuple(inst.getLocation()), inst.getOrient())
    if not found:
        raise RuntimeError(f"{path} has no macros")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--db", required=True)
    args = parser.parse_args()
    start = macros(args.start)
    now = macros(args.db)
    problems = []
    for name, place in sorted(start.items()):
        if name not in now:
            problems.append(f"{name} is gone")
        elif now[name] != place:
            problems.append(f"{name}: {place} in the start, {now[name]} now")
    for name in sorted(set(now) - set(start)):
        problems.append(f"{name} is new")
    for problem in problems[:20]:
        print(f"  FAIL {problem}")
    print(f"compare_macros: {'FAIL' if problems else 'PASS'} ({len(start)} macros in the start, {len(problems)} differ)")
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"compare_macros: FAIL, could not run: {type(error).__name__}: {error}")
        status = 1
    sys.exit(status)
