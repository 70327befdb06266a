#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
BENCH_DIR = PROJECT / "tb/scan"
CASE_DIR = PROJECT / "tests/cases"

SLICE = "rpb_slice"
TOP = "adularia_rpb"
# The slice is delivered after its timing ECO, the top from its base flow.
VARIANT = {SLICE: "eco", TOP: "base"}

# CELL MODELS
# Behavioural models come from the typical Liberty files of every Vt. The clock gate has only a
# state table there, so it has a model of its own in tb/scan.
CELL_FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
CELL_VTS = ("RVT", "LVT", "SLVT")
CLOCK_GATE_MODEL = BENCH_DIR / "ICGx1_ASAP7_75t_R.v"

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICG")

# BENCH CONNECTIONS
# Every other input is left open. It reads as unknown in the simulation, so a chain that depends
# on functional logic shows up as a failure.
CLOCK_PORTS = ("clk", "reg_clk")
HELD_PORTS = {"rst_n": "1'b1", "reg_rst_n": "1'b1", "scan_en": "1'b1", "scan_mode": "1'b1"}

# Cycles after the longest chain is loaded. Every flop is read in each of them, and each scan_out
# is compared in at least as many, so a wrong length or order passes by chance with odds of 2^-64.
SNAPSHOTS = 64


class ScanError(Exception):
    pass


def canonical(name):
    return re.sub(r"\\(.)", r"\1", name)


def escaped(name):
    return "\\" + name + " "


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# CHAIN FILES
class Chain:
    def __init__(self, index, clock, flops):
        self.index = index
        self.clock = clock
        self.flops = flops


def read_chains(path):
    if not path.is_file():
        raise ScanError(f"missing chain file {path}")
    chains = {}
    current = None
    declared = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        header = re.fullmatch(r"chain (\d+) (\S+) (\d+)", line.strip())
        if header:
            if current is not None and len(current.flops) != declared:
                raise ScanError(f"{path}: chain {current.index} declares {declared} flops and lists {len(current.flops)}")
            index = int(header.group(1))
            if index in chains:
                raise ScanError(f"{path}:{number}: chain {index} appears twice")
            current = Chain(index, header.group(2), [])
            declared = int(header.group(3))
            chains[index] = current
        elif line.startswith(" ") and current is not None and len(line.split()) == 1:
            current.flops.append(canonical(line.strip()))
        else:
            raise ScanError(f"{path}:{number}: unreadable line '{line.strip()}'")
    if current is not None and len(current.flops) != declared:
        raise ScanError(f"{path}: chain {current.index} declares {declared} flops and lists {len(current.flops)}")
    if not chains:
        raise ScanError(f"{path}: no chain")
    listed = defaultdict(list)
    for chain in chains.values():
        for flop in chain.flops:
            listed[flop].append(chain.index)
    for flop, indices in listed.items():
        if len(indices) > 1:
            raise ScanError(f"{path}: {flop} is listed {len(indices)} times (chains {indices})")
    return chains


# GATE NETLISTS
# A bit is (net, index), with index None for a scalar net, or ("", value) for a constant.
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Tokens:
    def __init__(self, path):
        text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.path = path
        self.items = []
        for match in TOKEN.finditer(text):
            escaped_name, name, constant, number, symbol = match.groups()
            if escaped_name is not None:
                self.items.append(("name", escaped_name))
            elif name is not None:
                self.items.append(("word", name))
            elif constant is not None:
                self.items.append(("constant", constant))
            elif number is not None:
                self.items.append(("number", number))
            else:
                self.items.append(("symbol", symbol))
        self.position = 0

    def done(self):
        return self.position >= len(self.items)

    def peek(self):
        if self.done():
            return ("end", "")
        return self.items[self.position]

    def take(self):
        item = self.peek()
        if item[0] == "end":
            raise ScanError(f"{self.path}: unexpected end of file")
        self.position += 1
        return item

    def expect(self, symbol):
        kind, value = self.take()
        if value != symbol:
            raise ScanError(f"{self.path}: expected '{symbol}', found '{value}'")

    def name(self):
        kind, value = self.take()
        if kind not in ("name", "word"):
            raise ScanError(f"{self.path}: expected a name, found '{value}'")
        return value

    def number(self):
        kind, value = self.take()
        if kind != "number":
            raise ScanError(f"{self.path}: expected a number, found '{value}'")
        return int(value)


class Instance:
    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []


