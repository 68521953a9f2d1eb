#!/usr/bin/env python3
# Floorplan and scan rules of a placed level. Run: openroad -python -exit scripts/check_floorplan.py --db DB --level LEVEL

import argparse
import re
import sys
from pathlib import Path

import odb

TARGET_UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 2.0
TOP_SIGNAL_LAYER = {"pdu_group": "M6"}
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_\w+$")
SCAN_BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
FILL = re.compile(r"^(FILLER|DECAP)")

# Partition edges in the master orientation (R0)
PARTITION_EDGES = {"outer": "south", "inner": "north", "far_end": "west"}
CLUSTER_PORTS = re.compile(r"^(cw_valid|cw_addr|cw_data|cr_valid|cr_thread)\[\d+\]$")
HUB_PORTS = re.compile(r"^(hb_\w+|rel_\w+|done_\w+|reclaim)(\[\d+\])?$")


class Layout:
    def __init__(self, path):
        if not Path(path).is_file():
            raise FileNotFoundError(f"no database {path}")
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, str(path))
        chip = self.db.getChip()
        if chip is None or chip.getBlock() is None:
            raise RuntimeError(f"{path} holds no block")
        self.block = chip.getBlock()
        self.tech = self.db.getTech()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.die = self.block.getDieArea()
        self.core = self.block.getCoreArea()
        rows = self.block.getRows()
        if not rows:
            raise RuntimeError("database has no rows")
        site = rows[0].getSite()
        self.site_width = site.getWidth()
        self.row_height = site.getHeight()
        self.grid = self.tech.getManufacturingGrid() if self.tech.hasManufacturingGrid() else 1

    def um(self, value):
        return value / self.dbu

    def area_um2(self, width, height):
        return width * height / self.dbu / self.dbu

    def pin_boxes(self, bterm):
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                yield box

    def edge_of(self, box):
        die = self.die
        if box.yMin() <= die.yMin():
            return "south"
        if box.yMax() >= die.yMax():
            return "north"
        if box.xMin() <= die.xMin():
            return "west"
        if box.xMax() >= die.xMax():
            return "east"
        return "inside"


