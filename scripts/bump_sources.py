# Bump feed points for the top's static IR analysis. Run: openroad -python -exit scripts/bump_sources.py --db DB --out FILE

import argparse
import math
import os
import sys
from pathlib import Path

import odb

RAILS = ("VDD", "VSS")


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of each rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="pad side, um")
    parser.add_argument("--step", type=float, default=2.0, help="strap length per feed point, um")
    parser.add_argument("--origin", type=float, nargs=2, metavar=("X", "Y"),
                        help="centre of one VDD bump, um (default: array centred on the die)")
    return parser.parse_args()


def read_block(path):
    if not Path(path).is_file():
        raise FileNotFoundError(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no block")
    return db, chip.getBlock()


def straps(block, net_name, layer_name):
    net = block.findNet(net_name)
    if net is None:
        raise RuntimeError(f"no net {net_name}")
    dbu = block.getDbUnitsPerMicron()
    shapes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != layer_name:
                continue
            shapes.append(tuple(value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    if not shapes:
        raise RuntimeError(f"{net_name} has no {layer_name} strap")
    return shapes


# Array positions
# Both rails share one lattice of half the pitch, alternating like a
# checkerboard, so each rail on its own has the full pitch in x and y.
def lattice(low, high, spacing, pad, anchor):
    if anchor is None:
        count = math.floor((high - low - pad) / spacing + 1e-9) + 1
        if count < 1:
            raise RuntimeError(f"a {pad} um pad doesn't fit {high - low:.3f} um")
        first = low + (high - low - (count - 1) * spacing) / 2
        return [(index, first + index * spacing) for index in range(count)]
    index = math.ceil((low + pad / 2 - anchor) / spacing - 1e-9)
    positions = []
    while anchor + index * spacing + pad / 2 <= high + 1e-9:
        positions.append((index, anchor + index * spacing))
        index += 1
    return positions


def bumps(die, pitch, pad, origin):
    spacing = pitch / 2
    anchor_x, anchor_y = origin if origin else (None, None)
    columns = lattice(die[0], die[2], spacing, pad, anchor_x)
    rows = lattice(die[1], die[3], spacing, pad, anchor_y)
    placed = {rail: [] for rail in RAILS}
    for column, x in columns:
        for row, y in rows:
            placed[RAILS[(column + row) % 2]].append((x, y))
    return placed


# Feed points
# A strap counts under a pad when its centre line crosses the pad. The points
# sit on that line at the middle of each step of the length under the pad.
def feed_points(shape, centre, pad, step):
    x0, y0, x1, y1 = shape
    half = pad / 2
    vertical = (y1 - y0) >= (x1 - x0)
    across = (x0 + x1) / 2 if vertical else (y0 + y1) / 2
    if abs(across - (centre[0] if vertical else centre[1])) > half + 1e-9:
        return []
    along = centre[1] if vertical else centre[0]
    low = max(y0 if vertical else x0, along - half)
    high = min(y1 if vertical else x1, along + half)
    if high <= low:
        return []
    count = max(1, round((high - low) / step))
    points = []
    for index in range(count):
        position = low + (index + 0.5) * (high - low) / count
        points.append((across, position) if vertical else (position, across))
    return points


def main():
    args = parse_args()
    db, block = read_block(args.db)
    dbu = block.getDbUnitsPerMicron()
    die_box = block.getDieArea()
    die = [value / dbu for value in (die_box.xMin(), die_box.yMin(), die_box.xMax(), die_box.yMax())]
    placed = bumps(die, args.pitch, args.pad, args.origin)

    sources = {}
    summary = {}
    for rail in RAILS:
        shapes = straps(block, rail, args.layer)
        points = set()
        unfed = []
        for centre in placed[rail]:
            found = set()
            for shape in shapes:
                for x, y in feed_points(shape, centre, args.pad, args.step):
                    found.add((round(x * dbu), round(y * dbu)))
            if not found:
                unfed.append(centre)
            points |= found
        if not points:
            raise RuntimeError(f"no {rail} bump lies over a {rail} strap on {args.layer}")
        sources[rail] = sorted(points)
        summary[rail] = (len(placed[rail]), len(placed[rail]) - len(unfed), len(points), len(shapes), unfed)

    db_name = os.path.relpath(args.db)
    lines = [f"# Generated by scripts/bump_sources.py from {db_name}; rerun it (make bump-sources) rather than edit.",
             f"# Each rail has bumps at {args.pitch:g} um pitch with {args.pad:g} um pads, the two arrays offset by",
             f"# {args.pitch / 2:g} um in x and y. A pad feeds every {args.layer} strap of its net whose centre line",
             f"# crosses it, at one point per {args.step:g} um of strap under the pad."]
    for rail in RAILS:
        total, fed, count, strap_count, unfed = summary[rail]
        lines.append(f"# {rail}: {total} bumps, {fed} over a {rail} strap ({strap_count} straps), {count} points")
    lines += ["", "[power]"]
    for rail in RAILS:
        lines.append(f"sources.{rail} = [")
        for x, y in sources[rail]:
            lines.append(f'  ["{args.layer}", {x / dbu:.3f}, {y / dbu:.3f}],')
        lines.append("]")
    Path(args.out).write_text("\n".join(lines) + "\n")

    print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {args.layer} straps from {db_name}")
    for rail in RAILS:
        total, fed, count, strap_count, unfed = summary[rail]
        print(f"{rail}: {total} bumps, {fed} fed, {total - fed} over no {rail} strap, {count} points")
        for x, y in unfed:
            print(f"  unfed {rail} bump at ({x:.3f}, {y:.3f})")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"bump_sources: {error}", file=sys.stderr)
        sys.exit(1)