def bus_bits(name, msb, lsb):
    if msb is None:
        return [(name, None)]
    step = -1 if msb >= lsb else 1
    return [(name, index) for index in range(msb, lsb + step, step)]


def constant_bits(path, text):
    width, value = text.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise ScanError(f"{path}: unknown constant {text}")
    size = int(width) if width else 32
    return [("", bit) for bit in format(int(digits, base), f"0{size}b")[-size:]]


def parse_expression(tokens, module):
    kind, value = tokens.peek()
    if value == ")":
        return []
    tokens.take()
    if value == "{":
        bits = []
        while True:
            bits.extend(parse_expression(tokens, module))
            kind, value = tokens.take()
            if value == "}":
                return bits
            if value != ",":
                raise ScanError(f"{tokens.path}: expected ',' or '}}' in {module.name}, found '{value}'")
    if kind == "constant":
        return constant_bits(tokens.path, value)
    if kind not in ("name", "word"):
        raise ScanError(f"{tokens.path}: unexpected '{value}' in {module.name}")
    if tokens.peek()[1] == "[":
        tokens.take()
        msb = tokens.number()
        lsb = msb
        if tokens.peek()[1] == ":":
            tokens.take()
            lsb = tokens.number()
        tokens.expect("]")
        return bus_bits(value, msb, lsb)
    msb, lsb = module.ranges.get(value, (None, None))
    return bus_bits(value, msb, lsb)


def parse_module(tokens):
    module = Module(tokens.name())
    tokens.expect("(")
    while tokens.peek()[1] != ")":
        tokens.name()
        if tokens.peek()[1] == ",":
            tokens.take()
    tokens.expect(")")
    tokens.expect(";")
    while True:
        kind, value = tokens.take()
        if value == "endmodule":
            return module
        if value in ("input", "output", "inout", "wire"):
            msb = lsb = None
            if tokens.peek()[1] == "[":
                tokens.take()
                msb = tokens.number()
                tokens.expect(":")
                lsb = tokens.number()
                tokens.expect("]")
            names = [tokens.name()]
            while tokens.peek()[1] == ",":
                tokens.take()
                names.append(tokens.name())
            tokens.expect(";")
            for name in names:
                module.ranges[name] = (msb, lsb)
                if value != "wire":
                    module.ports[name] = (value, msb, lsb)
        elif value == "assign":
            target = parse_expression(tokens, module)
            tokens.expect("=")
            source = parse_expression(tokens, module)
            tokens.expect(";")
            if len(target) != len(source):
                raise ScanError(f"{tokens.path}: assign of {len(source)} bits to {len(target)} in {module.name}")
            module.assigns.extend(zip(target, source))
        elif kind in ("name", "word"):
            instance_name = tokens.name()
            tokens.expect("(")
            pins = {}
            while tokens.peek()[1] != ")":
                tokens.expect(".")
                pin = tokens.name()
                tokens.expect("(")
                pins[pin] = parse_expression(tokens, module)
                tokens.expect(")")
                if tokens.peek()[1] == ",":
                    tokens.take()
            tokens.expect(")")
            tokens.expect(";")
            if instance_name in module.instances:
                raise ScanError(f"{tokens.path}: instance {instance_name} appears twice in {module.name}")
            module.instances[instance_name] = Instance(instance_name, value, pins)
        else:
            raise ScanError(f"{tokens.path}: unexpected '{value}' in {module.name}")


def read_netlist(path, top):
    if not path.is_file():
        raise ScanError(f"missing netlist {path}")
    tokens = Tokens(path)
    modules = {}
    while not tokens.done():
        if tokens.take()[1] != "module":
            raise ScanError(f"{path}: expected a module")
        module = parse_module(tokens)
        modules[module.name] = module
    if top not in modules:
        raise ScanError(f"{path} holds no module {top}")
    return modules


