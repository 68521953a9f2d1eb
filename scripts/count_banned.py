# Instances of kit-update banned masters in a database. Run: openroad -python -exit scripts/count_banned.py --db DB --banned build/eco/kit/banned_cells.txt

import argparse
import sys
from collections import Counter
from pathlib import Path

import odb

ODB_MAGIC = b"EHTABDAN"


def read_banned(path):
    path = Path(path)
    if not path.is_file():
        raise FileNotFoundError(f"no banned list {path}")
    names = set()
    for line in path.read_text().splitlines():
        text = line.strip()
        if text and not text.startswith("#"):
            names.add(text.split()[0])
    if not names:
        raise ValueError(f"banned list {path} is empty")
    return names


def read_block(path):
    if not Path(path).is_file():
        raise FileNotFoundError(f"no database {path}")

    # OpenDB aborts the whole process on a file that is not a database
    with open(path, "rb") as stream:
        if stream.read(8) != ODB_MAGIC:
            raise RuntimeError(f"{path} is not an OpenDB database")
    db = odb.dbDatabase.create()
    if odb.read_db(db, str(path)) is None:
        raise RuntimeError(f"cannot read {path}")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no block")
    return db, chip.getBlock()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--banned", required=True)
    parser.add_argument("--level", help="name shown in the result line; default: the block name")
    args = parser.parse_args()

    banned = read_banned(args.banned)
    db, block = read_block(args.db)
    level = args.level or block.getName()

    # Masters of the partition are not opened: the top holds it as one block master
    masters = {master.getName() for library in db.getLibs() for master in library.getMasters()}
    counts = Counter(inst.getMaster().getName() for inst in block.getInsts()
                     if inst.getMaster().getName() in banned)
    total = sum(counts.values())

    print(f"{len(banned)} banned masters, {len(banned & masters)} of them in the libraries of {args.db}")
    for master, count in sorted(counts.items()):
        print(f"  {master:<28} {count}")
    print(f"count_banned {level}: {'FAIL' if total else 'PASS'} "
          f"({total} banned instances of {len(block.getInsts())})")
    return 1 if total else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"count_banned: FAIL, could not run: {type(error).__name__}: {error}")
        status = 1
    sys.exit(status)
