# ---------------------------------------------------------------------------
# register_loads.py
# Register groups of the top and their workload loads
# ---------------------------------------------------------------------------
import argparse
import collections
import json
import re
import sys

TOP = "imc_top"
GATE_CELL = "ICGx1_ASAP7_75t_R"
MACROS = ("fakeram_256x128", "fakeram_256x64")
FLOP_TYPE = re.compile(r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE)_([PN01]+)_$")
GATE_OPERATORS = {"$_AND_": "&", "$_OR_": "|", "$_XOR_": "^"}


class DesignError(Exception):
    pass


# ---------------------------------------------------------------------------
# Netlist reading
# ---------------------------------------------------------------------------
class Module:
    def __init__(self, name, path, body):
        self.name = name
        self.path = path
        self.cells = body["cells"]
        self.ports = body["ports"]
        self.driver = {}
        for cell_name, cell in self.cells.items():
            # Gates that the clock-gating pass adds carry no port directions
            directions = cell.get("port_directions") or {"GCLK": "output"}
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output":
                    for index, bit in enumerate(bits):
                        self.driver[bit] = (cell_name, port)
        self.input_port = {}
        for port, body_port in self.ports.items():
            if body_port["direction"] == "input":
                for index, bit in enumerate(body_port["bits"]):
                    self.input_port[bit] = (port, index)

        # Public name of each bit, the shortest name first
        self.bit_name = {}
        nets = sorted(body["netnames"].items(), key=lambda item: (item[1]["hide_name"], len(item[0])))
        for net, body_net in nets:
            if body_net["hide_name"]:
                continue
            width = len(body_net["bits"])
            offset = body_net.get("offset", 0)
            upto = body_net.get("upto", 0)
            for index, bit in enumerate(body_net["bits"]):
                if isinstance(bit, int) and bit not in self.bit_name:
                    number = (width - 1 - index if upto else index) + offset
                    self.bit_name[bit] = net if width == 1 else f"{net}[{number}]"

    def full_name(self, bit):
        name = self.bit_name.get(bit)
        if name is None:
            return None
        return f"{self.path}.{name}" if self.path else name

    def condition(self, bit, depth=0):
        """The logic in front of a bit, back to named signals."""
        if isinstance(bit, str):
            return bit
        if bit in self.bit_name:
            return self.bit_name[bit]
        if bit not in self.driver or depth > 12:
            return "?"
        cell = self.cells[self.driver[bit][0]]
        pins = {port: bits[0] for port, bits in cell["connections"].items()}
        kind = cell["type"]
        if kind == "$_NOT_":
            return "~" + self.condition(pins["A"], depth + 1)
        if kind in GATE_OPERATORS:
            return (f"({self.condition(pins['A'], depth + 1)} {GATE_OPERATORS[kind]} "
                    f"{self.condition(pins['B'], depth + 1)})")
        if kind == "$_MUX_":
            return (f"({self.condition(pins['S'], depth + 1)} ? {self.condition(pins['B'], depth + 1)} : "
                    f"{self.condition(pins['A'], depth + 1)})")
        return f"<{kind}>"


def read_design(path):
    body = json.load(open(path))["modules"]
    if TOP not in body:
        raise DesignError(f"{path}: no module {TOP}")
    top = Module(TOP, "", body[TOP])
    modules = [top]
    instance_of = {}
    for cell_name, cell in top.cells.items():
        kind = cell["type"]
        if kind in body and not body[kind]["attributes"].get("blackbox") and cell_name != kind:
            unit = Module(kind, cell_name, body[kind])
            instance_of[kind] = cell
            modules.append(unit)
    for module in modules[1:]:
        for cell in module.cells.values():
            if cell["type"] in body and not body[cell["type"]]["attributes"].get("blackbox"):
                raise DesignError(f"{module.path}: unit {cell['type']} below a unit")
    return top, modules, instance_of


