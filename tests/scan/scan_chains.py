#!/usr/bin/env python3
"""Trace the scan chains of a netlist and write the shift testbench's includes."""

import argparse
import json
import re
import sys
from collections import defaultdict

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)"
SCAN_FLOP = re.compile(r"^SDF[HL]x")
FLOP = re.compile(r"^(SDF|DFF|ASYNC)")
LATCH = re.compile(r"^(DHL|DLL)x")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
TIE_LOW = re.compile(r"^TIELO")
RESET_PORTS = ("rst_n", "axi_rst_n")


class CheckError(Exception):
    pass


def net_key(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def split_top_level(text):
    items, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            items.append(text[start:index])
            start = index + 1
    items.append(text[start:])
    return [item.strip() for item in items if item.strip()]


def port_bits(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}

    def bit_directions(self):
        result = {}
        for name, (direction, width) in self.ports.items():
            for bit in port_bits(name, width):
                result[bit] = direction
        return result


def parse_netlist(path):
    """Flat structural Verilog as written by OpenROAD's write_verilog"""
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for body in re.split(r"\bendmodule\b", text):
        if not body.strip():
            continue
        header = re.search(r"\bmodule\s+(" + IDENTIFIER + r")\s*\(", body)
        if not header:
            raise CheckError(f"{path}: unparsed text outside a module: {body.strip()[:80]}")
        module = Module(net_key(header.group(1)))
        statements = body[header.end():].split(";")[1:]
        for statement in statements:
            statement = " ".join(statement.split())
            if not statement:
                continue
            declaration = re.match(r"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement)
            if declaration:
                kind, msb, lsb, names = declaration.groups()
                if kind == "wire":
                    continue
                width = (int(msb), int(lsb)) if msb is not None else None
                for name in names.split(","):
                    module.ports[net_key(name)] = (kind, width)
                continue
            instance = re.match(r"^(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)$", statement)
            if not instance:
                raise CheckError(f"{path}: unparsed statement in {module.name}: {statement[:120]}")
            cell, name, pins = instance.groups()
            connections = {}
            for pin in split_top_level(pins):
                match = re.match(r"^\.(\w+)\s*\((.*)\)$", pin)
                if not match:
                    raise CheckError(f"{path}: unparsed pin of {name}: {pin[:80]}")
                connections[match.group(1)] = match.group(2).strip()
            module.instances[net_key(name)] = (net_key(cell), connections)
        modules[module.name] = module
    return modules


def expression_bits(expression):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for item in split_top_level(expression[1:-1]):
            bits.extend(expression_bits(item))
        return bits
    if re.match(r"^\d+'[bh]", expression):
        return ["'" + expression]
    return [net_key(expression)]


def cell_outputs(model_files):
    """Output pins of every model, both port declaration styles"""
    outputs = {}
    for path in model_files:
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}")
        text = re.sub(r"//[^\n]*", "", text)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b(.*?)(?=;|\)\s*;|\binput\b|\binout\b|\boutput\b)", match.group(2), re.S):
                body = re.sub(r"\b(logic|wire|reg)\b|\[[^\]]*\]", " ", declaration.group(1))
                names.update(re.findall(r"[A-Za-z_]\w*", body))
            outputs[match.group(1)] = names
    return outputs


