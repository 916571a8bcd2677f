#!/usr/bin/env python3
"""Scan shift simulation of a gate-level netlist of plr_slice or plr_top.

We read the netlist, follow each chain from scan_in[i] through SI and QN,
buffers and inverters to scan_out[i], and so find its length and inversion
parity. At the top, a slice instance on a chain counts with the length and
parity that the same trace finds in the slice netlist. Verilator then shifts a
pseudo-random stream through every chain at once with models generated from
the kit's Liberty files, and the testbench compares each scan_out with its
scan_in delayed by the traced length.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
LIBERTY_GROUPS = ("AO", "OA", "INVBUF", "SIMPLE", "SEQ")
VT_OF_FLAVOUR = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}

SCAN_FLOP = re.compile(r"^SDF[HL]x")
SYNCHRONIZER_FLOP = re.compile(r"^DFFASRHQNx")
OTHER_FLOP = re.compile(r"^(DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUFx|HB\dxp|CKBUF)")
INVERTER = re.compile(r"^(INVx|CKINV)")
RESET_PORT = re.compile(r"^rst\w*_n$")


class ScanError(Exception):
    pass


# Netlist reader

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.cells = []
        self.assigns = []

    def port_bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Reader:
    """Structural Verilog as written by OpenROAD and Yosys, one bit a net."""

    def __init__(self, path):
        self.path = path
        text = Path(path).read_text()
        self.text = text
        self.tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind == "space":
                continue
            if kind == "other":
                self.error(f"unexpected character {match.group()!r}", match.start())
            self.tokens.append((kind, match.group(), match.start()))
        self.position = 0

    def error(self, message, offset=None):
        if offset is None:
            offset = self.tokens[min(self.position, len(self.tokens) - 1)][2] if self.tokens else 0
        line = self.text.count("\n", 0, offset) + 1
        raise ScanError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.position >= len(self.tokens):
            return None
        return self.tokens[self.position][1]

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.error("unexpected end of file")
        kind, value, _ = self.tokens[self.position]
        if expected is not None and value != expected:
            self.error(f"expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def identifier(self):
        kind, value, _ = self.tokens[self.position] if self.position < len(self.tokens) else (None, None, None)
        if kind not in ("name", "escaped"):
            self.error(f"expected a name, found {value!r}")
        self.position += 1
        return value

    def integer(self):
        value = self.take()
        if not value.isdigit():
            self.error(f"expected a number, found {value!r}")
        return int(value)

    def modules(self):
        found = {}
        try:
            while self.peek() is not None:
                self.take("module")
                module = self.module()
                found[module.name] = module
        except IndexError:
            self.error("unexpected end of file", len(self.text))
        return found

    def module(self):
        module = Module(self.identifier())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.ports.append(self.identifier())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif word == "assign":
                self.assignment(module)
            else:
                self.instance(module)

    def range(self):
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return msb, lsb

    def declaration(self, module):
        kind = self.take()
        if self.peek() in ("wire", "reg", "logic"):
            self.take()
        bus = self.range() if self.peek() == "[" else None
        while True:
            name = self.identifier()
            if bus is not None:
                module.ranges[name] = bus
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def assignment(self, module):
        self.take("assign")
        while True:
            target = self.expression(module)
            self.take("=")
            source = self.expression(module)
            if len(target) != len(source):
                self.error(f"assignment of {len(source)} bits to {len(target)}")
            module.assigns.append((target, source))
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, module):
        cell = self.identifier()
        if self.peek() == "#":
            self.error(f"parameters on an instance of {cell} are not supported")
        name = self.identifier()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            if self.peek() != ".":
                self.error(f"{name}: connections must be by name")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.cells.append((cell, name, pins))

    def expression(self, module):
        word = self.peek()
        if word == "{":
            self.take("{")
            if self.tokens[self.position][0] == "number" and self.tokens[self.position + 1][1] == "{":
                count = self.integer()
                bits = self.expression(module) * count
            else:
                bits = []
                while True:
                    bits += self.expression(module)
                    if self.peek() != ",":
                        break
                    self.take(",")
            self.take("}")
            return bits
        kind = self.tokens[self.position][0]
        if kind == "number":
            return constant_bits(self.take())
        name = self.identifier()
        if self.peek() != "[":
            return module.port_bits(name)
        self.take("[")
        msb = self.integer()
        if self.peek() == ":":
            self.take(":")
            lsb = self.integer()
        else:
            lsb = msb
        self.take("]")
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(text):
    if "'" not in text:
        width, base, digits = 32, "d", text
    else:
        size, value = text.split("'")
        width = int(size) if size else 32
        base, digits = value.lstrip("sS")[0].lower(), value.lstrip("sS")[1:].replace("_", "")
    if any(digit in "xXzZ?" for digit in digits):
        return ["'x"] * width
    number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    return [f"'{(number >> index) & 1}" for index in range(width - 1, -1, -1)]


def read_module(path, name):
    if not Path(path).is_file():
        raise ScanError(f"netlist {path} does not exist")
    modules = Reader(path).modules()
    if name not in modules:
        raise ScanError(f"{path} has no module {name} (found: {', '.join(modules) or 'none'})")
    return modules[name]


# Chain trace

def chain_bits(module, port):
    """Bits of a scan port in chain order, the lowest index first."""
    if port not in module.directions:
        raise ScanError(f"{module.name} has no port {port}")
    bits = module.port_bits(port)
    if port in module.ranges and module.ranges[port][0] > module.ranges[port][1]:
        bits.reverse()
    return bits


class Chains:
    """Chains of one level: length, parity and what each chain threads."""

    def __init__(self, module, blocks):
        self.module = module
        self.errors = []
        self.lengths = []
        self.parities = []
        self.parts = []
        self.synchronizers = 0

        self.parent = {}
        for target, source in module.assigns:
            for left, right in zip(target, source):
                if not right.startswith("'"):
                    self.union(left, right)

        inputs = chain_bits(module, "scan_in")
        outputs = chain_bits(module, "scan_out")
        if len(inputs) != len(outputs):
            raise ScanError(f"{module.name} has {len(inputs)} scan inputs and {len(outputs)} scan outputs")
        chains = len(inputs)

        # Scan loads of every net
        self.loads = {}
        self.drives = {}
        flops = []
        block_outputs = {}
        self.block_cells = {}
        for index, (cell, name, pins) in enumerate(module.cells):
            if SCAN_FLOP.match(cell):
                flops.append(index)
                self.add_load(pins, "SI", ("flop", index))
                self.drives[index] = self.net_of(pins, "QN")
            elif SYNCHRONIZER_FLOP.match(cell):
                self.synchronizers += 1
            elif OTHER_FLOP.match(cell):
                self.errors.append(f"{name} ({cell}) is a flop without scan")
            elif BUFFER.match(cell) or INVERTER.match(cell):
                kind = "inverter" if INVERTER.match(cell) else "buffer"
                self.add_load(pins, "A", (kind, index))
                self.drives[index] = self.net_of(pins, "Y")
            elif cell in blocks:
                self.block_cells[name] = cell
                block = blocks[cell].module
                for port, load in (("scan_in", True), ("scan_out", False)):
                    order = block.port_bits(port)
                    if len(pins.get(port, [])) != len(order):
                        raise ScanError(f"{name}.{port} connects {len(pins.get(port, []))} of {len(order)} bits")
                    for chain, bit in enumerate(chain_bits(block, port)):
                        net = pins[port][order.index(bit)]
                        if net.startswith("'"):
                            continue
                        if load:
                            self.loads.setdefault(self.find(net), []).append(("block", (name, chain)))
                        else:
                            block_outputs[(name, chain)] = self.find(net)
        self.scan_flops = len(flops)
        self.block_names = sorted(self.block_cells)
        for chain, bit in enumerate(outputs):
            self.loads.setdefault(self.find(bit), []).append(("port", chain))

        # Each chain from its input port
        owner = {}
        used_blocks = set()
        for chain, bit in enumerate(inputs):
            net = self.find(bit)
            length = 0
            parity = 0
            parts = []
            broken = None
            while broken is None:
                shown = net.lstrip("\\")
                at = f"at net {shown} after {length} flop{'' if length == 1 else 's'}"
                sinks = self.sinks(net)
                if len(sinks) != 1:
                    names = ", ".join(self.describe(sink) for sink, _ in sinks[:4])
                    broken = f"chain {chain} fans out to {len(sinks)} scan inputs ({names}) {at}" if sinks \
                        else f"chain {chain} reaches no scan input {at}"
                    break
                (kind, reference), inverted = sinks[0]
                parity ^= inverted
                if kind == "port":
                    if reference != chain:
                        broken = f"chain {chain} leaves at {outputs[reference]} {at}"
                    break
                if kind == "flop":
                    name = module.cells[reference][1]
                    if reference in owner:
                        broken = f"chain {chain} threads {name} of chain {owner[reference]} {at}"
                    elif parts and parts[-1][0] != "flops" and any(part[0] == "flops" for part in parts):
                        broken = f"chain {chain} threads {name} after a block, with flops of its own " \
                            f"ahead of the blocks too {at}"
                    else:
                        owner[reference] = chain
                        length += 1
                        parity ^= 1
                        if parts and parts[-1][0] == "flops":
                            parts[-1][1] += 1
                        else:
                            parts.append(["flops", 1])
                        net = self.drives[reference]
                else:
                    name, block_chain = reference
                    block = blocks[self.block_cells[name]]
                    if block_chain != chain or reference in used_blocks:
                        broken = f"chain {chain} enters chain {block_chain} of {name} {at}"
                    else:
                        used_blocks.add(reference)
                        length += block.lengths[chain]
                        parity ^= block.parities[chain]
                        parts.append([name, block.lengths[chain]])
                        net = block_outputs.get(reference)
                if broken is None and net is None:
                    broken = f"chain {chain} stops at an unconnected output {at}"
            threaded = [part[0] for part in parts if part[0] != "flops"]
            if broken is None and self.block_names and threaded != self.block_names:
                broken = f"chain {chain} threads the blocks as {', '.join(threaded) or 'none'}, " \
                    f"not {', '.join(self.block_names)}"
            if broken is not None:
                self.errors.append(broken)
            self.lengths.append(length)
            self.parities.append(parity)
            self.parts.append(parts)

        missed = [module.cells[index][1] for index in flops if index not in owner]
        if missed:
            names = ", ".join(missed[:4])
            self.errors.append(f"{len(missed)} of {len(flops)} scan flops are on no chain ({names})")
        for name in self.block_names:
            for chain in range(chains):
                if (name, chain) not in used_blocks:
                    self.errors.append(f"chain {chain} of {name} is on no chain of {module.name}")

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def net_of(self, pins, pin):
        bits = pins.get(pin, [])
        if len(bits) != 1 or bits[0].startswith("'"):
            return None
        return self.find(bits[0])

    def add_load(self, pins, pin, load):
        net = self.net_of(pins, pin)
        if net is not None:
            self.loads.setdefault(net, []).append(load)

    def sinks(self, net):
        """Scan inputs that a net reaches through buffers and inverters."""
        found = []
        stack = [(net, 0)]
        visited = set()
        while stack:
            net, inverted = stack.pop()
            if net is None or net in visited:
                continue
            visited.add(net)
            for kind, reference in self.loads.get(net, ()):
                if kind == "buffer":
                    stack.append((self.drives[reference], inverted))
                elif kind == "inverter":
                    stack.append((self.drives[reference], inverted ^ 1))
                else:
                    found.append(((kind, reference), inverted))
        return found

    def describe(self, sink):
        kind, reference = sink
        if kind == "port":
            return f"scan_out[{reference}]"
        if kind == "flop":
            return f"{self.module.cells[reference][1]}.SI"
        return f"{reference[0]}.scan_in[{reference[1]}]"

    def summary(self, chain):
        parts = self.parts[chain]
        if len(parts) < 2:
            return ""
        terms = [str(count) if kind == "flops" else f"{count} ({kind})" for kind, count in parts]
        return " = " + " + ".join(terms)


# Simulation

def run(command, log, timeout):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=dict(os.environ, TMPDIR="/tmp"))
        except subprocess.TimeoutExpired:
            raise ScanError(f"{command[0]} ran out of its {timeout} s, see {log}")
        except FileNotFoundError:
            raise ScanError(f"{command[0]} is not installed")
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise ScanError(f"{command[0]} exited with {result.returncode}, see {log}:\n  " + "\n  ".join(tail))


def defined_modules(path):
    return set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.MULTILINE))


def write_models(modules, work):
    """Cell models from Liberty, the project's own models, and stubs for
    cells without pins such as the tap cells."""
    sources = sorted((ROOT / "tb/cells").glob("*.sv")) + sorted((ROOT / "macros").glob("*.sv"))
    own = set()
    for source in sources:
        own |= defined_modules(source)

    used = {}
    for module in modules:
        for cell, _, pins in module.cells:
            used[cell] = used.get(cell, False) or bool(pins)
    kit = {cell for cell in used if "_ASAP7_75t_" in cell and cell not in own}
    flavours = {cell.rsplit("_", 1)[1] for cell in kit}
    libraries = []
    for flavour in sorted(flavours):
        vt = VT_OF_FLAVOUR.get(flavour)
        if vt is None:
            raise ScanError(f"no Liberty files for the cell flavour {flavour}")
        for group in LIBERTY_GROUPS:
            libraries += sorted(LIBERTY_DIR.glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))

    models = work / "cells.v"
    if libraries:
        # The clock gates have a statetable instead of a function, so Yosys
        # is told to skip them and our own model in tb/cells stands in.
        script = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
        run(["yosys", "-q", "-p", script + f"write_verilog -noattr {models}"], work / "models.log", 300)
    else:
        models.write_text("")
    generated = defined_modules(models)

    stubs = []
    for cell, connected in sorted(used.items()):
        if cell in generated or cell in own or any(cell == module.name for module in modules):
            continue
        if connected:
            raise ScanError(f"no model for the cell {cell}")
        stubs.append(f"module {cell};\nendmodule\n")
    (work / "stubs.v").write_text("".join(stubs))
    return [models, work / "stubs.v"] + sources


def write_bench(module, chains, work):
    count = len(chains.lengths)
    lengths = ", ".join(str(length) for length in chains.lengths)
    parities = ", ".join(str(parity) for parity in chains.parities)
    (work / "scan_chains.svh").write_text(
        f"// Written by tests/scan/scan_shift.py from the trace of {module.name}\n"
        f"localparam int CHAINS = {count};\n"
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit INVERTED [CHAINS] = '{{{parities}}};\n"
        f"localparam int LONGEST = {max(chains.lengths)};\n")

    driven = {"clk": "clk", "scan_en": "scan_en", "test_mode": "test_mode",
              "scan_in": "scan_in", "scan_out": "scan_out"}
    missing = [port for port in driven if port not in module.directions]
    if missing:
        raise ScanError(f"{module.name} has no port {', '.join(missing)}")
    connections = []
    for port in module.ports:
        if port in driven:
            signal = driven[port]
        elif RESET_PORT.match(port) and module.directions[port] == "input":
            signal = "reset_n"
        elif module.directions[port] == "input":
            signal = "'0"
        else:
            signal = ""
        connections.append(f"    .{port} ({signal})")
    (work / "scan_dut.svh").write_text(
        f"// Written by tests/scan/scan_shift.py from the ports of {module.name}\n"
        f"  {module.name} dut (\n" + ",\n".join(connections) + "\n  );\n")


def simulate(netlists, models, work, threads):
    objects = work / "obj"
    if objects.exists():
        shutil.rmtree(objects)
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", "scan_shift_tb",
               "--Mdir", str(objects), "-o", "scan_shift_tb", "--timescale", "1ns/1ps", f"+incdir+{work}",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-PINMISSING"]
    # The shift itself takes a second or so, so the C++ is compiled without
    # optimization, which saves about a quarter of the build at the top.
    command += ["-CFLAGS", "-O0"]
    command += [str(path) for path in models] + [str(path) for path in netlists]
    command.append(str(ROOT / "tests/scan/scan_shift_tb.sv"))
    started = time.monotonic()
    run(command, work / "build.log", 1200)
    built = time.monotonic()
    run([str(objects / "scan_shift_tb"), "+verilator+quiet"], work / "sim.log", 1200)
    results = {}
    cycles = "no"
    for line in (work / "sim.log").read_text().splitlines():
        match = re.match(r"^chain (\d+) (pass|fail)(.*)$", line)
        if match:
            results[int(match.group(1))] = (match.group(2), match.group(3).strip())
        elif line.startswith("cycles "):
            cycles = line.split()[1]
    return results, built - started, time.monotonic() - built, cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="gate-level netlist of the level")
    parser.add_argument("--top", required=True, help="module name of the level")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="netlist of a hardened block that the level instantiates")
    parser.add_argument("--work", required=True, help="build folder of this run")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    print(f"{arguments.top}: {arguments.netlist}")
    results = None
    try:
        started = time.monotonic()
        blocks = {}
        block_netlists = []
        for entry in arguments.block:
            name, _, path = entry.partition("=")
            block = read_module(path, name)
            block_chains = Chains(block, {})
            if block_chains.errors:
                raise ScanError(f"{name} chains are broken:\n  " + "\n  ".join(block_chains.errors))
            blocks[name] = block_chains
            block_netlists.append(path)
            print(f"{name}: {block_chains.scan_flops} scan flops, chains of "
                  f"{' '.join(str(length) for length in block_chains.lengths)}")
        module = read_module(arguments.netlist, arguments.top)
        chains = Chains(module, blocks)
        traced = time.monotonic() - started
        print(f"trace: {chains.scan_flops} scan flops on {len(chains.lengths)} chains, "
              f"{chains.synchronizers} reset synchronizer flops off the chains ({traced:.1f} s)")

        if chains.errors:
            for error in chains.errors:
                print(f"error: {error}")
        else:
            started = time.monotonic()
            models = write_models([module] + [block.module for block in blocks.values()], work)
            write_bench(module, chains, work)
            modelled = time.monotonic() - started
            results, built, shifted, cycles = simulate(block_netlists + [arguments.netlist], models, work,
                                                       arguments.threads)
            print(f"run time: models {modelled:.1f} s, build {built:.1f} s, shift {shifted:.1f} s "
                  f"({cycles} cycles)")
    except ScanError as error:
        print(f"error: {error}")
        print("SCAN FAIL")
        return 1

    passed = results is not None
    for chain, length in enumerate(chains.lengths):
        parity = "odd" if chains.parities[chain] else "even"
        if results is None:
            outcome = "not simulated"
        elif chain not in results:
            outcome = "no result"
            passed = False
        else:
            outcome = " ".join(part for part in results[chain] if part)
            passed = passed and results[chain][0] == "pass"
        print(f"chain {chain}  length {length}{chains.summary(chain)}  parity {parity}  {outcome}")
    if results is not None and len(results) != len(chains.lengths):
        passed = False
    print("SCAN PASS" if passed else "SCAN FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
