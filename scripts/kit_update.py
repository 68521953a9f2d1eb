#!/usr/bin/env python3
# Kit update ECO: SLVT bans and raised M1-M7 wire capacitance, derived from the installed kit.
#
# Drive rule: combinational cells are grouped by Liberty logic (input pin set and the truth
# table of each output function). Within a group the drive label of the name orders the cells
# (xp33 < xp5 < xp67 < x1 < x1p5 < x2 ..., "p" being the decimal point) and every cell of the
# lowest label is banned, so equal labels (HB1xp67..HB4xp67) go together and a function with
# one drive loses it. max_capacitance is too coarse to order drives (NAND2x1p5 has half the
# limit of NAND2x1); the label is checked against the delay-over-load slope of the delay
# tables instead, and a group where the banned cells are not the weakest stops the run.
# Tie cells have the constant functions 1 and 0 and follow the rule; cells without an output
# pin are not logic and are only listed.

import argparse
import gzip
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

LIBERTY_KINDS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
CORNERS = ("SS", "TT", "FF")
SEQUENTIAL_GROUPS = ("ff", "latch", "ff_bank", "latch_bank", "statetable")
RULE_SECTIONS = ("RESOVER", "OVER", "UNDER", "DIAGUNDER", "OVERUNDER")

# DIST rows: spacing, coupling C, ground C, resistance; RESOVER rows hold spacings and resistance only
CAPACITANCE_COLUMNS = {"OVER": (1, 2), "UNDER": (1, 2), "DIAGUNDER": (1, 2), "OVERUNDER": (1, 2), "RESOVER": ()}


class KitError(Exception):
    pass


# Liberty reader