class Design:
    """One level's netlist with pin lists per net"""

    def __init__(self, module, outputs, partitions):
        self.module = module
        self.outputs = outputs
        self.partitions = partitions
        self.loads = defaultdict(list)
        self.driver = {}
        self.pins = {}
        for name, (cell, connections) in module.instances.items():
            pins = {}
            if cell in partitions:
                widths = partitions[cell]["ports"]
                directions = partitions[cell]["directions"]
                for pin, expression in connections.items():
                    bits = expression_bits(expression)
                    targets = port_bits(pin, widths.get(pin, (None, None))[1])
                    if len(bits) != len(targets):
                        raise CheckError(f"{name}.{pin}: {len(bits)} bits for {len(targets)}")
                    for target, bit in zip(targets, bits):
                        pins[target] = bit
                for pin, net in pins.items():
                    self.attach(name, pin, net, directions.get(pin) == "output")
            else:
                if cell not in outputs:
                    raise CheckError(f"no model for cell {cell} ({name})")
                for pin, expression in connections.items():
                    bits = expression_bits(expression)
                    is_output = pin in outputs[cell]
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                        self.attach(name, pin, bits[0], is_output)
                        continue
                    for index, bit in enumerate(bits):
                        target = f"{pin}[{len(bits) - 1 - index}]"
                        pins[target] = bit
                        self.attach(name, target, bit, is_output)
            self.pins[name] = pins
        self.port_directions = module.bit_directions()

    def attach(self, instance, pin, net, is_output):
        if is_output:
            self.driver[net] = (instance, pin)
        else:
            self.loads[net].append((instance, pin))

    def cell(self, instance):
        return self.module.instances[instance][0]

    def trace_back(self, net, through_clock_gates=False):
        """Port or driving pin behind buffers, inverters and optionally clock gates"""
        seen = set()
        while net not in seen:
            seen.add(net)
            if self.port_directions.get(net) == "input":
                return ("port", net)
            if net.startswith("'"):
                return ("constant", net)
            if net not in self.driver:
                return ("undriven", net)
            instance, pin = self.driver[net]
            cell = self.cell(instance)
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = self.pins[instance]["A"]
            elif through_clock_gates and CLOCK_GATE.match(cell):
                net = self.pins[instance]["CLK"]
            else:
                return ("cell", f"{instance}/{pin}")
        return ("loop", net)

    def scan_targets(self, net, parity=0, seen=None):
        """Scan inputs and scan_out ports reached through buffers and inverters"""
        seen = set() if seen is None else seen
        if net in seen:
            return []
        seen.add(net)
        found = []
        if self.port_directions.get(net) == "output" and net.startswith("scan_out["):
            found.append(("port", net, parity))
        for instance, pin in self.loads[net]:
            cell = self.cell(instance)
            if cell in self.partitions:
                if pin.startswith("scan_in["):
                    found.append(("partition", (instance, pin), parity))
            elif SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", instance, parity))
            elif LATCH.match(cell) and pin == "D":
                found.append(("latch", instance, parity))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                output = self.pins[instance].get("Y")
                if output is not None:
                    flip = 1 if INVERTER.match(cell) else 0
                    found.extend(self.scan_targets(output, parity ^ flip, seen))
        return found

    def clock_root(self, instance, pin):
        kind, where = self.trace_back(self.pins[instance][pin], through_clock_gates=True)
        return where if kind == "port" else f"{kind} {where}"

    def clock_leaf(self, instance, pin):
        net = self.pins[instance][pin]
        driver = self.driver.get(net)
        return driver[0] if driver else net


def trace_chains(design, chain_count, partition_chains):
    chains = []
    for chain in range(chain_count):
        try:
            chains.append(trace_chain(design, chain, partition_chains))
        except ChainBreak as error:
            error.partial["broken"] = str(error)
            chains.append(error.partial)
    return chains


class ChainBreak(CheckError):
    def __init__(self, message, partial):
        super().__init__(message)
        self.partial = partial


def chain_record(chain, length, parity, elements):
    first = elements[0] if elements else None
    last = elements[-1] if elements else None
    return {
        "chain": chain,
        "length": length,
        "parity": parity,
        "elements": elements,
        "first": (first["first"] if first["kind"] == "partition" else first["name"]) if first else None,
        "last": (last["last"] if last["kind"] == "partition" else last["name"]) if last else None,
        "broken": None,
    }


def trace_chain(design, chain, partition_chains):
    net = f"scan_in[{chain}]"
    if design.port_directions.get(net) != "input":
        raise CheckError(f"no input port {net}")
    elements = []
    length = 0
    parity = 0
    visited = set()
    while True:
        targets = design.scan_targets(net)
        if len(targets) != 1:
            where = ", ".join(f"{kind} {target}" for kind, target, _ in targets) or "nothing"
            raise ChainBreak(f"chain {chain} breaks or forks after {length} flops at net {net}: reaches {where}",
                             chain_record(chain, length, parity, elements))
        kind, target, inversions = targets[0]
        parity ^= inversions
        if kind == "port":
            if target != f"scan_out[{chain}]":
                raise ChainBreak(f"chain {chain} leaves at {target}",
                             chain_record(chain, length, parity, elements))
            break
        if kind == "partition":
            instance, pin = target
            if instance in visited:
                raise ChainBreak(f"chain {chain} loops at {instance}",
                             chain_record(chain, length, parity, elements))
            visited.add(instance)
            index = int(re.search(r"\[(\d+)\]", pin).group(1))
            segment = partition_chains[index]
            length += segment["length"]
            parity ^= segment["parity"]
            root = design.clock_root(instance, "clk")
            elements.append({"kind": "partition", "name": instance, "chain": index,
                             "length": segment["length"], "root": root,
                             "leaf": design.clock_leaf(instance, "clk"),
                             "first": segment["first"], "last": segment["last"]})
            net = design.pins[instance].get(f"scan_out[{index}]")
            if net is None:
                raise ChainBreak(f"{instance} scan_out[{index}] is unconnected",
                             chain_record(chain, length, parity, elements))
            continue
        if target in visited:
            raise ChainBreak(f"chain {chain} loops at {target}",
                             chain_record(chain, length, parity, elements))
        visited.add(target)
        element = {"kind": kind, "name": target, "cell": design.cell(target),
                   "root": design.clock_root(target, "CLK"),
                   "leaf": design.clock_leaf(target, "CLK")}
        elements.append(element)
        if kind == "flop":
            length += 1
            parity ^= 1
            net = design.pins[target].get("QN")
        else:
            net = design.pins[target].get("Q")
        if net is None:
            raise ChainBreak(f"chain {chain}: {target} has no output net",
                             chain_record(chain, length, parity, elements))
    return chain_record(chain, length, parity, elements)