# MODEL PORTS
MODEL = re.compile(r"^\s*module\s+(\S+?)\s*[(;#](.*?)^\s*endmodule", re.S | re.M)
PORT = re.compile(r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([A-Za-z_]\w*)")


def model_ports(path):
    ports = {}
    for match in MODEL.finditer(path.read_text()):
        pins = {}
        for direction, msb, lsb, pin in PORT.findall(match.group(2)):
            pins[pin] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
        ports[match.group(1)] = pins
    return ports


def build_models(work, cells):
    liberty = []
    for family in CELL_FAMILIES:
        for vt in CELL_VTS:
            found = sorted(LIBERTY_DIR.glob(f"asap7sc7p5t_{family}_{vt}_TT_nldm_*.lib*"))
            if not found:
                raise ScanError(f"no Liberty file for {family} {vt} in {LIBERTY_DIR}")
            liberty.append(found[-1])
    if not CLOCK_GATE_MODEL.is_file():
        raise ScanError(f"missing model {CLOCK_GATE_MODEL}")

    # SRAM macros are black boxes. Their outputs float, and reach only functional logic.
    macros = []
    for cell in sorted(cells):
        path = LIBERTY_DIR / f"{cell}.lib"
        if path.is_file():
            macros.append(path)

    script = [f"read_liberty -ignore_miss_func {path}" for path in liberty]
    script += [f"read_liberty -lib {path}" for path in macros]
    script += [f"write_verilog -noattr {work / 'cells.v'}"]
    script += [f"write_verilog -noattr -blackboxes {work / 'macros.v'}"]
    (work / "models.ys").write_text("\n".join(script) + "\n")
    run_tool(["yosys", "-q", "-l", str(work / "models.log"), str(work / "models.ys")], work / "models.out", 600)
    return [work / "cells.v", work / "macros.v", CLOCK_GATE_MODEL]


# iverilog runs its compiler as a child, so a tool that times out is stopped with its whole group.
def run_tool(command, log, timeout):
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise ScanError(f"{command[0]} timed out after {timeout} s, see {log}")
    if status != 0:
        tail = log.read_text().splitlines()[-5:]
        raise ScanError(f"{command[0]} failed (exit {status}), see {log}: " + " | ".join(tail))


# CONNECTIVITY
class Links:
    def __init__(self, module, ports):
        self.module = module
        self.drivers = {}
        self.sinks = defaultdict(list)
        for name, (direction, msb, lsb) in module.ports.items():
            if direction == "input":
                for bit in bus_bits(name, msb, lsb):
                    self.drivers[bit] = ("port", bit)
        for instance in module.instances.values():
            pins = ports[instance.cell]
            for pin, bits in instance.pins.items():
                if pin not in pins:
                    raise ScanError(f"{module.name}: {instance.name} connects pin {pin}, which {instance.cell} does not have")
                direction, msb, lsb = pins[pin]
                indices = [index for _, index in bus_bits(pin, msb, lsb)]
                if bits and len(bits) != len(indices):
                    raise ScanError(f"{module.name}: pin {pin} of {instance.name} has {len(bits)} bits, not {len(indices)}")
                for bit in bits:
                    if bit[0] == "":
                        continue
                    if direction == "output":
                        self.drivers[bit] = ("pin", instance, pin)
                    else:
                        self.sinks[bit].append(("pin", instance, pin))
        for target, source in module.assigns:
            self.drivers[target] = ("assign", source)
            if source[0] != "":
                self.sinks[source].append(("assign", target))

    def pin_bit(self, instance, pin, index, ports):
        direction, msb, lsb = ports[instance.cell][pin]
        bits = instance.pins.get(pin, [])
        indices = [position for _, position in bus_bits(pin, msb, lsb)]
        if not bits or index not in indices:
            return None
        return bits[indices.index(index)]

    def source(self, bit):
        parity = 0
        seen = set()
        while bit not in seen:
            seen.add(bit)
            if bit[0] == "":
                return f"constant {bit[1]}", parity
            driver = self.drivers.get(bit)
            if driver is None:
                return f"undriven net {bit_name(bit)}", parity
            if driver[0] == "port":
                return bit_name(bit), parity
            if driver[0] == "assign":
                bit = driver[1]
                continue
            _, instance, pin = driver
            if BUFFER.match(instance.cell) and pin == "Y":
                follow = "A"
            elif INVERTER.match(instance.cell) and pin == "Y":
                follow = "A"
                parity ^= 1
            elif CLOCK_GATE.match(instance.cell) and pin == "GCLK":
                follow = "CLK"
            else:
                return f"pin {pin} of {instance.name} ({instance.cell})", parity
            bits = instance.pins.get(follow, [])
            if not bits:
                return f"open pin {follow} of {instance.name}", parity
            bit = bits[0]
        return f"a loop at {bit_name(bit)}", parity

    def pin_source(self, instance, pin):
        bits = instance.pins.get(pin, [])
        if not bits:
            return f"open pin {pin} of {instance.name}", 0
        return self.source(bits[0])

    def output_ports(self, bit):
        reached = []
        pending = [(bit, 0)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            port = self.module.ports.get(current[0])
            if port and port[0] == "output":
                reached.append((bit_name(current), parity))
            for sink in self.sinks.get(current, []):
                if sink[0] == "assign":
                    pending.append((sink[1], parity))
                    continue
                _, instance, pin = sink
                if pin == "A" and (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)):
                    for output in instance.pins.get("Y", []):
                        pending.append((output, parity ^ (1 if INVERTER.match(instance.cell) else 0)))
        return reached


    # Every pin that a bit reaches through buffers, inverters and assignments, other than those
    # cells' own inputs; None stands for a loop. An output port is no reader.
    def readers(self, bit):
        found = []
        pending = [bit]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                found.append(None)
                continue
            seen.add(current)
            for sink in self.sinks.get(current, []):
                if sink[0] == "assign":
                    pending.append(sink[1])
                    continue
                _, instance, pin = sink
                if pin == "A" and (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)):
                    pending.extend(instance.pins.get("Y", []))
                    continue
                found.append((instance, pin))
        return found