def read_settings(path):
    text = Path(path).read_text()
    settings = {}
    for line in text.splitlines():
        match = re.match(r"^\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise ValueError(f"not a metal layer: {name}")
    return int(match.group(1))


def utilization(layout, settings, level):
    cell_area = 0.0
    macro_area = 0.0
    for inst in layout.block.getInsts():
        master = inst.getMaster()
        if FILL.match(master.getName()) or master.getType() == "CORE_SPACER":
            continue
        area = layout.area_um2(master.getWidth(), master.getHeight())
        if master.isBlock():
            macro_area += area
        else:
            cell_area += area
    core_area = layout.area_um2(layout.core.dx(), layout.core.dy())
    percent = 100.0 * (cell_area + macro_area) / core_area
    print(f"  cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, core {core_area:.1f} um2"
          f" ({layout.um(layout.core.dx()):.3f} x {layout.um(layout.core.dy()):.3f} um),"
          f" die {layout.um(layout.die.dx()):.3f} x {layout.um(layout.die.dy()):.3f} um,"
          f" utilization {percent:.2f}%")
    if abs(float(settings["target_utilization"]) * 100 - TARGET_UTILIZATION_PCT) > 1e-6:
        yield f"settings target_utilization {settings['target_utilization']} is not {TARGET_UTILIZATION_PCT / 100}"
    if abs(percent - TARGET_UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
        yield (f"utilization {percent:.2f}% is outside {TARGET_UTILIZATION_PCT}"
               f" +/- {UTILIZATION_TOLERANCE_PCT}%")


def macros(layout, settings, level):
    placed = []
    for inst in layout.block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        name = inst.getName()
        box = inst.getBBox()
        x, y = inst.getLocation()
        if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
            yield f"{name} is not placed"
            continue
        if inst.getOrient() not in ("R0", "MY"):
            yield f"{name} is {inst.getOrient()}, not R0 or MY"
        core = layout.core
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            yield f"{name} leaves the core"
        if (x - core.xMin()) % layout.site_width or (y - core.yMin()) % layout.row_height:
            yield f"{name} at ({layout.um(x)}, {layout.um(y)}) is off the placement grid"
        if x % layout.grid or y % layout.grid:
            yield f"{name} is off the manufacturing grid"
        for other, other_box in placed:
            if box.xMin() < other_box.xMax() and other_box.xMin() < box.xMax() \
                    and box.yMin() < other_box.yMax() and other_box.yMin() < box.yMax():
                yield f"{name} overlaps {other}"
        placed.append((name, box))
    if not placed:
        yield "no macro found"


def partition_pins(layout, settings, level):
    cluster = 0
    hub = 0
    far_end = layout.die.xMin() + round(float(settings["pin_free_length"]) * layout.dbu)
    middle = (layout.die.xMin() + layout.die.xMax()) // 2
    for bterm in layout.block.getBTerms():
        name = bterm.getName()
        is_cluster = bool(CLUSTER_PORTS.match(name))
        is_hub = bool(HUB_PORTS.match(name))
        if not (is_cluster or is_hub):
            continue
        boxes = list(layout.pin_boxes(bterm))
        if not boxes:
            yield f"{name} has no pin"
            continue
        for box in boxes:
            layer = box.getTechLayer().getName()
            edge = layout.edge_of(box)
            if is_cluster:
                if edge != PARTITION_EDGES["outer"]:
                    yield f"cluster pin {name} is on the {edge} edge"
                if layer not in ("M3", "M5"):
                    yield f"cluster pin {name} is on {layer}"
                if box.xMin() < far_end:
                    yield f"cluster pin {name} lies in the pin-free far end"
            elif edge != PARTITION_EDGES["inner"] or box.xMin() < middle:
                yield f"hub pin {name} is not at the hub end of the inner edge ({edge})"
        cluster += is_cluster
        hub += is_hub
    print(f"  {cluster} cluster pins, {hub} hub pins")
    if cluster == 0 or hub == 0:
        yield "no cluster or hub ports found"


def routing_layers(layout, settings, level):
    top = layer_number(TOP_SIGNAL_LAYER[level])
    for key in ("min_routing_layer", "max_routing_layer"):
        if layer_number(settings[key]) > top:
            yield f"settings {key} {settings[key]} is above {TOP_SIGNAL_LAYER[level]}"
    supply_layers = set()
    for bterm in layout.block.getBTerms():
        for box in layout.pin_boxes(bterm):
            layer = box.getTechLayer().getName()
            if layer_number(layer) > top:
                yield f"pin {bterm.getName()} is on {layer}"
            if bterm.getSigType() in ("POWER", "GROUND"):
                supply_layers.add(layer)
    for net in layout.block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING" and layer_number(layer.getName()) > top:
                    yield f"supply wire of {net.getName()} on {layer.getName()}"
                    break
    if supply_layers != {TOP_SIGNAL_LAYER[level]}:
        yield f"supply pins are on {sorted(supply_layers)}, not {TOP_SIGNAL_LAYER[level]}"


def next_on_chain(net, out_net):
    found = []
    if net.getName() == out_net.getName():
        found.append("out")
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if iterm.getMTerm().getName() == "SI":
            found.append(inst)
        elif SCAN_BUFFER.match(master):
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    found.extend(next_on_chain(output.getNet(), out_net))
    return found


def scan_chains(layout, settings, level):
    count = int(settings["chain_count"])
    flops = {inst.getName() for inst in layout.block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())}
    seen = set()
    lengths = []
    for chain in range(count):
        scan_in = layout.block.findBTerm(f"scan_in[{chain}]")
        scan_out = layout.block.findBTerm(f"scan_out[{chain}]")
        if scan_in is None or scan_out is None or scan_in.getNet() is None or scan_out.getNet() is None:
            yield f"chain {chain} has no scan_in or scan_out port net"
            continue
        net = scan_in.getNet()
        out_net = scan_out.getNet()
        length = 0
        while True:
            step = next_on_chain(net, out_net)
            if len(step) != 1:
                yield f"chain {chain} breaks or forks after {length} flops at net {net.getName()}"
                break
            if step[0] == "out":
                lengths.append(length)
                break
            flop = step[0]
            if flop.getName() in seen:
                yield f"chain {chain} loops at {flop.getName()}"
                break
            seen.add(flop.getName())
            length += 1
            net = flop.findITerm("QN").getNet()
    print(f"  chains {lengths}, {len(flops)} scan flops")
    if len(lengths) == count:
        if max(lengths) - min(lengths) > 1:
            yield f"chains are unbalanced: {lengths}"
        missing = flops - seen
        if missing:
            yield f"{len(missing)} scan flops on no chain, e.g. {sorted(missing)[:3]}"


LEVEL_RULES = {
    "pdu_group": [utilization, macros, partition_pins, routing_layers, scan_chains],
}
SETTINGS = {
    "pdu_group": "flow/pdu_group/settings.tcl",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--level", required=True, choices=sorted(LEVEL_RULES))
    parser.add_argument("--settings")
    parser.add_argument("--unstitched", action="store_true",
                        help="floorplan databases: the scan chains are not stitched yet")
    args = parser.parse_args()

    settings = read_settings(args.settings or SETTINGS[args.level])
    layout = Layout(args.db)
    failures = 0
    for rule in LEVEL_RULES[args.level]:
        if rule is scan_chains and args.unstitched:
            print(f"NOT RUN {rule.__name__}: the database is not stitched yet")
            continue
        print(f"{rule.__name__}")
        problems = list(rule(layout, settings, args.level))
        for problem in problems[:10]:
            print(f"  FAIL {problem}")
        if len(problems) > 10:
            print(f"  ... and {len(problems) - 10} more")
        failures += len(problems)
    print(f"check_floorplan {args.level}: {'FAIL' if failures else 'PASS'} ({failures} problems)")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"check_floorplan: FAIL, could not run: {type(error).__name__}: {error}")
        status = 1
    sys.exit(status)