# Spare flops of release 1.1 stay off the chains. A flop counts as one only
# when its name says so, every input is tied low by a tie cell and its
# output is open, so a working flop left off a chain still fails.
def is_spare_flop(design, name):
    if not name.startswith("spare_"):
        return False
    cell = design.cell(name)
    outputs = design.outputs[cell]
    if not {"D", "SI", "SE", "CLK"} <= set(design.pins[name]):
        return False
    for pin, net in design.pins[name].items():
        if pin in outputs:
            if design.loads.get(net) or design.port_directions.get(net) == "output":
                return False
            continue
        driver = design.driver.get(net)
        if driver is None or not TIE_LOW.match(design.cell(driver[0])):
            return False
    return True


def structure(design, chains, level):
    problems = []
    notes = []

    # flops off the chains
    on_chain = set()
    for chain in chains:
        for element in chain["elements"]:
            if element["kind"] != "partition":
                on_chain.add(element["name"])
        if chain["broken"]:
            problems.append(chain["broken"])
        elif chain["length"] == 0:
            problems.append(f"chain {chain['chain']} has no flops")
    flops = [name for name, (cell, _) in design.module.instances.items() if FLOP.match(cell)]
    spares = [name for name in flops if is_spare_flop(design, name)]
    if spares:
        notes.append(f"{len(spares)} spare flops, tied off and open, left off the chains")
    flops = [name for name in flops if name not in spares]
    off_chain = sorted(set(flops) - on_chain)
    for name in off_chain:
        problems.append(f"flop off the chains: {name} ({design.cell(name)})")

    # scan enable reach
    for name in flops:
        if not SCAN_FLOP.match(design.cell(name)):
            continue
        kind, where = design.trace_back(design.pins[name].get("SE", "'unconnected"))
        if (kind, where) != ("port", "scan_en"):
            problems.append(f"{name} SE comes from {kind} {where}, not scan_en")
    for name, (cell, _) in design.module.instances.items():
        if CLOCK_GATE.match(cell):
            kind, where = design.trace_back(design.pins[name].get("SE", "'unconnected"))
            if (kind, where) != ("port", "scan_en"):
                problems.append(f"clock gate {name} SE comes from {kind} {where}, not scan_en")

    # synchronizer first stages
    first_stages = []
    for name in flops:
        kind, where = design.trace_back(design.pins[name].get("D", "'unconnected"))
        if kind == "port" and where in RESET_PORTS:
            first_stages.append(name)
    for chain in chains:
        last = chain["elements"][-1] if chain["elements"] else None
        if last and last["kind"] != "partition" and last["name"] in first_stages:
            message = f"chain {chain['chain']} ends on {last['name']}, whose D is a reset port"
            if level == "top":
                problems.append(message)
            else:
                notes.append(message + " (a synchronous reset register of the partition, not a synchronizer)")

    # clock changes along each chain
    for chain in chains:
        roots = []
        leaves = 0
        previous = None
        for element in chain["elements"]:
            if previous is not None:
                if element["root"] != previous["root"]:
                    if previous["kind"] != "latch":
                        problems.append(f"chain {chain['chain']} changes clock from {previous['root']} to "
                                        f"{element['root']} at {element['name']} without a lockup latch")
                if element["leaf"] != previous["leaf"]:
                    leaves += 1
            if not roots or roots[-1] != element["root"]:
                roots.append(element["root"])
            previous = element
        chain["roots"] = roots
        chain["leaf_changes"] = leaves
        chain["lockups"] = sum(1 for element in chain["elements"] if element["kind"] == "latch")
        for root in roots:
            if root not in ("clk", "axi_clk"):
                problems.append(f"chain {chain['chain']} has a flop clocked from {root}")
    return problems, notes, first_stages, off_chain


