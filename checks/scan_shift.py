#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_shift.py
# Scan chain trace and shift simulation of one level
# ---------------------------------------------------------------------------
import argparse
import fnmatch
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_MODELS = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
PROJECT_MODELS = os.path.join(ROOT, "tests", "models")
BENCH = os.path.join(ROOT, "checks", "scan_shift_tb.sv")

KIT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
RESET_PORT = re.compile(r"(rst_n|resetn)$")
CONSTANTS = ("1'b0", "1'b1", "1'bx")


class CheckError(Exception):
    pass


def base_cell(cell):
    return KIT_SUFFIX.sub("", cell)


def is_scan_flop(cell):
    return re.match(r"SDF[HL]x", base_cell(cell)) is not None


# Only the reset synchronizers keep a flop without a scan input, because the
# kit has no scan flop with an asynchronous clear.
def is_unscanned_flop(cell):
    name = base_cell(cell)
    return re.match(r"(DFF|DHL|DLL)", name) is not None and not name.startswith("DFFASRHQN")


def buffer_kind(cell):
    name = base_cell(cell)
    if re.match(r"(BUFx|HB\dx)", name):
        return "buffer"
    if re.match(r"(INVx|CKINVDCx)", name):
        return "inverter"
    return None


# ---------------------------------------------------------------------------
# Structural Verilog
# ---------------------------------------------------------------------------
TOKEN = re.compile(r"""
    \s+
  | //[^\n]*
  | /\*.*?\*/
  | \(\*.*?\*\)
  | `[^\n]*
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=\#])
""", re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}:{line}: cannot parse '{text[position:position + 20]}'")
        position = match.end()
        if match.group("escaped"):
            tokens.append(("name", match.group("escaped")[1:]))
        elif match.group("number"):
            tokens.append(("number", match.group("number")))
        elif match.group("name"):
            tokens.append(("name", match.group("name")))
        elif match.group("symbol"):
            tokens.append(("symbol", match.group("symbol")))
    return tokens