class Group:
    __slots__ = ("kind", "args", "attributes", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.args[0] if self.args else ""


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,\n]|[^\s{}();:,"]+')
LIBERTY_COMMENT = re.compile(r"/\*.*?\*/", re.S)
LIBERTY_CONTINUATION = re.compile(r"\\[ \t]*\r?\n")


def liberty_text(path):
    try:
        if path.suffix == ".gz":
            with gzip.open(path, "rt", encoding="utf-8") as stream:
                return stream.read()
        return path.read_text(encoding="utf-8")
    except (OSError, EOFError, UnicodeDecodeError, gzip.BadGzipFile) as error:
        raise KitError(f"{path}: cannot read Liberty: {error}") from None


def unquote(token):
    if len(token) >= 2 and token[0] == '"' and token[-1] == '"':
        return token[1:-1]
    return token


def read_liberty(path):
    text = liberty_text(path)
    text = LIBERTY_COMMENT.sub(lambda match: "\n" * match.group(0).count("\n"), text)
    if "/*" in text:
        raise KitError(f"{path}: unterminated comment")
    text = LIBERTY_CONTINUATION.sub(" ", text)
    tokens = LIBERTY_TOKEN.findall(text)
    count = len(tokens)
    position = 0

    def fail(message):
        line = 1 + tokens[:position].count("\n")
        raise KitError(f"{path}: line {line}: {message}")

    def take(newlines=False):
        nonlocal position
        while True:
            if position >= count:
                fail("unexpected end of file")
            token = tokens[position]
            position += 1
            if newlines or token != "\n":
                return token

    def skip_newlines():
        nonlocal position
        while position < count and tokens[position] == "\n":
            position += 1

    # A simple attribute ends at ';' or, without one, at the end of its line
    def statements(group, closed):
        nonlocal position
        while True:
            skip_newlines()
            if position >= count:
                if closed:
                    fail(f"group {group.kind} ({', '.join(group.args)}) is not closed")
                return
            token = take()
            if token == "}":
                if not closed:
                    fail("unbalanced '}'")
                return
            if token in "{}();:,":
                fail(f"unexpected '{token}'")
            separator = take()
            if separator == ":":
                value = []
                while True:
                    part = take(newlines=True)
                    if part == ";" or (part == "\n" and value):
                        break
                    if part == "\n":
                        continue
                    if part in "{}()":
                        fail(f"attribute {token} is not ended")
                    value.append(unquote(part))
                group.attributes[token] = " ".join(value)
            elif separator == "(":
                args = []
                while True:
                    part = take()
                    if part == ")":
                        break
                    if part == ",":
                        continue
                    if part in "{};:(":
                        fail(f"bad argument list of {token}")
                    args.append(unquote(part))
                skip_newlines()
                if position < count and tokens[position] == "{":
                    position += 1
                    child = Group(token, args)
                    statements(child, True)
                    group.groups.append(child)
                else:
                    if position < count and tokens[position] == ";":
                        position += 1
                    group.attributes.setdefault(token, args)
            else:
                fail(f"expected ':' or '(' after {token}")

    top = Group("file", [])
    statements(top, False)
    libraries = top.children("library")
    if len(libraries) != 1 or top.attributes:
        raise KitError(f"{path}: expected one library group, found {len(libraries)}")
    library = libraries[0]
    if not library.children("cell"):
        raise KitError(f"{path}: library {library.name()} has no cells")
    return library


# Liberty logic functions

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]\.]*|[01]|[!'*&+|^()])")


class Function:
    """Liberty function string as a truth table over the given input pins."""

    def __init__(self, text, inputs):
        self.text = text
        self.inputs = list(inputs)
        self.rows = 1 << len(self.inputs)
        self.full = (1 << self.rows) - 1
        self.tokens = self.tokenize(text)
        self.position = 0
        table = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"trailing '{self.tokens[self.position]}'")
        self.table = table

    def tokenize(self, text):
        tokens = []
        position = 0
        text = text.rstrip()
        while position < len(text):
            match = FUNCTION_TOKEN.match(text, position)
            if not match:
                raise ValueError(f"bad character at '{text[position:]}'")
            tokens.append(match.group(1))
            position = match.end()
        if not tokens:
            raise ValueError("empty function")
        return tokens

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def variable(self, name):
        if name not in self.inputs:
            raise ValueError(f"{name} is not an input pin")
        index = self.inputs.index(name)
        table = 0
        for row in range(self.rows):
            if row >> index & 1:
                table |= 1 << row
        return table

    # Precedence as in OpenSTA: OR below AND below XOR below NOT
    def parse_or(self):
        table = self.parse_and()
        while self.peek() in ("+", "|"):
            self.position += 1
            table |= self.parse_and()
        return table

    def parse_and(self):
        table = self.parse_xor()
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.position += 1
            elif token is None or token in ("+", "|", ")", "^", "'"):
                return table
            table &= self.parse_xor()

    def parse_xor(self):
        table = self.parse_not()
        while self.peek() == "^":
            self.position += 1
            table ^= self.parse_not()
        return table

    def parse_not(self):
        token = self.peek()
        if token is None:
            raise ValueError("function ends early")
        self.position += 1
        if token == "!":
            table = self.full ^ self.parse_not()
        elif token == "(":
            table = self.parse_or()
            if self.peek() != ")":
                raise ValueError("missing ')'")
            self.position += 1
        elif token == "0":
            table = 0
        elif token == "1":
            table = self.full
        elif token in ("*", "&", "+", "|", "^", ")", "'"):
            raise ValueError(f"unexpected '{token}'")
        else:
            table = self.variable(token)
        while self.peek() == "'":
            self.position += 1
            table ^= self.full
        return table


# Cells

DRIVE_LABEL = re.compile(r"x(\d*p\d+|\d+)[A-Za-z]*_")


def drive_label(name):
    labels = DRIVE_LABEL.findall(name)
    if not labels:
        return None
    label = labels[-1]
    whole, _, fraction = label.partition("p")
    return float(f"{whole or 0}.{fraction or 0}"), "x" + label