def write_includes(design, chains, out_dir, stem, top_name):
    lengths = [chain["length"] for chain in chains]
    parities = [chain["parity"] for chain in chains]
    with open(f"{out_dir}/{stem}_chains.svh", "w") as file:
        file.write(f"localparam int CHAINS = {len(chains)};\n")
        file.write(f"localparam int LONGEST = {max(lengths)};\n")
        file.write("localparam bit [CHAINS-1:0] PARITY = {" + ", ".join(f"1'b{bit}" for bit in reversed(parities)) + "};\n")
        file.write("\nfunction automatic int chain_length(input int chain);\n  case (chain)\n")
        for chain, length in enumerate(lengths):
            file.write(f"    {chain}: return {length};\n")
        file.write("    default: return 0;\n  endcase\nendfunction\n")
    held = ("clk", "axi_clk", "scan_en", "scan_in", "scan_out")
    lines = []
    for name, (direction, _) in sorted(design.module.ports.items()):
        if name in held:
            continue
        if direction == "input":
            lines.append(f"    .{name}('0)")
        else:
            lines.append(f"    .{name}()")
    for name in held:
        if name in design.module.ports:
            lines.append(f"    .{name}({name})")
    with open(f"{out_dir}/{stem}_dut.svh", "w") as file:
        file.write(f"{top_name} dut (\n" + ",\n".join(lines) + "\n  );\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition-chains", type=int, default=8)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--stem", required=True)
    arguments = parser.parse_args()

    try:
        outputs = cell_outputs(arguments.models)
        partitions = {}
        partition_chains = None
        level = "group"
        if arguments.partition_netlist:
            level = "top"
            group_modules = parse_netlist(arguments.partition_netlist)
            if len(group_modules) != 1:
                raise CheckError(f"{arguments.partition_netlist}: expected one module")
            group = next(iter(group_modules.values()))
            group_design = Design(group, outputs, {})
            partition_chains = trace_chains(group_design, arguments.partition_chains, {})
            problems, _, _, _ = structure(group_design, partition_chains, "group")
            if problems:
                raise CheckError(f"partition netlist: {problems[0]} ({len(problems)} problems)")
            partitions[group.name] = {"ports": group.ports, "directions": group.bit_directions()}
            outputs[group.name] = {bit for bit, direction in group.bit_directions().items() if direction == "output"}

        modules = parse_netlist(arguments.netlist)
        if len(modules) != 1:
            raise CheckError(f"{arguments.netlist}: expected one module, found {sorted(modules)}")
        module = next(iter(modules.values()))
        design = Design(module, outputs, partitions)
        chains = trace_chains(design, arguments.chains, partition_chains)
        problems, notes, first_stages, off_chain = structure(design, chains, level)
    except CheckError as error:
        print(f"SCAN FAIL {error}")
        return 1

    # chain map
    with open(f"{arguments.out_dir}/{arguments.stem}_chains.txt", "w") as file:
        for chain in chains:
            file.write(f"chain {chain['chain']} length {chain['length']} parity {chain['parity']} "
                       f"clocks {' '.join(chain['roots'])} leaf_changes {chain['leaf_changes']} "
                       f"lockups {chain['lockups']}\n")
            for element in chain["elements"]:
                if element["kind"] == "partition":
                    file.write(f"  {element['name']} chain {element['chain']} ({element['length']} flops)\n")
                else:
                    file.write(f"  {element['name']} {element['cell']} {element['root']} {element['leaf']}\n")
    summary = {
        "level": level,
        "module": module.name,
        "flops": sum(1 for cell, _ in module.instances.values() if FLOP.match(cell)),
        "chains": [{key: chain[key] for key in ("chain", "length", "parity", "first", "last", "roots",
                                                 "leaf_changes", "lockups", "broken")} for chain in chains],
        "first_stages": first_stages,
        "off_chain": off_chain,
        "problems": problems,
        "notes": notes,
    }
    with open(f"{arguments.out_dir}/{arguments.stem}_chains.json", "w") as file:
        json.dump(summary, file, indent=1)
    write_includes(design, chains, arguments.out_dir, arguments.stem, module.name)

    # report
    own = sum(1 for chain in chains for element in chain["elements"] if element["kind"] != "partition")
    print(f"SCAN STRUCTURE {module.name}: {summary['flops']} flops of its own, {own} on chains, "
          f"{len(off_chain)} off the chains")
    for chain in chains:
        segments = [f"{element['name']}.{element['chain']}" for element in chain["elements"] if element["kind"] == "partition"]
        print(f"SCAN CHAIN {chain['chain']} length {chain['length']} parity {'inverting' if chain['parity'] else 'true'} "
              f"clocks {'>'.join(chain['roots'])} lockups {chain['lockups']} leaf_changes {chain['leaf_changes']} "
              f"last {chain['last']}" + (f" through {' '.join(segments)}" if segments else ""))
    label = "synchronizer first stage" if level == "top" else "reset register"
    for name in first_stages:
        print(f"SCAN NOTE {label} (D from a reset port): {name}")
    for note in notes:
        print(f"SCAN NOTE {note}")
    for problem in problems[:50]:
        print(f"SCAN FAIL {problem}")
    if len(problems) > 50:
        print(f"SCAN FAIL ... {len(problems) - 50} more problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