def clock_chain(module, bit, top, instance_of):
    """Gates between a clock pin and its port, and the port."""
    gates = []
    while True:
        if bit in module.driver:
            cell_name, port = module.driver[bit]
            cell = module.cells[cell_name]
            if cell["type"] != GATE_CELL or port != "GCLK":
                raise DesignError(f"{module.path or TOP}: clock driven by {cell['type']} {cell_name}")
            pins = {pin: bits[0] for pin, bits in cell["connections"].items()}
            gates.append((module, cell_name, pins["ENA"], pins["SE"]))
            bit = pins["CLK"]
        elif module is not top and bit in module.input_port:
            port, index = module.input_port[bit]
            bit = instance_of[module.name]["connections"][port][index]
            module = top
        elif module is top and bit in module.input_port:
            return gates, module.input_port[bit][0]
        else:
            raise DesignError(f"{module.path or TOP}: clock bit {bit} has no source")


def gate_name(module, cell_name):
    name = re.sub(r"\.u_icg$", "", cell_name)
    return f"{module.path}.{name}" if module.path else name


# ---------------------------------------------------------------------------
# Flops and groups
# ---------------------------------------------------------------------------
def read_flops(path):
    top, modules, instance_of = read_design(path)
    units = {module.name for module in modules}
    flops = []
    macros = []
    for module in modules:
        for cell_name, cell in module.cells.items():
            kind = cell["type"]
            pins = {pin: bits[0] for pin, bits in cell["connections"].items()}
            if kind in MACROS:
                gates, root = clock_chain(module, pins["clk"], top, instance_of)
                macros.append({"module": module, "name": f"{module.path}.{cell_name}".lstrip("."),
                               "macro": kind, "gates": gates, "root": root, "access": pins["ce_in"]})
                continue
            if kind in GATE_OPERATORS or kind in ("$_NOT_", "$_MUX_", GATE_CELL, "imc_lane") or kind in units:
                continue
            match = FLOP_TYPE.match(kind)
            if not match:
                raise DesignError(f"{module.path or TOP}: cell {cell_name} of type {kind} is not read here")
            family, letters = match.groups()
            if letters[0] != "P":
                raise DesignError(f"{module.path or TOP}: {cell_name} takes the falling edge")
            flop = {"module": module, "cell": cell_name, "type": kind, "q": pins["Q"],
                    "enable": None, "reset": None, "reset_first": False}
            # Synthesis names each flop after its register and bit
            register = cell_name.split("$")[0] if not cell_name.startswith("$") else None
            if register:
                flop["name"] = f"{module.path}.{register}" if module.path else register
            else:
                flop["name"] = module.full_name(pins["Q"]) or f"{module.path}.{cell_name}"
            if family in ("DFFE", "SDFFE", "SDFFCE"):
                flop["enable"] = (pins["E"], letters[-1] == "P")
            if family in ("SDFF", "SDFFE", "SDFFCE"):
                flop["reset"] = (pins["R"], letters[1] == "P")
                flop["reset_first"] = family != "SDFFCE"
            flop["gates"], flop["root"] = clock_chain(module, pins["C"], top, instance_of)
            flops.append(flop)
    return flops, macros


def unit_of(name):
    return name.rsplit(".", 1)[0] if "." in name else "(top)"


def register_list(names, prefix):
    """Register names with their bits folded into ranges."""
    bits = collections.defaultdict(list)
    for name in names:
        if prefix and name.startswith(prefix + "."):
            name = name[len(prefix) + 1:]
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            bits[match.group(1)].append(int(match.group(2)))
        else:
            bits[name].append(None)
    parts = []
    for base, numbers in sorted(bits.items()):
        numbers = sorted({n for n in numbers if n is not None})
        if not numbers:
            parts.append(base)
        elif len(numbers) == max(numbers) - min(numbers) + 1:
            parts.append(f"{base}[{max(numbers)}:{min(numbers)}]" if len(numbers) > 1 else f"{base}[{numbers[0]}]")
        else:
            parts.append(f"{base}[{','.join(str(n) for n in sorted(numbers, reverse=True))}]")
    return ", ".join(parts)


