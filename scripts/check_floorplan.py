# Floorplan and scan rules of a placed level. Run: openroad -python -exit scripts/check_floorplan.py --db DB --level LEVEL

import argparse
import math
import re
import sys
from pathlib import Path

import odb

TARGET_UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 2.0
TOP_SIGNAL_LAYER = {"pdu_group": "M6", "dupion_pdu": "M7"}
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_\w+$")
TIE_LOW = re.compile(r"^TIELO")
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


def x_tracks(layout, layer):
    grid = layout.block.findTrackGrid(layer)
    if grid is None or grid.getNumGridPatternsX() == 0:
        raise RuntimeError(f"no {layer.getName()} track grid")
    return [grid.getGridPatternX(index) for index in range(grid.getNumGridPatternsX())]


def on_track(x, patterns):
    return any(x >= origin and (x - origin) % pitch == 0 and (x - origin) // pitch < count
               for origin, count, pitch in patterns)


def partition_pin_tracks(layout, settings, level):
    """Every M3 and M5 pin on a track of its layer in each orientation that
    the top uses, at some origin of the partition. The top has the same
    tracks as the partition."""
    pins = []
    pitches = []
    for bterm in layout.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for box in layout.pin_boxes(bterm):
            layer = box.getTechLayer()
            if layer.getName() not in ("M3", "M5"):
                continue
            patterns = x_tracks(layout, layer)
            if len(patterns) != 1:
                yield f"{layer.getName()} has {len(patterns)} track patterns, not one"
                return
            pins.append((bterm.getName(), (box.xMin() + box.xMax()) // 2, patterns))
            pitches.append(patterns[0][2])
    if not pins:
        yield "no M3 or M5 pins found"
        return
    period = 1
    for pitch in pitches:
        period = period * pitch // math.gcd(period, pitch)
    x0 = layout.die.xMin()
    width = layout.die.xMax() - x0
    for orient in ("R0", "MX", "R180", "MY"):
        mirrored = orient in ("R180", "MY")
        best = None
        for origin in range(period, 2 * period):
            misses = []
            for name, x, patterns in pins:
                placed = origin + (width - (x - x0) if mirrored else x - x0)
                _, _, pitch = patterns[0]
                track_origin = patterns[0][0]
                if (placed - track_origin) % pitch:
                    misses.append(name)
            if best is None or len(misses) < len(best):
                best = misses
            if not misses:
                break
        print(f"  {orient}: {len(pins) - len(best)} of {len(pins)} pins on track at the best origin")
        if best:
            yield f"{orient}: {len(best)} pins off track at every origin, e.g. {best[:3]}"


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


# Spare flops of release 1.1 stay off the chains. A flop counts as one only
# when its name says so, every input is tied low by a tie cell and its
# output is open, so a working flop left off a chain still fails.
def is_spare_flop(inst):
    if not inst.getName().startswith("spare_"):
        return False
    for iterm in inst.getITerms():
        if iterm.isInputSignal():
            net = iterm.getNet()
            drivers = [] if net is None else [other for other in net.getITerms() if other.isOutputSignal()]
            if len(drivers) != 1 or not TIE_LOW.match(drivers[0].getInst().getMaster().getName()):
                return False
        elif iterm.isOutputSignal():
            net = iterm.getNet()
            if net is not None and len(net.getITerms()) + len(net.getBTerms()) > 1:
                return False
    return True


def scan_flop_names(layout):
    names = set()
    spares = 0
    for inst in layout.block.getInsts():
        if not SCAN_FLOP.match(inst.getMaster().getName()):
            continue
        if is_spare_flop(inst):
            spares += 1
        else:
            names.add(inst.getName())
    if spares:
        print(f"  {spares} spare flops, tied off and open, left off the chains")
    return names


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
    flops = scan_flop_names(layout)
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


# Top level
# Fixed by the requirements: the fuse bank's keep-out at the top's southeast
# corner, 50 x 40 um, and the partitions' orientation by quadrant.
KEEPOUT_UM = (50.0, 40.0)
MAX_CHANNEL_UM = 12.0
TOP_CORE_CHAINS = range(32, 39)
TOP_AXI_CHAINS = range(39, 40)
PARTITION_CHAINS = 8
QUADRANT_ORIENT = {("north", "west"): "MX", ("north", "east"): "R180",
                   ("south", "west"): "R0", ("south", "east"): "MY"}
TOP_PINS = [
    (re.compile(r"^(rx|body)_"), "west", ("M4", "M6")),
    (re.compile(r"^(s_axil_|axi_clk$|axi_rst_n$)"), "east", ("M4", "M6")),
]
CLUSTER_WIDTH = {"cw_valid": 1, "cw_addr": 6, "cw_data": 256, "cr_valid": 1, "cr_thread": 4}
CLUSTERS_NORTH = 16


def overlaps(box, x0, y0, x1, y1):
    return box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax()


def keepout_box(layout):
    width, height = (round(value * layout.dbu) for value in KEEPOUT_UM)
    die = layout.die
    return die.xMax() - width, die.yMin(), die.xMax(), die.yMin() + height


def partitions(layout):
    found = [inst for inst in layout.block.getInsts() if inst.getMaster().getName() == "pdu_group"]
    if len(found) != 4:
        raise RuntimeError(f"expected 4 pdu_group instances, found {len(found)}")
    return found


def quadrant(layout, box):
    die = layout.die
    middle_x = (die.xMin() + die.xMax()) / 2
    middle_y = (die.yMin() + die.yMax()) / 2
    return ("north" if (box.yMin() + box.yMax()) / 2 > middle_y else "south",
            "east" if (box.xMin() + box.xMax()) / 2 > middle_x else "west")


def wire_boxes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            yield shape.layer, shape.shape


def top_keepout(layout, settings, level):
    x0, y0, x1, y1 = keepout_box(layout)
    print(f"  keep-out x {layout.um(x0):.3f}..{layout.um(x1):.3f}, y {layout.um(y0):.3f}..{layout.um(y1):.3f}")
    for key, value in (("keepout_width", KEEPOUT_UM[0]), ("keepout_height", KEEPOUT_UM[1])):
        if float(settings[key]) < value:
            yield f"settings {key} {settings[key]} is under {value}"
    for row in layout.block.getRows():
        if overlaps(row.getBBox(), x0, y0, x1, y1):
            yield f"row {row.getName()} enters the keep-out"
    for inst in layout.block.getInsts():
        if inst.getPlacementStatus() not in ("NONE", "UNPLACED") and overlaps(inst.getBBox(), x0, y0, x1, y1):
            yield f"instance {inst.getName()} enters the keep-out"
    for bterm in layout.block.getBTerms():
        for box in layout.pin_boxes(bterm):
            if layer_number(box.getTechLayer().getName()) <= 7 and overlaps(box, x0, y0, x1, y1):
                yield f"pin {bterm.getName()} on {box.getTechLayer().getName()} enters the keep-out"
    for net in layout.block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layer = via.getBottomLayer() if via is not None else None
                if layer is None:
                    raise RuntimeError(f"unreadable supply shape on {net.getName()}")
                if layer.getType() == "ROUTING" and layer_number(layer.getName()) <= 7 \
                        and overlaps(box, x0, y0, x1, y1):
                    yield f"supply shape of {net.getName()} on {layer.getName()} enters the keep-out"
                    break
        wire = net.getWire()
        if wire is not None:
            for layer, box in wire_boxes(wire):
                if layer_number(layer.getName()) <= 7 and overlaps(box, x0, y0, x1, y1):
                    yield f"wire of {net.getName()} on {layer.getName()} enters the keep-out"
                    break


def top_macros(layout, settings, level):
    placed = []
    for inst in layout.block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        name = inst.getName()
        box = inst.getBBox()
        if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
            yield f"{name} is not placed"
            continue
        if inst.getMaster().getName() == "pdu_group":
            want = QUADRANT_ORIENT[quadrant(layout, box)]
            if inst.getOrient() != want:
                yield f"{name} in the {' '.join(quadrant(layout, box))} is {inst.getOrient()}, not {want}"
        elif inst.getOrient() not in ("R0", "MY"):
            yield f"{name} is {inst.getOrient()}, not R0 or MY"
        core = layout.core
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            yield f"{name} leaves the core"
        for other, other_box in placed:
            if overlaps(box, other_box.xMin(), other_box.yMin(), other_box.xMax(), other_box.yMax()):
                yield f"{name} overlaps {other}"
        placed.append((name, box))
    quadrants = sorted(quadrant(layout, inst.getBBox()) for inst in partitions(layout))
    if quadrants != sorted(QUADRANT_ORIENT):
        yield f"partitions do not fill the four quadrants: {quadrants}"


def top_partition_pin_tracks(layout, settings, level):
    for inst in partitions(layout):
        misses = 0
        total = 0
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    layer = box.getTechLayer()
                    if layer is None or layer.getName() not in ("M3", "M5"):
                        continue
                    total += 1
                    placed = iterm.getBBox()
                    x = (placed.xMin() + placed.xMax()) // 2
                    if not on_track(x, x_tracks(layout, layer)[:1]):
                        misses += 1
        print(f"  {inst.getName()} {inst.getOrient()}: {total - misses} of {total} M3/M5 pins on the top's first track pattern")
        if total == 0:
            yield f"{inst.getName()} has no M3 or M5 pins"
        if misses:
            yield f"{inst.getName()} ({inst.getOrient()}): {misses} pins off the top's tracks"


def top_channels(layout, settings, level):
    for side in ("north", "south"):
        row = sorted((inst.getBBox() for inst in partitions(layout)
                      if quadrant(layout, inst.getBBox())[0] == side), key=lambda box: box.xMin())
        if len(row) != 2:
            yield f"{len(row)} partitions on the {side} side"
            continue
        channel = row[1].xMin() - row[0].xMax()
        print(f"  {side} channel {layout.um(channel):.3f} um")
        if channel <= 0 or channel > round(MAX_CHANNEL_UM * layout.dbu):
            yield f"{side} channel is {layout.um(channel):.3f} um, not within 0..{MAX_CHANNEL_UM}"


def cluster_of(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if not match or match.group(1) not in CLUSTER_WIDTH:
        return None
    return int(match.group(2)) // CLUSTER_WIDTH[match.group(1)]


def partition_pin_of(net, hops=6):
    # Through port and repair buffers
    for iterm in net.getITerms():
        if iterm.getInst().getMaster().getName() == "pdu_group":
            return iterm
    if hops == 0:
        return None
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not SCAN_BUFFER.match(inst.getMaster().getName()):
            continue
        for other in inst.getITerms():
            if other.getNet() is None or other.getNet() == net or other.getSigType() != "SIGNAL":
                continue
            found = partition_pin_of(other.getNet(), hops - 1)
            if found is not None:
                return found
    return None


def top_pin_sides(layout, settings, level):
    counts = {}
    spine = sorted((inst.getBBox() for inst in partitions(layout) if quadrant(layout, inst.getBBox())[1] == "west"),
                   key=lambda box: box.yMin())
    spine_y0, spine_y1 = spine[0].yMax(), spine[1].yMin()
    east = sorted((inst.getBBox() for inst in partitions(layout) if quadrant(layout, inst.getBBox())[1] == "east"),
                  key=lambda box: box.yMin())
    gap_y0, gap_y1 = east[0].yMax(), east[1].yMin()
    for bterm in layout.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = list(layout.pin_boxes(bterm))
        if not boxes:
            yield f"{name} has no pin"
            continue
        box = boxes[0]
        layer = box.getTechLayer().getName()
        edge = layout.edge_of(box)
        for pattern, want, layers in TOP_PINS:
            if pattern.match(name):
                counts[want] = counts.get(want, 0) + 1
                if edge != want or layer not in layers:
                    yield f"{name} is on {layer} at the {edge} edge, not {want} on {'/'.join(layers)}"
                low, high = (spine_y0, spine_y1) if want == "west" else (gap_y0, gap_y1)
                if box.yMin() < low or box.yMax() > high:
                    yield f"{name} lies outside the spine's side of the {want} edge"
        cluster = cluster_of(name)
        if cluster is not None:
            want = "north" if cluster < CLUSTERS_NORTH else "south"
            counts[want] = counts.get(want, 0) + 1
            if edge != want or layer not in ("M3", "M5"):
                yield f"{name} (cluster {cluster}) is on {layer} at the {edge} edge, not {want} on M3/M5"
            pin = partition_pin_of(bterm.getNet())
            if pin is None:
                yield f"{name} reaches no partition pin"
                continue
            pin_box = pin.getBBox()
            offset = abs((box.xMin() + box.xMax()) - (pin_box.xMin() + pin_box.xMax())) / 2
            if offset > 0.048 * layout.dbu:
                yield f"{name} stands {layout.um(offset):.3f} um off its partition pin"
    print(f"  pins by edge: {counts}")
    for edge in ("west", "east", "north", "south"):
        if not counts.get(edge):
            yield f"no ports checked on the {edge} edge"


def top_routing_layers(layout, settings, level):
    top = layer_number(TOP_SIGNAL_LAYER[level])
    for key in ("min_routing_layer", "max_routing_layer"):
        if layer_number(settings[key]) > top:
            yield f"settings {key} {settings[key]} is above {TOP_SIGNAL_LAYER[level]}"
    supply_layers = {}
    for bterm in layout.block.getBTerms():
        for box in layout.pin_boxes(bterm):
            layer = box.getTechLayer().getName()
            if bterm.getSigType() in ("POWER", "GROUND"):
                supply_layers.setdefault(bterm.getName(), set()).add(layer)
            elif layer_number(layer) > top:
                yield f"pin {bterm.getName()} is on {layer}"
    for net_name in ("VDD", "VSS"):
        net = layout.block.findNet(net_name)
        if net is None:
            yield f"no supply net {net_name}"
            continue
        layers = set()
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    layers.add(box.getTechLayer().getName())
        print(f"  {net_name} straps on {sorted(layers)}, pins on {sorted(supply_layers.get(net_name, []))}")
        for need in ("M7", "M8", "M9"):
            if need not in layers:
                yield f"{net_name} has no {need} straps"
        if supply_layers.get(net_name) != {"M9"}:
            yield f"{net_name} pins are on {sorted(supply_layers.get(net_name, []))}, not M9"
    for net in layout.block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        for layer, box in wire_boxes(net.getWire()):
            if layer_number(layer.getName()) > top:
                yield f"signal wire of {net.getName()} on {layer.getName()}"
                break


def top_bands(layout, settings):
    # Port-buffer bands: north of the north partitions, south of the
    # southwest one, and under the southeast one west of the keep-out.
    halo = round(float(settings["macro_halo"]) * layout.dbu)
    core = layout.core
    boxes = {quadrant(layout, inst.getBBox()): inst.getBBox() for inst in partitions(layout)}
    north = boxes[("north", "west")]
    southwest = boxes[("south", "west")]
    southeast = boxes[("south", "east")]
    keep_x0 = keepout_box(layout)[0]
    return {
        "north": (core.xMin(), north.yMax() + halo, core.xMax(), core.yMax()),
        "south": (core.xMin(), core.yMin(), southwest.xMax(), southwest.yMin() - halo),
        "escape": (southeast.xMin(), core.yMin(), keep_x0, southeast.yMin() - halo),
    }


def top_utilization(layout, settings, level):
    bands = top_bands(layout, settings)
    area = dict.fromkeys(["logic", *bands], 0.0)
    used = dict.fromkeys(["logic", *bands], 0.0)

    def clip(box, x0, y0, x1, y1):
        width = min(box[2], x1) - max(box[0], x0)
        height = min(box[3], y1) - max(box[1], y0)
        return width * height if width > 0 and height > 0 else 0.0

    for row in layout.block.getRows():
        box = row.getBBox()
        rest = box.dx() * box.dy()
        for name, band in bands.items():
            part = clip(band, box.xMin(), box.yMin(), box.xMax(), box.yMax())
            area[name] += part
            rest -= part
        area["logic"] += rest
    for inst in layout.block.getInsts():
        master = inst.getMaster()
        if master.getName() == "pdu_group" or FILL.match(master.getName()) or master.getType() == "CORE_SPACER":
            continue
        box = inst.getBBox()
        x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        where = next((name for name, band in bands.items() if clip(band, x, y, x + 1, y + 1) > 0), "logic")
        cell_area = master.getWidth() * master.getHeight()
        if master.isBlock():
            area[where] += cell_area
        used[where] += cell_area
    for name in area:
        print(f"  {name}: {layout.area_um2(used[name], 1):.1f} of {layout.area_um2(area[name], 1):.1f} um2,"
              f" {100.0 * used[name] / area[name]:.2f}%")
    percent = 100.0 * used["logic"] / area["logic"]
    if abs(percent - TARGET_UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
        yield (f"top logic utilization {percent:.2f}% is outside {TARGET_UTILIZATION_PCT}"
               f" +/- {UTILIZATION_TOLERANCE_PCT}%")


def driver_port(net, through):
    # The port behind a net, through buffers and clock gates. A routed
    # top's register clock passes 13 buffers from its port (clock tree,
    # root pads and repeaters), so the walk allows 64 before it gives up.
    for _ in range(64):
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not through.match(drivers[0].getInst().getMaster().getName()):
            return None
        inst = drivers[0].getInst()
        source = inst.findITerm("CLK") if inst.getMaster().getName().startswith("ICG") else None
        if source is None:
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
            if len(inputs) != 1:
                return None
            source = inputs[0]
        net = source.getNet()
        if net is None:
            return None
    return None


def top_scan_chains(layout, settings, level):
    block = layout.block
    clock_gate = re.compile(r"^ICG")
    domain = {}
    first_stages = set()
    flop_names = scan_flop_names(layout)
    for inst in block.getInsts():
        if inst.getName() not in flop_names:
            continue
        domain[inst.getName()] = driver_port(inst.findITerm("CLK").getNet(), re.compile(r"^(ICG|BUF|CKBUF|HB)"))
        if driver_port(inst.findITerm("D").getNet(), SCAN_BUFFER) in ("rst_n", "axi_rst_n"):
            first_stages.add(inst.getName())
    unknown = [name for name, port in domain.items() if port not in ("clk", "axi_clk")]
    if unknown:
        yield f"{len(unknown)} scan flops on no known clock, e.g. {unknown[:3]}"
    if len(first_stages) != 2:
        yield f"expected two synchronizer first stages, found {sorted(first_stages)}"
    seen = set()
    lengths = {}
    for chain in [*TOP_CORE_CHAINS, *TOP_AXI_CHAINS]:
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        scan_out = block.findBTerm(f"scan_out[{chain}]")
        if scan_in is None or scan_out is None or scan_in.getNet() is None or scan_out.getNet() is None:
            yield f"chain {chain} has no scan_in or scan_out port net"
            continue
        net, out_net = scan_in.getNet(), scan_out.getNet()
        flops = []
        while True:
            step = next_on_chain(net, out_net)
            if len(step) != 1:
                yield f"chain {chain} breaks or forks after {len(flops)} flops at net {net.getName()}"
                flops = None
                break
            if step[0] == "out":
                break
            flop = step[0]
            if flop.getName() in seen:
                yield f"chain {chain} loops at {flop.getName()}"
                flops = None
                break
            seen.add(flop.getName())
            flops.append(flop.getName())
            net = flop.findITerm("QN").getNet()
        if not flops:
            continue
        lengths[chain] = len(flops)
        want = "axi_clk" if chain in TOP_AXI_CHAINS else "clk"
        strays = [name for name in flops if domain.get(name) != want]
        if strays:
            yield f"chain {chain} ({want}) holds {len(strays)} flops of another domain, e.g. {strays[:2]}"
        if flops[-1] in first_stages:
            yield f"chain {chain} ends on the synchronizer first stage {flops[-1]}"
    print(f"  top chains {lengths}, {len(domain)} scan flops")
    core = [lengths[chain] for chain in TOP_CORE_CHAINS if chain in lengths]
    if core and max(core) - min(core) > 1:
        yield f"core chains are unbalanced: {core}"
    missing = set(domain) - seen
    if missing:
        yield f"{len(missing)} scan flops on no chain, e.g. {sorted(missing)[:3]}"
    by_name = {inst.getName(): inst for inst in partitions(layout)}
    for group in range(4):
        inst = by_name.get(f"u_group{group}")
        if inst is None:
            yield f"no partition u_group{group}"
            continue
        for chain in range(PARTITION_CHAINS):
            port = group * PARTITION_CHAINS + chain
            for bus in ("scan_in", "scan_out"):
                bterm = block.findBTerm(f"{bus}[{port}]")
                pin = partition_pin_of(bterm.getNet()) if bterm is not None and bterm.getNet() is not None else None
                if pin is None or pin.getInst() != inst or pin.getMTerm().getName() != f"{bus}[{chain}]":
                    yield f"{bus}[{port}] does not reach u_group{group}/{bus}[{chain}]"


LEVEL_RULES = {
    "pdu_group": [utilization, macros, partition_pins, partition_pin_tracks, routing_layers, scan_chains],
    "dupion_pdu": [top_keepout, top_macros, top_partition_pin_tracks, top_channels, top_pin_sides, top_routing_layers,
                   top_utilization, top_scan_chains],
}
SETTINGS = {
    "pdu_group": "flow/pdu_group/settings.tcl",
    "dupion_pdu": "flow/dupion_pdu/settings.tcl",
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
        if rule in (scan_chains, top_scan_chains) and args.unstitched:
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