class Cell:
    def __init__(self, group, path):
        self.name = group.name()
        self.path = path
        self.inputs = []
        self.outputs = {}
        self.sequential = [kind for kind in SEQUENTIAL_GROUPS if group.children(kind)]
        if "clock_gating_integrated_cell" in group.attributes:
            self.sequential.append("clock gate")
        self.resistance = None
        slopes = []
        pins = list(group.children("pin"))
        for bus in group.children("bus") + group.children("bundle"):
            pins.extend(bus.children("pin"))
            if not bus.children("pin"):
                raise KitError(f"{path}: cell {self.name}: bus {bus.name()} without pin groups")
        for pin in pins:
            direction = pin.attributes.get("direction")
            for pin_name in pin.args:
                if direction == "input":
                    self.inputs.append(pin_name)
                elif direction in ("output", "inout"):
                    self.outputs[pin_name] = pin.attributes.get("function")
                elif direction != "internal":
                    raise KitError(f"{path}: cell {self.name}: pin {pin_name} has direction {direction}")
            if direction in ("output", "inout"):
                slopes.extend(delay_slopes(pin, path, self.name))
        self.inputs.sort()
        if slopes:
            self.resistance = sum(slopes) / len(slopes)
        self.drive = drive_label(self.name)

    def logic(self):
        """Group key: input pins and the sorted truth tables of the outputs."""
        tables = []
        for pin, text in sorted(self.outputs.items()):
            if text is None:
                raise KitError(f"{self.path}: combinational cell {self.name}: output {pin} has no function")
            try:
                tables.append(Function(text, self.inputs).table)
            except ValueError as error:
                raise KitError(f"{self.path}: cell {self.name}: function \"{text}\" of {pin}: {error}") from None
        return tuple(self.inputs), tuple(sorted(tables))

    def function_text(self):
        return ", ".join(f"{pin}={' '.join(text.split())}" for pin, text in sorted(self.outputs.items()))


def numbers(text, path, cell):
    try:
        return [float(value) for value in text.replace(",", " ").split()]
    except ValueError:
        raise KitError(f"{path}: cell {cell}: bad number list \"{text}\"") from None