def clocking(gates, synthesis_gate):
    words = [f"RTL gate {gate_name(module, cell)}" for module, cell, _, _ in gates]
    if synthesis_gate:
        words.append("synthesis ICG")
    return " + ".join(words) if words else "ungated"


def build_groups(before_path, gated_path):
    flops, macros = read_flops(before_path)
    gated_flops, _ = read_flops(gated_path)

    # The clock-gating pass adds the gates after the RTL's own
    rtl_gates = {flop["name"]: len(flop["gates"]) for flop in flops}
    if len(rtl_gates) != len(flops):
        raise DesignError("flops that share a name")
    synthesis_gated = set()
    for flop in gated_flops:
        if flop["name"] not in rtl_gates:
            raise DesignError(f"flop {flop['name']} of the gated netlist is not in the netlist before gating")
        if len(flop["gates"]) > rtl_gates[flop["name"]]:
            synthesis_gated.add(flop["name"])
    if len(gated_flops) != len(flops):
        raise DesignError(f"{len(flops)} flops before the clock-gating pass, {len(gated_flops)} after")

    groups = collections.OrderedDict()
    for flop in flops:
        module = flop["module"]
        gates = tuple((gate_module.name, cell) for gate_module, cell, _, _ in flop["gates"])
        synthesis = flop["name"] in synthesis_gated
        if flop["enable"] is not None:
            key = ("enable", module.name, gates, flop["root"], flop["enable"], synthesis)
        else:
            key = ("every", re.sub(r"\[\d+\]", "[*]", unit_of(flop["name"])), gates, flop["root"])
        group = groups.setdefault(key, {"flops": [], "synthesis": synthesis, "module": module,
                                        "gates": flop["gates"], "root": flop["root"],
                                        "enable": flop["enable"], "resets": set()})
        group["flops"].append(flop)
        if flop["reset_first"] and flop["reset"] is not None:
            group["resets"].add(flop["reset"])
    return list(groups.values()), macros, flops


# ---------------------------------------------------------------------------
# Probes
# ---------------------------------------------------------------------------
class Probes:
    def __init__(self):
        self.names = {}

    def term(self, module, bit, active_high=True):
        if isinstance(bit, str):
            value = bit == "1"
            return "1'b1" if value == active_high else "1'b0"
        key = (module.name, bit)
        if key not in self.names:
            self.names[key] = (module, bit, f"load_probe_{len(self.names)}")
        name = self.names[key][2]
        signal = f"\\{module.path}.{name} " if module.path else name
        return signal if active_high else f"~{signal}"


def edge_expression(probes, group_gates):
    terms = [f"({probes.term(module, enable)} | {probes.term(module, scan)})"
             for module, _, enable, scan in group_gates]
    return terms


def probe_plan(groups, macros):
    probes = Probes()
    rows = []
    for group in groups:
        module = group["module"]
        terms = edge_expression(probes, group["gates"])
        if group["enable"] is None:
            edges = " & ".join(terms) if terms else "1'b1"
            loads = edges
        else:
            bit, active_high = group["enable"]
            load_terms = [probes.term(module, bit, active_high)]
            load_terms += [probes.term(module, reset, high) for reset, high in sorted(group["resets"], key=str)]
            if group["synthesis"]:
                terms = terms + [load_terms[0]]
            edges = " & ".join(terms) if terms else "1'b1"
            loads = " & ".join(terms + ["(" + " | ".join(load_terms) + ")"])
        rows.append((group["root"], edges, loads))
    for macro in macros:
        terms = edge_expression(probes, macro["gates"])
        edges = " & ".join(terms) if terms else "1'b1"
        loads = " & ".join(terms + [probes.term(macro["module"], macro["access"])])
        rows.append((macro["root"], edges, loads))
    return probes, rows