def constant_bits(text):
    match = re.match(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)$", text)
    if match is None:
        value = int(text)
        return ["1'b1" if value >> index & 1 else "1'b0" for index in range(31, -1, -1)]
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 2, "o": 8, "h": 16, "d": 10}[match.group(2).lower()]
    digits = match.group(3).replace("_", "").lower()
    if any(digit in "xz" for digit in digits):
        return ["1'bx"] * width
    value = int(digits, base)
    return ["1'b1" if value >> index & 1 else "1'b0" for index in range(width - 1, -1, -1)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise CheckError(f"{self.path}: unexpected end of file")
        if expected is not None and token[1] != expected:
            raise CheckError(f"{self.path}: expected '{expected}', found '{token[1]}'")
        self.index += 1
        return token[1]

    def modules(self):
        found = []
        while self.peek()[0] != "end":
            keyword = self.take()
            if keyword != "module":
                raise CheckError(f"{self.path}: expected 'module', found '{keyword}'")
            found.append(self.module())
        return found

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.peek()[1] != ")":
            module.ports.append(self.take())
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            keyword = self.take()
            if keyword == "endmodule":
                return module
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(module, keyword)
            elif keyword == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise CheckError(f"{self.path}: assign of {len(source)} bits to {len(target)}")
                module.assigns.extend(zip(target, source))
            else:
                self.instance(module, keyword)

    def declaration(self, module, keyword):
        bounds = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()
            if bounds is not None:
                module.ranges[name] = bounds
            if keyword != "wire":
                module.directions[name] = keyword
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group()
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.take() != ".":
                raise CheckError(f"{self.path}: instance {name} connects pins by position")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def skip_group(self):
        self.take("(")
        depth = 1
        while depth:
            symbol = self.take()
            depth += {"(": 1, ")": -1}.get(symbol, 0)

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if kind == "number":
            return constant_bits(self.take())
        name = self.take()
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        msb = int(self.take())
        if self.peek()[1] == ":":
            self.take(":")
            lsb = int(self.take())
        else:
            lsb = msb
        self.take("]")
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    return Parser(tokenize(text, path), path).modules()


# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------
MODEL_MODULE = re.compile(r"^\s*module\s+(\w+)\s*(\(.*?\))?\s*;(.*?)endmodule", re.DOTALL | re.MULTILINE)
MODEL_PORT = re.compile(r"\b(input|output|inout)\b\s*(?:reg|wire)?\s*(?:\[[^\]]*\])?\s*([\w\s,]+?)\s*;")


def model_pins(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    cells = {}
    for match in MODEL_MODULE.finditer(text):
        pins = {}
        for direction, names in MODEL_PORT.findall(match.group(3)):
            for name in names.split(","):
                pins[name.strip()] = direction
        cells[match.group(1)] = pins
    return cells


def kit_cell_pins():
    cells = {}
    for name in KIT_FILES:
        path = os.path.join(KIT_MODELS, name)
        if not os.path.isfile(path):
            raise CheckError(f"cell model {path} is missing")
        cells.update(model_pins(path))
    return cells


# ---------------------------------------------------------------------------
# Flattening
# ---------------------------------------------------------------------------
class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, net):
        root = self.parent.setdefault(net, net)
        while self.parent[root] != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # Constants stay the representative so that a tied net reads as one
        if second in CONSTANTS:
            first, second = second, first
        if first in CONSTANTS and second in CONSTANTS:
            raise CheckError(f"constants {first} and {second} are shorted")
        self.parent[second] = first


def pin_base(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def port_bit(module, pin):
    """True for one bit of a vector port named on its own, as in a[3]."""
    return pin not in module.directions and pin_base(pin) in module.ranges


class Design:
    """Leaf instances of the flattened level, with nets merged across ports."""

    def __init__(self, modules, top, cell_pins):
        self.modules = modules
        self.cell_pins = cell_pins
        self.nets = Nets()
        self.leaves = []
        self.top = modules[top]
        self.expand(self.top, "")

    def expand(self, module, prefix):
        def net(bit):
            return bit if bit in CONSTANTS else prefix + bit

        for target, source in module.assigns:
            self.nets.join(net(target), net(source))
        for cell, name, pins in module.instances:
            path = prefix + name
            if cell in self.modules:
                child = self.modules[cell]
                for pin, bits in pins.items():
                    inner = [pin] if port_bit(child, pin) else child.bits(pin)
                    if pin not in child.directions and not port_bit(child, pin):
                        raise CheckError(f"{path}: {cell} has no port {pin}")
                    if bits and len(bits) != len(inner):
                        raise CheckError(f"{path}: port {pin} has {len(inner)} bits, connected to {len(bits)}")
                    for inner_bit, outer_bit in zip(inner, bits):
                        self.nets.join(f"{path}/{inner_bit}", net(outer_bit))
                self.expand(child, path + "/")
                continue
            if cell not in self.cell_pins:
                raise CheckError(f"{path}: no model for cell {cell}")
            leaf_pins = {}
            for pin, bits in pins.items():
                if pin_base(pin) not in self.cell_pins[cell]:
                    raise CheckError(f"{path}: cell {cell} has no pin {pin}")
                leaf_pins[pin] = [net(bit) for bit in bits]
            self.leaves.append((cell, path, leaf_pins))

    def build(self):
        find = self.nets.find
        self.drivers = {}
        self.pin_net = {}
        self.loads = {}
        for bit_name in self.top.ports:
            for bit in self.top.bits(bit_name):
                if self.top.directions.get(bit_name) == "input":
                    self.drive(find(bit), ("port", bit))
        for cell, path, pins in self.leaves:
            directions = self.cell_pins[cell]
            for pin, bits in pins.items():
                for bit in bits:
                    net = find(bit)
                    if directions[pin_base(pin)] == "output":
                        self.drive(net, ("cell", path, cell, pin))
                    else:
                        self.loads.setdefault(net, []).append((path, cell, pin))
                if len(bits) == 1:
                    self.pin_net[(path, pin)] = find(bits[0])

    def drive(self, net, driver):
        if net in CONSTANTS:
            return
        if net in self.drivers:
            raise CheckError(f"net {net} has two drivers: {self.drivers[net][1]} and {driver[1]}")
        self.drivers[net] = driver

    def port_net(self, bit):
        return self.nets.find(bit)

    def source(self, net):
        """Follows a net back through buffers and inverters to what drives it."""
        inversions = 0
        for _ in range(64):
            if net in CONSTANTS:
                return ("constant", net), inversions
            driver = self.drivers.get(net)
            if driver is None:
                return ("undriven", net), inversions
            if driver[0] == "port":
                return driver, inversions
            _, path, cell, pin = driver
            kind = buffer_kind(cell)
            if kind is None:
                return driver, inversions
            if kind == "inverter":
                inversions += 1
            net = self.pin_net.get((path, "A"))
            if net is None:
                return ("undriven", f"{path}/A"), inversions
        raise CheckError(f"buffer loop behind net {net}")

    def clock_root(self, path, pin):
        """Input port that clocks a pin, through buffers, inverters and gates."""
        net = self.pin_net.get((path, pin))
        for _ in range(64):
            if net is None:
                return None
            driver = self.drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return driver[1]
            _, driver_path, cell, _ = driver
            if buffer_kind(cell) is not None:
                net = self.pin_net.get((driver_path, "A"))
            elif base_cell(cell).startswith("ICG"):
                net = self.pin_net.get((driver_path, "CLK"))
            else:
                return None
        return None


# ---------------------------------------------------------------------------
# Chain trace
# ---------------------------------------------------------------------------
class Chain:
    def __init__(self, scan_in, scan_out):
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.flops = []
        self.inversions = 0
        self.clocks = []
        self.errors = []
        self.result = None

    @property
    def complete(self):
        return not self.errors


def scan_bits(top, name):
    if name not in top.directions:
        return []
    return top.bits(name)


def trace_chains(design, first_stage, expected):
    errors = []
    top = design.top
    flops = [(path, cell) for cell, path, _ in design.leaves if is_scan_flop(cell)]
    by_name = dict(flops)
    scan_inputs = scan_bits(top, "scan_in")
    scan_outputs = scan_bits(top, "scan_out")
    if not scan_inputs:
        errors.append("the level has no scan_in port")
    if not flops:
        errors.append("the level has no scan flops")
    unscanned = [path for cell, path, _ in design.leaves if is_unscanned_flop(cell)]
    if unscanned:
        errors.append(f"{len(unscanned)} flops have no scan input, e.g. {', '.join(unscanned[:5])}")

    # Scan predecessor of every flop and scan output
    successors = {}
    for path, _ in flops:
        net = design.pin_net.get((path, "SI"))
        source, inversions = design.source(net) if net else (("undriven", f"{path}/SI"), 0)
        successors.setdefault(describe(source), []).append((path, inversions))
    out_sources = {}
    for bit in scan_outputs:
        source, inversions = design.source(design.port_net(bit))
        out_sources.setdefault(describe(source), []).append((bit, inversions))

    chains = []
    placed = set()
    for bit in sorted(scan_inputs, key=bit_index):
        partner = bit.replace("scan_in", "scan_out", 1)
        chain = Chain(bit, partner)
        chains.append(chain)
        key = f"port {bit}"
        for _ in range(len(flops) + 1):
            following = successors.get(key, [])
            if len(following) > 1:
                names = ", ".join(path for path, _ in following[:3])
                chain.errors.append(f"forks after {key} into {names}")
                break
            if key in out_sources:
                if following:
                    chain.errors.append(f"forks after {key} into {following[0][0]} and a scan output")
                    break
                if len(out_sources[key]) > 1:
                    chain.errors.append(f"drives {len(out_sources[key])} scan outputs")
                    break
                end, inversions = out_sources[key][0]
                chain.inversions += inversions
                if end != partner:
                    chain.errors.append(f"ends at {end}, not at {partner}")
                break
            if not following:
                chain.errors.append(f"stops after {key}: no scan input or scan_out follows")
                break
            path, inversions = following[0]
            if path in placed:
                chain.errors.append(f"loops back to {path}")
                break
            placed.add(path)
            chain.flops.append(path)
            chain.inversions += inversions + 1
            key = f"flop {path}"
        if chain.complete and not chain.flops:
            chain.errors.append("holds no scan flop")

    # Clocks and synchronizer stages
    for chain in chains:
        roots = []
        for path in chain.flops:
            root = design.clock_root(path, "CLK")
            root = root if root is not None else "none"
            if root not in roots:
                roots.append(root)
        chain.clocks = roots
        if "none" in roots:
            chain.errors.append("holds a flop whose clock reaches no port")
        if len(roots) > 1:
            chain.errors.append(f"mixes clocks {' '.join(roots)}")
        if chain.scan_in in expected and roots and roots != [expected[chain.scan_in]]:
            chain.errors.append(f"is clocked by {' '.join(roots)}, configured for {expected[chain.scan_in]}")
        for end, path in (("first", chain.flops[:1]), ("last", chain.flops[-1:])):
            if path and fnmatch.fnmatchcase(path[0], first_stage):
                chain.errors.append(f"{end} flop {path[0]} is a synchronizer first stage")

    # Scan flops on no chain
    stranded = [path for path in by_name if path not in placed]
    if stranded:
        examples = ", ".join(stranded[:5])
        errors.append(f"{len(stranded)} scan flops are on no chain, e.g. {examples}")
        for path in stranded[:5]:
            net = design.pin_net.get((path, "SI"))
            source, _ = design.source(net) if net else (("undriven", "SI"), 0)
            errors.append(f"  SI of {path} comes from {describe(source)}")
    for bit in scan_outputs:
        if not any(chain.scan_out == bit for chain in chains):
            errors.append(f"{bit} has no scan_in of the same index")
    for name in expected:
        if name not in scan_inputs:
            errors.append(f"configured chain {name} is not a port")
    return chains, errors


# ---------------------------------------------------------------------------
# Spare flops
# ---------------------------------------------------------------------------
# A spare flop that an ECO takes into use keeps its SI and QN on the chain,
# so it must still shift like every other flop there.
def spare_flops(design, chains, pattern):
    position = {}
    for chain in chains:
        for index, path in enumerate(chain.flops):
            position[path] = (chain, index + 1)
    rows = []
    errors = []
    for cell, path, _ in design.leaves:
        if not is_scan_flop(cell) or not fnmatch.fnmatchcase(path, pattern):
            continue
        net = design.pin_net.get((path, "D"))
        source, _ = design.source(net) if net else (("undriven", f"{path}/D"), 0)
        if path not in position:
            rows.append((path, None, 0, describe(source), "FAIL", "on no chain"))
            errors.append(f"spare flop {path} is on no chain")
            continue
        chain, index = position[path]
        shifted = chain.complete and chain.result
        rows.append((path, chain, index, describe(source), "PASS" if shifted else "FAIL",
                     "shifted" if shifted else "its chain did not shift"))
        if not shifted:
            errors.append(f"spare flop {path} is on {chain.scan_in}, which did not shift")
    if not rows:
        errors.append(f"no scan flop matches the spare flop pattern {pattern}")
    return sorted(rows, key=lambda row: row[0]), errors


def bit_index(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


def describe(source):
    if source[0] == "port":
        return f"port {source[1]}"
    if source[0] == "cell":
        _, path, cell, pin = source
        if is_scan_flop(cell) and pin == "QN":
            return f"flop {path}"
        return f"{cell} {path} pin {pin}"
    return f"{source[0]} {source[1]}"


# ---------------------------------------------------------------------------
# Shift simulation
# ---------------------------------------------------------------------------
# A zero-delay netlist can race where a clock passes more buffers than data.
# The flop and latch outputs of the derived models get 20 ps, so every flop
# samples before any output moves. The gates that only form timing check
# conditions are dropped, which halves the run time.
def derive_models(work, cells_used):
    folder = os.path.join(work, "models")
    os.makedirs(folder, exist_ok=True)
    used_vt = sorted({KIT_SUFFIX.search(cell).group(1) for cell in cells_used if KIT_SUFFIX.search(cell)})
    files = []
    for name in KIT_FILES:
        with open(os.path.join(KIT_MODELS, name)) as handle:
            text = handle.read()
        text = re.sub(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #0.02 (\2, \3);", text, flags=re.MULTILINE)
        text = re.sub(r"// Additional timing gates\n.*?(?=\n\s*specify)", "", text, flags=re.DOTALL)
        if "empty.v" in name:
            text = "`timescale 1ns/10ps\n" + text
        for vt in used_vt:
            path = os.path.join(folder, name.replace(".v", f"_{vt}.v"))
            with open(path, "w") as handle:
                handle.write(f"// Derived from {name} for simulation only\n")
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text))
            files.append(path)
    for cell in sorted(cells_used):
        path = os.path.join(PROJECT_MODELS, f"{cell}.v")
        if not KIT_SUFFIX.search(cell) and os.path.isfile(path):
            files.append(path)
    return files


def project_cell_pins():
    cells = {}
    for name in sorted(os.listdir(PROJECT_MODELS)):
        if name.endswith(".v") and not KIT_SUFFIX.search(name[:-2]):
            cells.update(model_pins(os.path.join(PROJECT_MODELS, name)))
    return cells


def write_harness(work, design, level, chains, clocks):
    top = design.top
    lines = ["// Generated by scan_shift.py: the level under shift", ""]
    connections = []
    chain_index = {chain.scan_in: index for index, chain in enumerate(chains)}
    out_index = {chain.scan_out: index for index, chain in enumerate(chains)}
    held = []
    for port in top.ports:
        direction = top.directions[port]
        bits = top.bits(port)
        width = len(bits)
        if direction == "output":
            lines.append(f"wire [{width - 1}:0] port_{sanitize(port)};")
            for position, bit in enumerate(reversed(bits)):
                if bit in out_index:
                    lines.append(f"assign chain_out[{out_index[bit]}] = port_{sanitize(port)}[{position}];")
            connections.append((port, f"port_{sanitize(port)}"))
            continue
        if direction != "input":
            raise CheckError(f"port {port} is {direction}")
        if port in clocks:
            value = "shift_clk"
        elif port in ("scan_en", "test_mode") or RESET_PORT.search(port):
            value = "1'b1"
            held.append(port)
        elif port == "scan_in":
            lines.append(f"wire [{width - 1}:0] port_scan_in;")
            for position, bit in enumerate(reversed(bits)):
                source = f"chain_in[{chain_index[bit]}]" if bit in chain_index else "1'b0"
                lines.append(f"assign port_scan_in[{position}] = {source};")
            value = "port_scan_in"
        else:
            value = f"{width}'d0"
        connections.append((port, value))
    lines.append("")
    lines.append(f"{escape(level)} dut (")
    lines.append(",\n".join(f"  .{escape(port)}({value})" for port, value in connections))
    lines.append(");")
    with open(os.path.join(work, "scan_shift_dut.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return held


def sanitize(name):
    return re.sub(r"\W", "_", name)


def escape(name):
    return name if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name) else f"\\{name} "


def simulate(work, netlists, models, chains, cycles, seed, timeout):
    rng = random.Random(seed)
    patterns = [[rng.randint(0, 1) for _ in range(cycles)] for _ in chains]
    with open(os.path.join(work, "pattern.mem"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[index][cycle]) for index in reversed(range(len(chains)))) + "\n")

    compile_command = [
        "iverilog", "-g2012", "-s", "scan_shift_tb", "-o", "scan_shift.vvp", "-I", work,
        f"-Pscan_shift_tb.CHAINS={len(chains)}", f"-Pscan_shift_tb.CYCLES={cycles}",
        BENCH, *netlists, *models,
    ]
    response_path = os.path.join(work, "response.txt")
    if os.path.exists(response_path):
        os.remove(response_path)
    run(compile_command, work, "compile", timeout)
    run(["vvp", "-n", "scan_shift.vvp"], work, "simulation", timeout)

    if not os.path.isfile(response_path):
        raise CheckError("the simulation wrote no response")
    with open(response_path) as handle:
        response = [line.strip() for line in handle if line.strip()]
    if len(response) != cycles or any(len(line) != len(chains) for line in response):
        raise CheckError(f"the simulation response is not {cycles} lines of {len(chains)} bits")
    for index, chain in enumerate(chains):
        if not chain.complete:
            continue
        length = len(chain.flops)
        invert = chain.inversions % 2
        mismatches = []
        for cycle in range(length - 1, cycles):
            seen = response[cycle][len(chains) - 1 - index]
            expected = str(patterns[index][cycle - length + 1] ^ invert)
            if seen != expected:
                mismatches.append(cycle)
        compared = cycles - length + 1
        if mismatches:
            chain.errors.append(f"shift mismatch in {len(mismatches)} of {compared} bits, first at cycle {mismatches[0]}")
        else:
            chain.result = f"{compared} bits matched"


def run(command, work, step, timeout):
    log = os.path.join(work, f"{step}.log")
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, cwd=work, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
    except FileNotFoundError:
        raise CheckError(f"{step}: {command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{step}: timed out after {timeout} s")
    if status != 0:
        with open(log) as handle:
            tail = [line for line in handle.read().splitlines() if "sorry: ifnone" not in line][-10:]
        raise CheckError(f"{step} failed with status {status}:\n  " + "\n  ".join(tail))


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
def netlist_from_database(path, work, index):
    target = os.path.join(work, f"netlist{index}_{os.path.basename(path)[:-4]}.v")
    script = os.path.join(work, f"write_netlist{index}.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{os.path.abspath(path)}}}\nwrite_verilog {{{target}}}\nexit\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", script], work, f"write_netlist{index}", 600)
    if not os.path.isfile(target):
        raise CheckError(f"openroad wrote no netlist for {path}")
    return target


def configured_chains(path):
    """SCAN_CHAINS and SCAN_SYNC_FIRST of a level's config.mk."""
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    settings = {}
    for match in re.finditer(r"^export\s+(\w+)\s*\??=\s*(.*)$", text, re.MULTILINE):
        settings[match.group(1)] = match.group(2).strip()
    if "SCAN_CHAINS" not in settings:
        raise CheckError(f"{path} sets no SCAN_CHAINS")
    expected = {}
    for clock, scan_in, _ in re.findall(r"\{\s*(\S+)\s+(\S+)\s+(\S+)\s*\}", settings["SCAN_CHAINS"]):
        expected[scan_in] = clock
    return expected, settings.get("SCAN_SYNC_FIRST")


def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift simulation")
    parser.add_argument("level", help="top module of the level")
    parser.add_argument("netlists", nargs="+", help="netlists (.v) or databases (.odb) of the level and its partitions")
    parser.add_argument("--config", help="the level's config.mk, for its chains' clocks")
    parser.add_argument("--first-stage", default="*.stage1*", help="name pattern of synchronizer first stages")
    parser.add_argument("--margin", type=int, default=64, help="shift cycles beyond the longest chain")
    parser.add_argument("--spare-flops", help="name pattern of spare flops that must each be on a chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    parser.add_argument("--work", required=True, help="build folder for netlists, bench and logs")
    options = parser.parse_args()

    os.makedirs(options.work, exist_ok=True)
    work = os.path.abspath(options.work)
    report = []

    def say(line=""):
        print(line, flush=True)
        report.append(line)

    chains = []
    errors = []
    design = None
    try:
        expected = {}
        first_stage = options.first_stage
        if options.config:
            expected, configured_stage = configured_chains(options.config)
            first_stage = configured_stage or first_stage
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} is not installed")

        netlists = []
        for index, path in enumerate(options.netlists):
            if not os.path.isfile(path):
                raise CheckError(f"{path} does not exist")
            if path.endswith(".odb"):
                netlists.append(netlist_from_database(path, work, index))
            else:
                netlists.append(os.path.abspath(path))
        modules = {}
        for path in netlists:
            for module in read_netlist(path):
                if module.name in modules:
                    raise CheckError(f"module {module.name} is defined twice")
                modules[module.name] = module
        if options.level not in modules:
            raise CheckError(f"no module {options.level} in the netlists")

        cell_pins = kit_cell_pins()
        cell_pins = {re.sub(r"_R$", f"_{vt}", cell): pins
                     for cell, pins in cell_pins.items() for vt in ("R", "L", "SL")}
        cell_pins.update(project_cell_pins())
        flattened = Design(modules, options.level, cell_pins)
        flattened.build()
        design = flattened

        chains, errors = trace_chains(design, first_stage, expected)
        clocks = set()
        for cell, path, pins in design.leaves:
            for pin in ("CLK", "clk"):
                if pin in pins and design.cell_pins[cell][pin] == "input":
                    root = design.clock_root(path, pin)
                    if root is not None:
                        clocks.add(root)
        for port in ("scan_en", "test_mode"):
            if port not in design.top.directions:
                errors.append(f"the level has no {port} port")

        complete = [chain for chain in chains if chain.complete]
        say(f"level {options.level}: {len(design.leaves)} cells, "
            f"{sum(len(chain.flops) for chain in chains)} scan flops on {len(chains)} chains")
        say(f"clock ports at 100 MHz: {' '.join(sorted(clocks))}")
        if complete:
            held = write_harness(work, design, options.level, chains, clocks)
            say(f"held at 1: {' '.join(held)}")
            cycles = max(len(chain.flops) for chain in complete) + options.margin
            say(f"shift of {cycles} cycles, seed {options.seed}")
            cells_used = {cell for cell, _, _ in design.leaves}
            simulate(work, netlists, derive_models(work, cells_used), chains, cycles,
                     options.seed, options.timeout)
    except CheckError as error:
        errors.append(str(error))
    except Exception as error:
        errors.append(f"the check crashed: {error!r}")

    say("")
    say(f"{'scan_in':<14} {'scan_out':<14} {'clock':<12} {'length':>7}  {'invert':>6}  result")
    for chain in chains:
        clock = " ".join(chain.clocks) or "-"
        status = "PASS" if chain.complete and chain.result else "FAIL"
        invert = ("yes" if chain.inversions % 2 else "no") if chain.complete else "-"
        say(f"{chain.scan_in:<14} {chain.scan_out:<14} {clock:<12} {len(chain.flops):>7}  "
            f"{invert:>6}  {status}  {chain.result or '; '.join(chain.errors) or 'not simulated'}")
    if options.spare_flops:
        say("")
        rows, spare_errors = spare_flops(design, chains, options.spare_flops) if design and chains else \
            ([], [f"spare flops {options.spare_flops} not traced"])
        errors.extend(spare_errors)
        say(f"{'spare flop':<32} {'chain':<14} {'position':>13}  {'D from':<46} result")
        for path, chain, index, source, status, note in rows:
            place = f"{index} of {len(chain.flops)}" if chain else "-"
            say(f"{path:<32} {chain.scan_in if chain else '-':<14} {place:>13}  {source:<46} {status}  {note}")
    for error in errors:
        say(f"ERROR: {error}")
    passed = bool(chains) and not errors and all(chain.complete and chain.result for chain in chains)
    say("SCAN SHIFT PASS" if passed else "SCAN SHIFT FAIL")
    with open(os.path.join(work, "scan_shift.rpt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