def delay_slopes(pin, path, cell):
    """Delay per load at the middle input slew: the output's drive resistance."""
    slopes = []
    for timing in pin.children("timing"):
        if timing.attributes.get("timing_type", "combinational") != "combinational":
            continue
        for table in timing.children("cell_rise") + timing.children("cell_fall"):
            if "index_1" not in table.attributes or "index_2" not in table.attributes:
                continue
            loads = numbers(" ".join(table.attributes["index_2"]), path, cell)
            rows = [numbers(row, path, cell) for row in table.attributes.get("values", [])]
            if len(loads) < 2 or not rows or any(len(row) != len(loads) for row in rows):
                raise KitError(f"{path}: cell {cell}: malformed delay table on pin {pin.name()}")
            row = rows[len(rows) // 2]
            slopes.append((row[-1] - row[0]) / (loads[-1] - loads[0]))
    return slopes


def liberty_files(platform, corner):
    folder = platform / "lib" / "NLDM"
    files = []
    for kind in LIBERTY_KINDS:
        found = sorted(path for path in folder.glob(f"asap7sc7p5t_{kind}_SLVT_{corner}_nldm_*.lib*")
                       if not path.name.endswith("_FAKE.lib") and re.search(r"\.lib(\.gz)?$", path.name))
        if len(found) != 1:
            raise KitError(f"{folder}: expected one SLVT {kind} {corner} Liberty file, found {len(found)}")
        files.extend(found)
    return files


def read_cells(files):
    cells = {}
    for path in files:
        library = read_liberty(path)
        for group in library.children("cell"):
            cell = Cell(group, path)
            if cell.name in cells:
                raise KitError(f"{path}: cell {cell.name} also in {cells[cell.name].path}")
            cells[cell.name] = cell
    return cells


# Banned cells

class Ban:
    def __init__(self, cell, reason, function=""):
        self.cell = cell
        self.reason = reason
        self.function = function

    def text(self):
        if self.reason == "sequential":
            return f"sequential ({self.function})"
        return f"smallest drive of {self.function}"


def banned_cells(cells):
    bans = {}
    exempt = []
    groups = defaultdict(list)
    for cell in cells.values():
        if cell.sequential:
            bans[cell.name] = Ban(cell.name, "sequential", ", ".join(cell.sequential))
        elif not cell.outputs:
            exempt.append(cell.name)
        else:
            if cell.drive is None:
                raise KitError(f"{cell.path}: cell {cell.name} has no drive label in its name")
            groups[cell.logic()].append(cell)

    for members in groups.values():
        smallest = min(cell.drive[0] for cell in members)
        weakest = [cell for cell in members if cell.drive[0] == smallest]
        others = [cell for cell in members if cell.drive[0] != smallest]
        function = weakest[0].function_text()
        for cell in weakest:
            bans[cell.name] = Ban(cell.name, "drive", function)

        # Cross-check of the name label against the delay tables
        banned_resistance = [cell.resistance for cell in weakest if cell.resistance is not None]
        other_resistance = [cell.resistance for cell in others if cell.resistance is not None]
        if banned_resistance and other_resistance and min(banned_resistance) <= max(other_resistance):
            raise KitError(f"drive label and delay tables disagree for {function}: "
                           + ", ".join(f"{cell.name} {cell.resistance:.3g}" for cell in members))
    return bans, groups, sorted(exempt)


def few(names, shown=6):
    names = sorted(names)
    if len(names) <= shown:
        return " ".join(names) or "none"
    return " ".join(names[:shown]) + f" and {len(names) - shown} more"


def corner_bans(platform):
    results = {}
    for corner in CORNERS:
        files = liberty_files(platform, corner)
        cells = read_cells(files)
        results[corner] = (cells,) + banned_cells(cells)
    reference = CORNERS[0]
    for corner in CORNERS[1:]:
        for what, index in (("cell list", 0), ("banned set", 1)):
            here = set(results[corner][index])
            there = set(results[reference][index])
            if here != there:
                raise KitError(f"SLVT {corner} and {reference} give different {what}: "
                               f"only in {corner}: {few(here - there)}; only in {reference}: {few(there - here)}")
    return results[reference][1:]


def write_bans(out, bans, groups, exempt):
    header = "# Generated by scripts/kit_update.py from the SLVT Liberty of the kit; do not edit\n"
    names = sorted(bans)
    with open(out / "dont_use.tcl", "w") as stream:
        stream.write(header)
        stream.write(f"# {len(names)} cells: smallest drive of each SLVT logic function, and SLVT sequential cells\n")
        stream.write("set_dont_use {\n")
        for name in names:
            stream.write(f"  {name}\n")
        stream.write("}\n")

    width = max(len(name) for name in names)
    with open(out / "banned_cells.txt", "w") as stream:
        stream.write(header)
        for name in names:
            stream.write(f"{name:<{width}}  {bans[name].text()}\n")

    drive = sorted(name for name in names if bans[name].reason == "drive")
    sequential = sorted(name for name in names if bans[name].reason == "sequential")
    single = sum(1 for members in groups.values() if len({cell.drive[0] for cell in members}) == 1)
    print(f"Smallest drive: {len(drive)} cells of {len(groups)} logic functions ({single} with one drive only)")
    for name in drive:
        print(f"  {name:<{width}}  {bans[name].function}")
    print(f"Sequential: {len(sequential)} cells")
    for name in sequential:
        print(f"  {name:<{width}}  {bans[name].function}")
    if exempt:
        print(f"Not banned, no output pin: {' '.join(exempt)}")
    print(f"Banned: {len(names)} cells")


# Estimation RC

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
RC_OPTIONS = {
    "set_layer_rc": {"-layer": "name", "-via": "name", "-resistance": "number", "-capacitance": "number",
                     "-corner": "name"},
    "set_wire_rc": {"-signal": None, "-clock": None, "-layer": "name", "-layers": "name", "-h_resistance": "number",
                    "-h_capacitance": "number", "-v_resistance": "number", "-v_capacitance": "number",
                    "-resistance": "number", "-capacitance": "number", "-corner": "name"},
}


def rc_command(text):
    """Command and options of a set_layer_rc or set_wire_rc line, or None."""
    words = text.split()
    options = RC_OPTIONS.get(words[0])
    if options is None or re.search(r"[$\[\]{};\\\"]", text):
        return None
    values = {}
    position = 1
    while position < len(words):
        option = words[position]
        if option not in options or option in values:
            return None
        kind = options[option]
        if kind is None:
            values[option] = True
            position += 1
            continue
        if position + 1 >= len(words):
            return None
        value = words[position + 1]
        if kind == "number" and not re.fullmatch(NUMBER, value):
            return None
        values[option] = value
        position += 2
    return words[0], values


def scaled_option(line, option, scale):
    pattern = re.compile(rf"(\s{option}\s+)({NUMBER})(?=\s|$)")
    line, count = pattern.subn(lambda match: f"{match.group(1)}{float(match.group(2)) * scale:.6E}", line)
    assert count == 1
    return line


def raise_set_rc(path, layers, scale, lef_layers):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise KitError(f"{path}: {error}") from None
    found = set()
    layer_lines = []
    wire_lines = []
    output = [f"# Generated by scripts/kit_update.py: {path.name} of the kit with "
              f"{','.join(layers)} capacitance x{scale:g}"]
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            output.append(line)
            continue
        parsed = rc_command(text)
        if parsed is None:
            raise KitError(f"{path}:{number}: cannot parse \"{text}\"")
        command, options = parsed
        if command == "set_layer_rc":
            if ("-layer" in options) == ("-via" in options) or "-resistance" not in options:
                raise KitError(f"{path}:{number}: cannot parse \"{text}\"")
            layer = options.get("-layer") or options.get("-via")
            if layer not in lef_layers:
                raise KitError(f"{path}:{number}: {layer} is not a layer of the tech LEF")
            if "-layer" in options:
                if "-capacitance" not in options:
                    raise KitError(f"{path}:{number}: layer {layer} has no -capacitance")
                layer_lines.append(layer)
                if layer in layers:
                    found.add(layer)
                    line = scaled_option(line, "-capacitance", scale)
        else:
            keys = set(options) - {"-corner"}
            if len(keys & {"-signal", "-clock"}) != 1 or keys - {"-signal", "-clock", "-resistance", "-capacitance"}:
                raise KitError(f"{path}:{number}: only set_wire_rc -signal|-clock -resistance -capacitance "
                               f"is understood: \"{text}\"")
            if "-capacitance" in options:
                wire_lines.append(len(output))
        output.append(line)

    missing = [layer for layer in layers if layer not in found]
    if missing:
        raise KitError(f"{path}: no set_layer_rc for {', '.join(missing)}")
    if len(set(layer_lines)) != len(layer_lines):
        raise KitError(f"{path}: a layer is set twice")

    # set_wire_rc is the average of every layer of the file
    if wire_lines and set(layer_lines) != set(layers):
        raise KitError(f"{path}: set_wire_rc averages {', '.join(layer_lines)}; "
                       f"it cannot be scaled for {', '.join(layers)} alone")
    for index in wire_lines:
        output[index] = scaled_option(output[index], "-capacitance", scale)
    return "\n".join(output) + "\n"


# Extraction rules

def routing_layers(lef, kinds=("ROUTING",)):
    """Layers of the tech LEF in order, with their default width."""
    try:
        lines = lef.read_text().splitlines()
    except OSError as error:
        raise KitError(f"{lef}: {error}") from None
    layers = []
    current = None
    for line in lines:
        text = line.split("#")[0].strip()
        start = re.match(r"^LAYER\s+(\S+)$", text)
        if start and current is None:
            current = {"name": start.group(1), "type": None, "width": None}
            continue
        if current is None:
            continue
        if text == f"END {current['name']}":
            if current["type"] in kinds:
                if current["width"] is None and current["type"] == "ROUTING":
                    raise KitError(f"{lef}: routing layer {current['name']} has no WIDTH")
                layers.append((current["name"], current["width"]))
            current = None
            continue
        kind = re.match(r"^TYPE\s+(\S+)\s*;$", text)
        if kind:
            current["type"] = kind.group(1)
        width = re.match(rf"^WIDTH\s+({NUMBER})\s*;$", text)
        if width and current["width"] is None:
            current["width"] = float(width.group(1))
    if not layers:
        raise KitError(f"{lef}: no routing layers")
    return layers


RULE_HEADER = [re.compile(pattern) for pattern in (
    r"^Extraction Rules for OpenRCX$", r"^DIAGMODEL (ON|OFF)$", r"^LayerCount \d+$",
    rf"^DensityRate( +{NUMBER})+$", r"^DensityModel \d+$", r"^END DensityModel \d+$")]
RULE_SECTION = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)$")
RULE_WIDTHS = re.compile(r"^WIDTH Table (\d+) entries:(.*)$")
RULE_PATTERN = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER) (\d+)$")
RULE_OVER_UNDER = re.compile(r"^Metal (\d+) OVER (\d+) UNDER (\d+)$")
RULE_DIST = re.compile(rf"^DIST count (\d+) width ({NUMBER})(?: diag_width {NUMBER} diag_dist {NUMBER})?$")
RULE_ROW = re.compile(rf"^({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})$")