def write_probes(arguments):
    groups, macros, flops = build_groups(arguments.before, arguments.gated)
    probes, rows = probe_plan(groups, macros)

    netlist = json.load(open(arguments.before))
    for module, bit, name in probes.names.values():
        netlist["modules"][module.name]["netnames"][name] = {"hide_name": 0, "bits": [bit], "attributes": {}}
    json.dump(netlist, open(arguments.probes, "w"))

    roots = sorted({root for root, _, _ in rows})
    with open(arguments.bind, "w") as bind:
        bind.write("// Generated by checks/register_loads.py: clock edge and load probes of each group\n")
        for root in roots:
            terms = []
            for root_of_row, edges, loads in rows:
                if root_of_row == root:
                    terms += [edges, loads]
            bind.write(f"bind {TOP} register_loads_count #(.CLOCK(\"{root}\"), .WIDTH({len(terms)})) "
                       f"u_register_loads_{root} (\n  .clk    ({root}),\n  .probes ({{\n    ")
            bind.write(",\n    ".join(reversed(terms)))
            bind.write("\n  })\n);\n")
    print(f"{len(flops)} flops in {len(groups)} groups, {len(macros)} SRAM macros, "
          f"{len(probes.names)} probed nets, clocks {' '.join(roots)}")


# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------
def read_counts(log):
    cycles = {}
    counts = collections.defaultdict(dict)
    for line in open(log):
        fields = line.split()
        if not fields or fields[0] != "COUNT":
            continue
        if len(fields) == 4 and fields[1] == "cycles":
            cycles[fields[2]] = int(fields[3])
        elif len(fields) == 5 and fields[1] == "probe":
            counts[fields[2]][int(fields[3])] = int(fields[4])
        else:
            raise DesignError(f"{log}: unparsed line {line.strip()}")
    return cycles, counts


def reference_clocking(path_before, path_gated):
    groups, macros, _ = build_groups(path_before, path_gated)
    by_name = {}
    for group in groups:
        word = clocking(group["gates"], group["synthesis"])
        for flop in group["flops"]:
            by_name[flop["name"]] = word
    for macro in macros:
        by_name[macro["name"]] = clocking(macro["gates"], False)
    return by_name


def summary(words):
    words = sorted(set(words))
    if len(words) == 1:
        return words[0]
    return "mixed: " + "; ".join(words)


def bare(condition):
    if condition.startswith("(") and condition.endswith(")"):
        depth = 0
        for index, character in enumerate(condition):
            depth += {"(": 1, ")": -1}.get(character, 0)
            if depth == 0 and index < len(condition) - 1:
                return condition
        return condition[1:-1]
    return condition