def bit_name(bit):
    return bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"


# STRUCTURE
# What the simulation cannot tell apart: every scan flop listed, clocks and enables from the
# right ports, and the clock gates open in shift.
def check_module(module, links, chains, failures):
    listed = {}
    for chain in chains.values():
        for flop in chain.flops:
            listed[flop] = chain
    for instance in module.instances.values():
        if SCAN_FLOP.match(instance.cell) and instance.name not in listed:
            failures.append(f"{module.name}: scan flop {instance.name} is on no chain")

    chain_faults = defaultdict(list)
    for chain in chains.values():
        for flop in chain.flops:
            instance = module.instances.get(flop)
            if instance is None:
                chain_faults[chain.index].append(f"{flop} is not in the netlist")
                continue
            if not SCAN_FLOP.match(instance.cell):
                chain_faults[chain.index].append(f"{flop} is a {instance.cell}, not a scan flop")
                continue
            clock, parity = links.pin_source(instance, "CLK")
            if clock != chain.clock or parity:
                chain_faults[chain.index].append(f"{flop} is clocked from {clock}{' inverted' if parity else ''}, not {chain.clock}")
            enable, parity = links.pin_source(instance, "SE")
            if enable != "scan_en" or parity:
                chain_faults[chain.index].append(f"SE of {flop} comes from {enable}{' inverted' if parity else ''}")

    # SCAN INPUTS
    # The functional mode's constraints drop the setup check from each scan_in port to the slices'
    # scan_in pins, since only a flop's scan input, selected by scan_en, reads them. So each scan_in
    # bit may reach, through buffers and inverters, only scan inputs of scan flops or the scan_in
    # pins of a slice. With every scan flop's SE from scan_en, checked above, no functional path
    # reads a scan_in port while scan_en is low.
    if "scan_in" in module.ports:
        direction, msb, lsb = module.ports["scan_in"]
        for bit in bus_bits("scan_in", msb, lsb):
            for reader in links.readers(bit):
                if reader is None:
                    failures.append(f"{module.name}: {bit_name(bit)} reaches a loop")
                    continue
                instance, pin = reader
                if SCAN_FLOP.match(instance.cell) and pin == "SI":
                    continue
                if instance.cell == SLICE and pin == "scan_in":
                    continue
                failures.append(f"{module.name}: {bit_name(bit)} reaches pin {pin} of {instance.name} ({instance.cell}), "
                                f"which is not a scan input")

    for instance in module.instances.values():
        if CLOCK_GATE.match(instance.cell):
            enable, parity = links.pin_source(instance, "SE")
            if enable not in ("scan_en", "scan_mode") or parity:
                failures.append(f"{module.name}: test enable of clock gate {instance.name} comes from {enable}"
                                f"{' inverted' if parity else ''}, so it may stay shut in shift")
    return chain_faults


def check_indices(name, width, indices, failures):
    for index in range(width):
        if indices.count(index) == 0:
            failures.append(f"{name}: scan_in[{index}] starts no chain")
        elif indices.count(index) > 1:
            failures.append(f"{name}: scan_in[{index}] starts {indices.count(index)} chains")
    for index in sorted(set(indices)):
        if index >= width:
            failures.append(f"{name}: chain {index} has no port, scan_in has {width} bits")