def raise_rules(path, lef, layers, scale):
    routing = routing_layers(lef)
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise KitError(f"{path}: {error}") from None

    def fail(number, message):
        raise KitError(f"{path}:{number}: {message}")

    output = []
    rows = defaultdict(int)
    scaled = defaultdict(int)
    values = defaultdict(int)
    seen = set()
    section = None
    pattern = None
    dist = None
    layer_count = None
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if dist is not None:
            if text == "END DIST":
                if dist["left"] != 0:
                    fail(number, f"DIST count {dist['count']} but {dist['count'] - dist['left']} rows")
                dist = None
                output.append(line)
                continue
            row = RULE_ROW.match(text)
            if not row or dist["left"] == 0:
                fail(number, f"bad DIST row \"{text}\"")
            dist["left"] -= 1
            name, kind = section["layer"], section["kind"]
            columns = CAPACITANCE_COLUMNS[kind] if name in layers else ()
            fields = list(row.groups())
            changed = 0
            for column in columns:
                value = float(fields[column])
                if value != 0.0:
                    fields[column] = f"{value * scale:.8g}"
                    changed += 1
            rows[name, kind] += 1
            if changed:
                scaled[name, kind] += 1
                values[name, kind] += changed
                line = " ".join(fields)
            output.append(line)
            continue

        output.append(line)
        if not text:
            continue
        if any(header.match(text) for header in RULE_HEADER):
            if text.startswith("LayerCount"):
                layer_count = int(text.split()[1])
                if layer_count != len(routing):
                    fail(number, f"LayerCount {layer_count} but {lef.name} has {len(routing)} routing layers")
            continue
        match = RULE_SECTION.match(text)
        if match:
            metal = int(match.group(1))
            if layer_count is None or not 1 <= metal <= layer_count:
                fail(number, f"Metal {metal} outside LayerCount {layer_count}")
            name, width = routing[metal - 1]
            section = {"metal": metal, "kind": match.group(2), "layer": name, "width": width, "widths": None}
            pattern = None
            seen.add(name)
            continue
        match = RULE_WIDTHS.match(text)
        if match and section is not None and section["widths"] is None:
            widths = match.group(2).split()
            if len(widths) != int(match.group(1)):
                fail(number, "WIDTH Table count does not match its entries")
            section["widths"] = widths
            continue
        match = RULE_PATTERN.match(text) or RULE_OVER_UNDER.match(text)
        if match and section is not None:
            metal = int(match.group(1))
            kind = "OVERUNDER" if match.re is RULE_OVER_UNDER else match.group(2)
            if metal != section["metal"] or kind != section["kind"]:
                fail(number, f"\"{text}\" inside section Metal {section['metal']} {section['kind']}")
            pattern = text
            continue
        match = RULE_DIST.match(text)
        if match and pattern is not None:
            width = float(match.group(2))
            if abs(width - section["width"]) > 1e-6:
                fail(number, f"width {width:g} of Metal {section['metal']} is not the {section['layer']} "
                             f"width {section['width']:g} of {lef.name}")
            dist = {"count": int(match.group(1)), "left": int(match.group(1))}
            continue
        fail(number, f"cannot parse \"{text}\"")
    if dist is not None:
        fail(len(lines), "file ends inside a DIST table")
    if layer_count is None:
        raise KitError(f"{path}: no LayerCount")
    missing = [layer for layer in layers if layer not in seen]
    if missing:
        raise KitError(f"{path}: no rules for {', '.join(missing)}")

    summary = [f"# Generated by scripts/kit_update.py: capacitance columns of {path.name} x{scale:g} "
               f"where the conductor is {','.join(layers)}",
               "# DIST rows of each section, rows scaled, and non-zero coupling and total capacitances scaled",
               f"{'layer':<6} {'section':<10} {'rows':>6} {'scaled':>7} {'values':>7}"]
    for name, _ in routing:
        for kind in RULE_SECTIONS:
            if (name, kind) in rows:
                summary.append(f"{name:<6} {kind:<10} {rows[name, kind]:>6} {scaled[name, kind]:>7} "
                               f"{values[name, kind]:>7}")
    summary.append(f"{'total':<17} {sum(rows.values()):>6} {sum(scaled.values()):>7} {sum(values.values()):>7}")
    return "\n".join(output) + "\n", "\n".join(summary) + "\n"