def write_table(arguments):
    groups, macros, flops = build_groups(arguments.before, arguments.gated)
    probes, rows = probe_plan(groups, macros)
    cycles, counts = read_counts(arguments.log)
    reference = reference_clocking(arguments.reference_before, arguments.reference_gated)

    # Counts in the order of the bind's probe vector
    rates = []
    position = collections.Counter()
    for root, _, _ in rows:
        if root not in cycles or cycles[root] == 0:
            raise DesignError(f"no cycles of {root} in {arguments.log}")
        index = position[root]
        position[root] += 2
        if index not in counts[root] or index + 1 not in counts[root]:
            raise DesignError(f"probe {index} of {root} missing from {arguments.log}")
        scale = 1000.0 / cycles[root]
        rates.append((counts[root][index] * scale, counts[root][index + 1] * scale))
    for root in counts:
        if len(counts[root]) != position[root]:
            raise DesignError(f"{len(counts[root])} probes of {root} counted, {position[root]} expected")

    label = arguments.reference_label
    lines = [f"Workload run: {cycles.get('core_clk', 0)} core_clk cycles, {cycles.get('hclk', 0)} hclk cycles. "
             "Clock edges and loads are given per 1,000 cycles of the group's clock.",
             f"The line 'in {label}' gives the clocking of the same registers in the RTL of {label}."]
    heading = f"{'unit':<32} {'flops':>5}  {'clock':<8} {'edges/1000':>10} {'loads/1000':>10}  clocking"
    sections = [("Gated by synthesis (clock-gating pass)", lambda g: g["synthesis"]),
                ("Load enable, not gated by synthesis", lambda g: not g["synthesis"] and g["enable"] is not None),
                ("No load enable", lambda g: g["enable"] is None)]
    weighted = collections.defaultdict(float)
    flop_count = collections.Counter()
    for title, belongs in sections:
        chosen = [(group, rate) for group, rate in zip(groups, rates) if belongs(group)]
        chosen.sort(key=lambda item: (item[0]["root"], item[0]["module"].path, -len(item[0]["flops"])))
        total = sum(len(group["flops"]) for group, _ in chosen)
        lines += ["", "", f"{title}: {len(chosen)} groups, {total} flops", "", heading]
        for group, (edges, loads) in chosen:
            names = [flop["name"] for flop in group["flops"]]
            unit = group["module"].path or "(top)"
            if group["enable"] is None:
                unit = summary(re.sub(r"\[\d+\]", "[*]", unit_of(name)) for name in names)
                if "[*]" in unit:
                    registers = register_list([re.sub(r"^.*\.", "", name) for name in names], "")
                    registers += f" (in each of {len({unit_of(name) for name in names})} units)"
                else:
                    registers = register_list(names, unit if unit != "(top)" else "")
                condition = "none, the group loads at every edge"
            else:
                registers = register_list(names, group["module"].path)
                bit, active_high = group["enable"]
                condition = ("" if active_high else "~") + bare(group["module"].condition(bit))
                if group["resets"]:
                    resets = [("" if high else "~") + group["module"].condition(reset)
                              for reset, high in group["resets"]]
                    if re.search(r"[&|^?]", condition):
                        condition = f"({condition})"
                    condition = f"{condition} | {' | '.join(sorted(resets))}, the synchronous reset first"
            lines.append(f"{unit:<32} {len(names):>5}  {group['root']:<8} {edges:>10.1f} {loads:>10.1f}  "
                         f"{clocking(group['gates'], group['synthesis'])}")
            lines.append(f"    registers    {registers}")
            lines.append(f"    load enable  {condition}")
            lines.append(f"    in {label:<9} {summary(reference.get(name, 'absent') for name in names)}")
            weighted[group["root"]] += edges * len(names)
            flop_count[group["root"]] += len(names)

    lines += ["", "", "SRAM macros: clock pin edges and access cycles (ce_in)", "",
              f"{'SRAM':<48} {'clock':<8} {'edges/1000':>10} {'loads/1000':>10}  clocking"]
    macro_edges = 0.0
    for macro, (edges, loads) in zip(macros, rates[len(groups):]):
        lines.append(f"{macro['name']:<48} {macro['root']:<8} {edges:>10.1f} {loads:>10.1f}  "
                     f"{clocking(macro['gates'], False)}")
        lines.append(f"    in {label:<9} {reference.get(macro['name'], 'absent')}")
        macro_edges += edges

    lines += ["", "", "Clock edges at the flops and SRAM clock pins, per cycle of each clock", ""]
    for root in sorted(flop_count):
        lines.append(f"{root:<8} {flop_count[root]:>5} flops, {weighted[root] / 1000.0:>7.1f} flop edges per cycle "
                     f"({100.0 * weighted[root] / 1000.0 / flop_count[root]:.1f}%)")
    lines.append(f"{'core_clk':<8} {len(macros):>5} SRAMs, {macro_edges / 1000.0:>7.2f} SRAM clock pin edges per cycle")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    probes = commands.add_parser("probes")
    probes.add_argument("before")
    probes.add_argument("gated")
    probes.add_argument("probes")
    probes.add_argument("bind")
    table = commands.add_parser("table")
    table.add_argument("before")
    table.add_argument("gated")
    table.add_argument("log")
    table.add_argument("reference_before")
    table.add_argument("reference_gated")
    table.add_argument("reference_label")
    arguments = parser.parse_args()
    try:
        if arguments.command == "probes":
            write_probes(arguments)
        else:
            write_table(arguments)
    except (DesignError, OSError, KeyError, ValueError) as error:
        print(f"register_loads.py: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