def scan_width(module):
    widths = []
    for port in ("scan_in", "scan_out"):
        if port not in module.ports:
            raise ScanError(f"{module.name} has no {port} port")
        direction, msb, lsb = module.ports[port]
        widths.append(1 if msb is None else abs(msb - lsb) + 1)
    if widths[0] != widths[1]:
        raise ScanError(f"{module.name}: scan_in has {widths[0]} bits and scan_out {widths[1]}")
    return widths[0]


# SHIFT CHAINS
# What the bench shifts: each chain's scan port, its flops in order and the path of each flop.
class Shift:
    def __init__(self, index, clock, flops, paths, place, faults):
        self.index = index
        self.clock = clock
        self.flops = flops
        self.paths = paths
        self.place = place
        self.faults = faults


# A listed flop that the netlist lacks is read as unknown, so that the bench still compiles.
def probe(module, prefix, flop):
    instance = module.instances.get(flop)
    if instance is None or not SCAN_FLOP.match(instance.cell):
        return "1'bx"
    return f"{prefix}{escaped(flop)}.QN"


def level_chains(level, modules, chains, slice_modules, slice_chains, ports, failures):
    top = modules[level]
    links = Links(top, ports)
    faults = check_module(top, links, chains, failures)
    shifts = [Shift(chain.index, chain.clock, chain.flops, [probe(top, "dut.", flop) for flop in chain.flops], "",
                    faults.get(chain.index, [])) for chain in chains.values()]
    if slice_modules is None:
        check_indices(level, scan_width(top), [shift.index for shift in shifts], failures)
        return shifts

    # CHAINS THROUGH THE SLICES
    # Each slice chain is traced from the top's scan_in port to the slice pin and from the slice's
    # scan_out pin to the top's scan_out port, through buffers only.
    slice_module = slice_modules[SLICE]
    slice_links = Links(slice_module, ports)
    slice_faults = check_module(slice_module, slice_links, slice_chains, failures)
    check_indices(SLICE, scan_width(slice_module), list(slice_chains), failures)
    instances = sorted((instance for instance in top.instances.values() if instance.cell == SLICE),
                       key=lambda instance: natural_key(instance.name))
    if not instances:
        failures.append(f"{level} holds no {SLICE} instance")
    for instance in instances:
        for port in ("scan_en", "scan_mode"):
            source, parity = links.pin_source(instance, port)
            if source != port or parity:
                failures.append(f"{instance.name}: {port} comes from {source}{' inverted' if parity else ''}")
        for chain in slice_chains.values():
            chain_faults = list(slice_faults.get(chain.index, []))
            clock, parity = links.pin_source(instance, chain.clock)
            if parity or clock not in CLOCK_PORTS:
                chain_faults.append(f"{chain.clock} of {instance.name} comes from {clock}{' inverted' if parity else ''}")
            entry = links.pin_bit(instance, "scan_in", chain.index, ports)
            source, entry_parity = links.source(entry) if entry else (f"open pin scan_in[{chain.index}]", 0)
            exit_bit = links.pin_bit(instance, "scan_out", chain.index, ports)
            reached = links.output_ports(exit_bit) if exit_bit else []
            entry_port = re.fullmatch(r"scan_in\[(\d+)\]", source)
            exit_ports = [re.fullmatch(r"scan_out\[(\d+)\]", name) for name, _ in reached]
            exit_indices = [int(match.group(1)) for match in exit_ports if match]
            if entry_port:
                index = int(entry_port.group(1))
            elif len(exit_indices) == 1:
                index = exit_indices[0]
            else:
                failures.append(f"{instance.name} chain {chain.index} has no scan port at the top, scan_in[{chain.index}] "
                                f"comes from {source}")
                continue
            if not entry_port or entry_parity:
                chain_faults.append(f"{instance.name} scan_in[{chain.index}] comes from {source}"
                                    f"{' inverted' if entry_parity else ''}")
            if reached != [(f"scan_out[{index}]", 0)]:
                ends = ", ".join(name + (" inverted" if parity else "") for name, parity in reached) or "no port"
                chain_faults.append(f"{instance.name} scan_out[{chain.index}] reaches {ends}, not scan_out[{index}]")
            flops = [f"{instance.name}.{flop}" for flop in chain.flops]
            paths = [probe(slice_module, f"dut.{escaped(instance.name)}.", flop) for flop in chain.flops]
            shifts.append(Shift(index, clock, flops, paths, f"{instance.name} chain {chain.index}  ", chain_faults))
    check_indices(level, scan_width(top), [shift.index for shift in shifts], failures)
    return shifts