# Main

def parse_arguments():
    parser = argparse.ArgumentParser(description="Kit update ECO: SLVT bans and raised M1-M7 capacitance.")
    flow_home = os.environ.get("FLOW_HOME")
    parser.add_argument("--platform", type=Path,
                        default=Path(flow_home) / "platforms" / "asap7" if flow_home else None)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--scale", type=float, default=1.10)
    parser.add_argument("--layers", default="M1,M2,M3,M4,M5,M6,M7")
    parser.add_argument("--tech-lef", type=Path, help="default: lef/asap7_tech_1x_201209.lef of the platform")
    arguments = parser.parse_args()
    if arguments.platform is None:
        parser.error("--platform is needed when FLOW_HOME is not set")
    if not arguments.scale > 0:
        parser.error("--scale must be positive")
    arguments.layers = [layer for layer in arguments.layers.split(",") if layer]
    if not arguments.layers:
        parser.error("--layers is empty")
    if arguments.tech_lef is None:
        arguments.tech_lef = arguments.platform / "lef" / "asap7_tech_1x_201209.lef"
    return arguments


def main():
    arguments = parse_arguments()
    platform = arguments.platform
    # build/ is a link out of the work tree here and a plain folder in a fresh clone
    work_tree = Path(__file__).resolve().parent.parent
    out = arguments.out.resolve()
    if (out == work_tree or work_tree in out.parents) and out.relative_to(work_tree).parts[0] != "build":
        raise KitError(f"--out {arguments.out} is in the work tree outside build/")

    routing = [name for name, _ in routing_layers(arguments.tech_lef)]
    unknown = [layer for layer in arguments.layers if layer not in routing]
    if unknown:
        raise KitError(f"--layers {', '.join(unknown)}: not a routing layer of {arguments.tech_lef.name} "
                       f"({', '.join(routing)})")
    lef_layers = {name for name, _ in routing_layers(arguments.tech_lef, ("ROUTING", "CUT"))}
    set_rc = raise_set_rc(platform / "setRC.tcl", arguments.layers, arguments.scale, lef_layers)
    rules, summary = raise_rules(platform / "rcx_patterns.rules", arguments.tech_lef,
                                 arguments.layers, arguments.scale)
    bans, groups, exempt = corner_bans(platform)

    out.mkdir(parents=True, exist_ok=True)
    write_bans(out, bans, groups, exempt)
    (out / "setRC.tcl").write_text(set_rc)
    (out / "rcx_patterns.rules").write_text(rules)
    (out / "rcx_scaling.txt").write_text(summary)
    print(f"Wrote {out}: dont_use.tcl banned_cells.txt setRC.tcl rcx_patterns.rules rcx_scaling.txt")


if __name__ == "__main__":
    try:
        main()
    except KitError as error:
        print(f"kit_update: error: {error}", file=sys.stderr)
        sys.exit(1)