# BENCH FILES
def write_bench(work, level, top, shifts, width, cycles, seed):
    generator = random.Random(seed)
    patterns = {shift.index: [generator.randint(0, 1) for _ in range(cycles)] for shift in shifts}
    with open(work / "stimulus.mem", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[index][cycle]) if index in patterns else "0"
                                 for index in reversed(range(width))) + "\n")

    connections = []
    for port in top.ports:
        if port in CLOCK_PORTS:
            connections.append(f"    .{port}(shift_clk)")
        elif port in HELD_PORTS:
            connections.append(f"    .{port}({HELD_PORTS[port]})")
        elif port in ("scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
    lines = [f"  {level} dut (", ",\n".join(connections), "  );", "", "  task automatic record_flops();"]
    paths = [path for shift in shifts for path in shift.paths]
    for first in range(0, len(paths), 64):
        group = paths[first:first + 64]
        lines.append(f"    $fwrite(record, \"%b\", {{{', '.join(group)}}});")
    lines.append("  endtask")
    (work / "scan_dut.svh").write_text("\n".join(lines) + "\n")
    return patterns


def read_record(path, width, probes, cycles, first_snapshot):
    if not path.is_file():
        raise ScanError(f"the simulation wrote no record {path}")
    outputs = {}
    snapshots = {}
    ended = False
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["out"] and len(fields) == 3 and len(fields[2]) == width:
            outputs[int(fields[1])] = fields[2]
        elif fields[:1] == ["flops"] and len(fields) == 3 and len(fields[2]) == probes:
            snapshots[int(fields[1])] = fields[2]
        elif fields == ["end"]:
            ended = True
        else:
            raise ScanError(f"{path}: unreadable line '{line[:80]}'")
    if not ended or len(outputs) != cycles or len(snapshots) != cycles - first_snapshot + 1:
        raise ScanError(f"{path} is incomplete: {len(outputs)} of {cycles} shifts recorded")
    return outputs, snapshots


# RESULTS
# After shift t the flop at position p (0 next to scan_in) holds pattern bit t-1-p, inverted when
# p is even, because every SDFH stage drives QN. scan_out of an n-flop chain shows bit t-n,
# inverted when n is odd.
def flop_bit(pattern, position, shift):
    return pattern[shift - 1 - position] ^ ((position + 1) & 1)


def output_bit(pattern, length, shift):
    return pattern[shift - length] ^ (length & 1)


def value(character):
    return {"0": 0, "1": 1}.get(character)


def judge_output(shift, column, pattern, outputs, cycles):
    length = len(shift.flops)
    if length == 0:
        return "the chain has no flops"
    seen = {t: value(outputs[t][column]) for t in outputs}
    wrong = [t for t in range(length, cycles + 1) if seen[t] != output_bit(pattern, length, t)]
    if not wrong:
        return None
    window = [seen[t] for t in range(cycles - SNAPSHOTS, cycles + 1)]
    if all(bit is None for bit in window):
        return "scan_out is unknown"
    if len(set(window)) == 1:
        return f"scan_out is stuck at {window[0]}"
    for other in range(1, cycles - SNAPSHOTS + 1):
        if all(seen[t] == output_bit(pattern, other, t) for t in range(other, cycles + 1)):
            return f"scan_out shows the pattern after {other} shifts, not {length}"
    return "scan_out does not show the pattern"


def judge_flops(shift, first_probe, pattern, snapshots, first_snapshot):
    times = sorted(snapshots)
    wrong = []
    for position in range(len(shift.flops)):
        column = first_probe + position
        seen = [value(snapshots[t][column]) for t in times]
        if seen != [flop_bit(pattern, position, t) for t in times]:
            wrong.append((position, seen))
    if not wrong:
        return None
    notes = []
    for position, seen in wrong[:3]:
        where = "none of the chain's bits"
        if all(bit is None for bit in seen):
            where = "an unknown value"
        else:
            for other in range(first_snapshot):
                if seen == [flop_bit(pattern, other, t) for t in times]:
                    where = f"the bit of position {other}"
                    break
        notes.append(f"{shift.flops[position]} at position {position} holds {where}")
    more = f" and {len(wrong) - 3} more" if len(wrong) > 3 else ""
    count = "1 flop holds" if len(wrong) == 1 else f"{len(wrong)} flops hold"
    return f"{count} a wrong bit: " + "; ".join(notes) + more


# ONE LEVEL
def run_level(args):
    start = time.monotonic()
    level = args.level
    work = Path(args.work or PROJECT / "build/scan" / level).resolve()
    netlist = Path(args.netlist or PROJECT / f"build/flow/{level}/results/asap7/{level}/{VARIANT[level]}/6_final.v")
    chain_file = Path(args.chains or PROJECT / f"build/flow/{level}/scan_chains.txt")
    print(f"scan_shift {level}: netlist {netlist}, chains {chain_file}")

    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise ScanError(f"missing tool {tool}")
    bench = BENCH_DIR / "scan_shift_tb.sv"
    if not bench.is_file():
        raise ScanError(f"missing bench {bench}")

    chains = read_chains(chain_file)
    modules = read_netlist(netlist, level)
    netlists = [netlist]
    slice_modules = None
    slice_chains = None
    if level == TOP:
        slice_netlist = Path(args.slice_netlist or PROJECT / f"build/flow/{SLICE}/results/asap7/{SLICE}/{VARIANT[SLICE]}/6_final.v")
        slice_chain_file = Path(args.slice_chains or PROJECT / f"build/flow/{SLICE}/scan_chains.txt")
        print(f"scan_shift {level}: slice netlist {slice_netlist}, slice chains {slice_chain_file}")
        slice_chains = read_chains(slice_chain_file)
        slice_modules = read_netlist(slice_netlist, SLICE)
        netlists.append(slice_netlist)

    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    defined = set(modules) | set(slice_modules or {})
    used = {instance.cell for module in list(modules.values()) + list((slice_modules or {}).values())
            for instance in module.instances.values()}
    models = build_models(work, used - defined)
    ports = {}
    for path in models:
        ports.update(model_ports(path))
    for module in list(modules.values()) + list((slice_modules or {}).values()):
        ports[module.name] = {name: port for name, port in module.ports.items()}
    missing = sorted(used - set(ports))
    if missing:
        raise ScanError(f"no model for cell {', '.join(missing)}")

    failures = []
    shifts = level_chains(level, modules, chains, slice_modules, slice_chains, ports, failures)
    shifts.sort(key=lambda shift: shift.index)
    width = scan_width(modules[level])
    longest = max(len(shift.flops) for shift in shifts)
    cycles = longest + SNAPSHOTS
    first_snapshot = longest + 1
    patterns = write_bench(work, level, modules[level], shifts, width, cycles, args.seed)

    # SIMULATION
    compile_command = ["iverilog", "-g2012", "-o", str(work / "shift.vvp"), "-s", "scan_shift_tb", "-I", str(work),
                       f"-DSCAN_CHAINS={width}", f"-DSCAN_CYCLES={cycles}", f"-DSCAN_FIRST_SNAPSHOT={first_snapshot}",
                       str(bench)] + [str(path) for path in models + netlists]
    run_tool(compile_command, work / "compile.log", args.timeout)
    run_tool(["vvp", "-n", str(work / "shift.vvp"), f"+stimulus={work / 'stimulus.mem'}", f"+record={work / 'record.txt'}"],
             work / "simulate.log", args.timeout)
    probes = sum(len(shift.flops) for shift in shifts)
    outputs, snapshots = read_record(work / "record.txt", width, probes, cycles, first_snapshot)

    # REPORT
    for failure in failures:
        print(f"FAIL: {failure}")
    failed_chains = 0
    first_probe = 0
    for shift in shifts:
        pattern = patterns[shift.index]
        verdicts = shift.faults[:3]
        if len(shift.faults) > 3:
            verdicts.append(f"{len(shift.faults) - 3} more as above")
        verdicts.append(judge_output(shift, width - 1 - shift.index, pattern, outputs, cycles))
        verdicts.append(judge_flops(shift, first_probe, pattern, snapshots, first_snapshot))
        verdicts = [verdict for verdict in verdicts if verdict]
        first_probe += len(shift.flops)
        result = "PASS" if not verdicts else "FAIL: " + "; ".join(verdicts)
        failed_chains += bool(verdicts)
        print(f"chain {shift.index:3d}  {shift.clock:<8s}{len(shift.flops):5d} flops  {shift.place}{result}")

    seconds = time.monotonic() - start
    if failures or failed_chains:
        others = f"{len(failures)} other fault" + ("" if len(failures) == 1 else "s")
        print(f"scan_shift {level}: FAIL, {failed_chains} of {len(shifts)} chains failed, {others} ({seconds:.0f} s)")
        return 1
    print(f"scan_shift {level}: PASS, {len(shifts)} chains, {probes} flops, {cycles} shifts ({seconds:.0f} s)")
    return 0


# SELF-TEST
# Each case runs this script on a small netlist in tests/cases. The good ones must pass and each
# bad one must fail with its own message.
CASES = [
    ("good slice", SLICE, "scan_slice.v", "scan_slice_chains.txt", None, None, None),
    ("good top", TOP, "scan_top.v", "scan_top_chains.txt", "scan_slice.v", "scan_slice_chains.txt", None),
    ("two flops swapped", SLICE, "scan_slice.v", "scan_slice_chains_swapped.txt", None, None,
     r"chain   0 .* FAIL: 2 flops hold a wrong bit"),
    ("link cut", SLICE, "scan_slice_cut.v", "scan_slice_chains.txt", None, None,
     r"chain   1 .* FAIL: .*scan_out"),
    ("chain missing", SLICE, "scan_slice.v", "scan_slice_chains_missing.txt", None, None,
     r"FAIL: rpb_slice: scan_in\[1\] starts no chain"),
    ("count wrong", SLICE, "scan_slice.v", "scan_slice_chains_count.txt", None, None,
     r"FAIL: .*chain 0 declares 5 flops and lists 4"),
    ("scan input read by logic", SLICE, "scan_slice_input_read.v", "scan_slice_chains.txt", None, None,
     r"FAIL: rpb_slice: scan_in\[0\] reaches pin B of _11_ \(NAND2xp5_ASAP7_75t_R\), which is not a scan input"),
    ("clock gate shut", SLICE, "scan_slice_gate.v", "scan_slice_chains.txt", None, None,
     r"FAIL: rpb_slice: test enable of clock gate"),
    ("slice input cut at the top", TOP, "scan_top_cut.v", "scan_top_chains.txt", "scan_slice.v", "scan_slice_chains.txt",
     r"chain   1 .* FAIL: u_slice_0 scan_in\[1\] comes from undriven net net18; scan_out is unknown"),
    ("slice chains crossed at the top", TOP, "scan_top_crossed.v", "scan_top_chains.txt", "scan_slice.v",
     "scan_slice_chains.txt", r"chain   2 .* FAIL: .*scan_out"),
]


def self_test(args):
    work = Path(args.work or PROJECT / "build/scan/self_test").resolve()
    failed = 0
    for name, level, netlist, chains, slice_netlist, slice_chains, expected in CASES:
        folder = work / re.sub(r"\W+", "_", name)
        command = [sys.executable, str(Path(__file__).resolve()), level, "--netlist", str(CASE_DIR / netlist),
                   "--chains", str(CASE_DIR / chains), "--work", str(folder), "--timeout", str(args.timeout)]
        if slice_netlist:
            command += ["--slice-netlist", str(CASE_DIR / slice_netlist), "--slice-chains", str(CASE_DIR / slice_chains)]
        result = subprocess.run(command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        if expected is None:
            good = result.returncode == 0 and f"scan_shift {level}: PASS" in output
        else:
            good = result.returncode == 1 and re.search(expected, output, re.M) is not None
        failed += not good
        lines = [line for line in output.splitlines() if "FAIL" in line] or output.splitlines()[-1:]
        print(f"{'PASS' if good else 'FAIL'}: {name} (exit {result.returncode})")
        for line in lines[:4]:
            print(f"    {line}")
    print(f"scan_shift self-test: {'PASS' if not failed else 'FAIL'}, {len(CASES) - failed} of {len(CASES)} cases")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a gate netlist")
    parser.add_argument("level", nargs="?", choices=(SLICE, TOP))
    parser.add_argument("--netlist")
    parser.add_argument("--chains")
    parser.add_argument("--slice-netlist")
    parser.add_argument("--slice-chains")
    parser.add_argument("--work")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        if args.self_test:
            return self_test(args)
        if args.level is None:
            parser.error("a level is required")
        return run_level(args)
    except ScanError as error:
        print(f"FAIL: {error}")
        print(f"scan_shift {args.level or 'self-test'}: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
